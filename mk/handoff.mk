# HAND-OFF VIEWS
HANDOFF_DIR ?= build/handoff
ECO_DIR ?= build/eco
KIT_DIR ?= build/kit
HANDOFF_THREADS ?= 2
HANDOFF_ESTIMATE ?= 0
HANDOFF_CORNERS := slow typical fast
HANDOFF_SDC := $(addprefix constraints/hcb_,func.sdc shift.sdc flow.sdc common.sdc)
HANDOFF_SCRIPTS := flow/handoff.tcl flow/config.tcl
HANDOFF_OPENROAD = $(OPENROAD) -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_WORDS = HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_ESTIMATE=$(HANDOFF_ESTIMATE) $(TOOL_VERSIONS)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# The mode SDCs take their port budgets from the sign-off tool's SDC procedures
SIGNOFF_SDC_PROCS := /opt/signoff/sdc.tcl

# CONFIGURATIONS
# Database, GDS, layer values and extraction rules of each. The ECO's RC files come from kit-update.
FROZEN_ODB ?= $(FLOW_DIR)/final/hcb.odb
FROZEN_GDS ?= $(FLOW_DIR)/final/hcb.gds
ECO_ODB ?= $(ECO_DIR)/final/hcb.odb
ECO_GDS ?= $(ECO_DIR)/final/hcb.gds

frozen_odb = $(FROZEN_ODB)
frozen_gds = $(FROZEN_GDS)
frozen_rc := $(PLATFORM_DIR)/setRC.tcl
frozen_rules := $(PLATFORM_DIR)/rcx_patterns.rules
frozen_first :=

eco_odb = $(ECO_ODB)
eco_gds = $(ECO_GDS)
eco_rc = $(KIT_DIR)/setRC.tcl
eco_rules = $(KIT_DIR)/rcx_patterns.rules
eco_first := kit-update

.PHONY: handoff handoff-frozen handoff-eco check-pin-order check-pin-order-fault

handoff: handoff-frozen handoff-eco

# $(call handoff_session,configuration,view,outputs)
# A failed session leaves none of its outputs behind, so the next make runs it again.
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@echo "OpenROAD $(2) session of $(1) > $(HANDOFF_DIR)/$(1)/$(2).log"
	@env HANDOFF_VIEW=$(2) HANDOFF_ODB=$($(1)_odb) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_RC=$($(1)_rc) \
	  HANDOFF_RULES=$($(1)_rules) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_ESTIMATE=$(HANDOFF_ESTIMATE) \
	  $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_DIR)/$(1)/$(2).log 2>&1 \
	  || { tail -n 40 $(HANDOFF_DIR)/$(1)/$(2).log; rm -f $(3); exit 1; }
endef

# $(call handoff_copy,source,copy)
# Copies are compared by content, so an unchanged source is not copied again.
define handoff_copy
	@mkdir -p $(dir $(2))
	@cmp -s $(1) $(2) || { echo "cp $(1) $(2)"; cp $(1) $(2); }
endef

# $(call handoff_configuration,name)
define handoff_configuration
handoff-$(1): $(addprefix $(HANDOFF_DIR)/$(1)/,hcb.odb hcb.gds hcb.pins hcb.lef hcb.v hcb_lvs.v hcb_pin_order.txt pin_order.rpt \
  $(foreach corner,$(HANDOFF_CORNERS),hcb_$(corner).lib hcb_$(corner).spef) $(addprefix sdc/,$(notdir $(HANDOFF_SDC))))

# Timing model and SPEF, one session a corner
$(HANDOFF_DIR)/$(1)/timing.sha256: $($(1)_odb) $($(1)_first) $($(1)_rc) $($(1)_rules) FORCE
	$$(call content_stamp,$$@,$($(1)_odb) $($(1)_rc) $($(1)_rules) $(HANDOFF_SCRIPTS) $(HANDOFF_SDC) $(SIGNOFF_SDC_PROCS),$(HANDOFF_WORDS))

$(HANDOFF_DIR)/$(1)/hcb_%.lib $(HANDOFF_DIR)/$(1)/hcb_%.spef: $(HANDOFF_DIR)/$(1)/timing.sha256 | $(FLOW_DIR)/lib/unpacked
	$$(call handoff_session,$(1),$$*,$$(@D)/hcb_$$*.lib $$(@D)/hcb_$$*.spef)

# Abstract, netlists and pin order
$(HANDOFF_DIR)/$(1)/physical.sha256: $($(1)_odb) FORCE
	$$(call content_stamp,$$@,$($(1)_odb) $(HANDOFF_SCRIPTS) scripts/write_pin_order.tcl,$(HANDOFF_WORDS))

$(addprefix $(HANDOFF_DIR)/$(1)/,hcb.lef hcb.v hcb_lvs.v hcb_pin_order.txt) &: $(HANDOFF_DIR)/$(1)/physical.sha256 | $(FLOW_DIR)/lib/unpacked
	$$(call handoff_session,$(1),physical,$(addprefix $(HANDOFF_DIR)/$(1)/,hcb.lef hcb.v hcb_lvs.v hcb_pin_order.txt))

$(HANDOFF_DIR)/$(1)/pin_order.rpt: $(addprefix $(HANDOFF_DIR)/$(1)/,hcb_pin_order.txt hcb.lef) FORCE
	$$(call check_pin_order,$(HANDOFF_DIR)/$(1),$$@)

# Layout, database and SDC by mode
$(HANDOFF_DIR)/$(1)/hcb.odb: $($(1)_odb) FORCE
	$$(call handoff_copy,$($(1)_odb),$$@)

$(HANDOFF_DIR)/$(1)/hcb.gds: $($(1)_gds) FORCE
	$$(call handoff_copy,$($(1)_gds),$$@)

$(HANDOFF_DIR)/$(1)/hcb.pins: flow/hcb.pins FORCE
	$$(call handoff_copy,$$<,$$@)

# The mode SDCs source the flow and common files beside them, so all four go
$(HANDOFF_DIR)/$(1)/sdc/%.sdc: constraints/%.sdc FORCE
	$$(call handoff_copy,$$<,$$@)
endef

$(eval $(call handoff_configuration,frozen))
$(eval $(call handoff_configuration,eco))

# PIN ORDER
# The pin order file and the abstract against flow/hcb.pins: edge, order along the edge and layer of every pin
PIN_ORDER_DIR ?= $(HANDOFF_DIR)/frozen

# $(call check_pin_order,views,report)
define check_pin_order
	@$(PYTHON_EXE) scripts/check_pin_order.py $(1)/hcb_pin_order.txt --lef $(1)/hcb.lef > $(2).new \
	  || { cat $(2).new; rm -f $(2).new $(2); exit 1; }
	@mv $(2).new $(2)
	@tail -n 1 $(2)
endef

check-pin-order:
	$(PYTHON_EXE) scripts/check_pin_order.py $(PIN_ORDER_DIR)/hcb_pin_order.txt --lef $(PIN_ORDER_DIR)/hcb.lef

# The check passes on the views, and a copy with two bits of hs_wr_data swapped and core_clk moved to the
# north edge must fail on both
check-pin-order-fault:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/check_pin_order.py $(PIN_ORDER_DIR)/hcb_pin_order.txt > $(CHECK_DIR)/pin_order.log 2>&1
	sed -e 's/^hs_wr_data\[3\] /SWAP /; s/^hs_wr_data\[4\] /hs_wr_data[3] /; s/^SWAP /hs_wr_data[4] /' \
	  -e 's/^core_clk east /core_clk north /' $(PIN_ORDER_DIR)/hcb_pin_order.txt > $(CHECK_DIR)/pin_order_edited.txt
	! $(PYTHON_EXE) scripts/check_pin_order.py $(CHECK_DIR)/pin_order_edited.txt > $(CHECK_DIR)/pin_order_edited.log 2>&1
	grep '^FAIL' $(CHECK_DIR)/pin_order_edited.log
	grep -q '^FAIL  file/order/west' $(CHECK_DIR)/pin_order_edited.log
	grep -q '^FAIL  file/edge/east' $(CHECK_DIR)/pin_order_edited.log
	@echo "check_pin_order rejects the edited copy"
