FLOW_DIR := build/flow
STAGE_DEPTH ?= 2
YOSYS ?= yosys
OPENROAD ?= openroad
RTL_FILES := $(shell jq -r '.files[]' design.json)
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLOW_SDC := constraints/hcb_flow.sdc constraints/hcb_common.sdc
FLOW_COMMON := flow/config.tcl flow/setup.tcl
TOOL_VERSIONS := $(shell $(YOSYS) -V 2>/dev/null) $(shell $(OPENROAD) -version 2>/dev/null)

.PHONY: synth floorplan global_place place cts groute route final flow-clean FORCE

synth: $(FLOW_DIR)/synth/hcb.v
floorplan: $(FLOW_DIR)/floorplan/hcb.odb
global_place: $(FLOW_DIR)/place/global.odb
place: $(FLOW_DIR)/place/hcb.odb
cts: $(FLOW_DIR)/cts/hcb.odb
groute: $(FLOW_DIR)/groute/hcb.odb
route: $(FLOW_DIR)/route/hcb.odb
final: $(FLOW_DIR)/final/hcb.gds $(FLOW_DIR)/final/layout.png

# A stage reruns when the content of its inputs changes, not their dates. Its stamp holds the hash of
# those inputs and is rewritten only when the hash differs, so a fresh checkout reuses build/.
# $(call content_stamp,stamp,files,words)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# $(call run_stage,log,command)
define run_stage
	@echo "$(2) > $(1)"
	@$(2) > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }
endef

# LIBERTY
# ABC reads no gzip, so every view is unzipped once.
$(FLOW_DIR)/lib/unpacked:
	@mkdir -p $(@D)
	for lib in $(PLATFORM_LIB)/asap7sc7p5t_*_[LRS]*VT_[SFT][SFT]_nldm_2*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) gunzip -c $$lib > $(@D)/$$name ;; *) cp $$lib $(@D)/$$name ;; esac; \
	done
	touch $@

# SYNTHESIS
# design.json counts through its file list alone, so that a new bench run leaves the netlist alone.
$(FLOW_DIR)/synth/inputs.sha256: FORCE
	$(call content_stamp,$@,$(RTL_FILES) $(FLOW_COMMON) flow/synth.tcl,STAGE_DEPTH=$(STAGE_DEPTH) $(TOOL_VERSIONS))

$(FLOW_DIR)/synth/hcb.v: $(FLOW_DIR)/synth/inputs.sha256 | $(FLOW_DIR)/lib/unpacked
	$(call run_stage,$(@D)/yosys.log,env SYNTH_DIR=$(@D) RTL_FILES="$(RTL_FILES)" STAGE_DEPTH=$(STAGE_DEPTH) $(YOSYS) -c flow/synth.tcl)
	@grep -E "cells$$|Chip area" $(@D)/stat_flat.txt

# FLOORPLAN, PINS, POWER GRID AND SCAN SWAP
$(FLOW_DIR)/floorplan/inputs.sha256: $(FLOW_DIR)/synth/hcb.v FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/synth/hcb.v $(FLOW_COMMON) $(FLOW_SDC) flow/floorplan.tcl flow/scan.tcl flow/pins.tcl flow/hcb.pins flow/pdn.tcl,$(TOOL_VERSIONS))

$(FLOW_DIR)/floorplan/hcb.odb: $(FLOW_DIR)/floorplan/inputs.sha256 | $(FLOW_DIR)/lib/unpacked
	$(call run_stage,$(@D)/floorplan.log,env FLOW_DIR=$(FLOW_DIR) $(OPENROAD) -no_init -exit flow/floorplan.tcl)

# GLOBAL PLACEMENT
$(FLOW_DIR)/place/global.sha256: $(FLOW_DIR)/floorplan/hcb.odb FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/floorplan/hcb.odb $(FLOW_COMMON) $(FLOW_SDC) flow/global_place.tcl,$(TOOL_VERSIONS))

$(FLOW_DIR)/place/global.odb: $(FLOW_DIR)/place/global.sha256 | $(FLOW_DIR)/lib/unpacked
	$(call run_stage,$(@D)/global_place.log,env FLOW_DIR=$(FLOW_DIR) $(OPENROAD) -no_init -exit flow/global_place.tcl)

# SCAN STITCH, REPAIR AND DETAILED PLACEMENT
$(FLOW_DIR)/place/inputs.sha256: $(FLOW_DIR)/place/global.odb FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/place/global.odb $(FLOW_COMMON) $(FLOW_SDC) flow/place.tcl flow/scan.tcl,$(TOOL_VERSIONS))

$(FLOW_DIR)/place/hcb.odb: $(FLOW_DIR)/place/inputs.sha256 | $(FLOW_DIR)/lib/unpacked
	$(call run_stage,$(@D)/place.log,env FLOW_DIR=$(FLOW_DIR) $(OPENROAD) -no_init -exit flow/place.tcl)

# CLOCK TREE
$(FLOW_DIR)/cts/inputs.sha256: $(FLOW_DIR)/place/hcb.odb FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/place/hcb.odb $(FLOW_COMMON) $(FLOW_SDC) flow/clock.tcl flow/clock_trunk.tcl flow/scan.tcl,$(TOOL_VERSIONS))

$(FLOW_DIR)/cts/hcb.odb: $(FLOW_DIR)/cts/inputs.sha256 | $(FLOW_DIR)/lib/unpacked
	$(call run_stage,$(@D)/cts.log,env FLOW_DIR=$(FLOW_DIR) $(OPENROAD) -no_init -exit flow/clock.tcl)

# GLOBAL ROUTE, REPAIR AND FILL
$(FLOW_DIR)/groute/inputs.sha256: $(FLOW_DIR)/cts/hcb.odb FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/cts/hcb.odb $(FLOW_COMMON) $(FLOW_SDC) flow/groute.tcl flow/clock_trunk.tcl,$(TOOL_VERSIONS))

$(FLOW_DIR)/groute/hcb.odb: $(FLOW_DIR)/groute/inputs.sha256 | $(FLOW_DIR)/lib/unpacked
	$(call run_stage,$(@D)/groute.log,env FLOW_DIR=$(FLOW_DIR) $(OPENROAD) -no_init -exit flow/groute.tcl)

# DETAILED ROUTE
$(FLOW_DIR)/route/inputs.sha256: $(FLOW_DIR)/groute/hcb.odb FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/groute/hcb.odb $(FLOW_COMMON) $(FLOW_SDC) flow/route.tcl flow/detail_route.tcl flow/write_def.tcl,$(TOOL_VERSIONS))

# The router runs on jemalloc, because glibc's allocator keeps the memory that the router's batches free,
# tens of GB from one iteration to the next. jemalloc hands it back between iterations.
ROUTE_MALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_MALLOC_CONF ?= background_thread:true,dirty_decay_ms:2000,muzzy_decay_ms:0

$(FLOW_DIR)/route/hcb.odb: $(FLOW_DIR)/route/inputs.sha256 | $(FLOW_DIR)/lib/unpacked
	@test -f $(ROUTE_MALLOC) || { echo "$(ROUTE_MALLOC) is missing: install the Debian package libjemalloc2"; exit 1; }
	$(call run_stage,$(@D)/write_def.log,env DEF_STAGE=groute DEF_FILE=$(@D)/groute.def FLOW_DIR=$(FLOW_DIR) $(OPENROAD) -no_init -exit -threads 2 flow/write_def.tcl)
	$(call run_stage,$(@D)/route.log,env LD_PRELOAD=$(ROUTE_MALLOC) MALLOC_CONF=$(ROUTE_MALLOC_CONF) FLOW_DIR=$(FLOW_DIR) $(OPENROAD) -no_init -exit flow/route.tcl)

# FILL AND GDS
# The final stage takes the last closure round's database. FINAL_FROM=closure4, closure3, closure2, closure or
# route takes an earlier one, for a run whose later closure rounds have not run or have failed, and the run
# record must then say so.
FINAL_FROM ?= closure5

$(FLOW_DIR)/final/inputs.sha256: $(FLOW_DIR)/$(FINAL_FROM)/hcb.odb FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/$(FINAL_FROM)/hcb.odb $(FLOW_COMMON) flow/final.tcl flow/final_procs.tcl flow/eco_procs.tcl flow/clock_trunk.tcl flow/stream.py,FINAL_FROM=$(FINAL_FROM) $(TOOL_VERSIONS))

$(FLOW_DIR)/final/hcb.odb: $(FLOW_DIR)/final/inputs.sha256 | $(FLOW_DIR)/lib/unpacked
	$(call run_stage,$(@D)/extract.log,env FINAL_PASS=extract FINAL_FROM=$(FINAL_FROM) FLOW_DIR=$(FLOW_DIR) $(OPENROAD) -no_init -exit flow/final.tcl)
	$(call run_stage,$(@D)/final.log,env FINAL_FROM=$(FINAL_FROM) FLOW_DIR=$(FLOW_DIR) $(OPENROAD) -no_init -exit flow/final.tcl)

$(FLOW_DIR)/final/hcb.gds: $(FLOW_DIR)/final/hcb.odb
	$(call run_stage,$(@D)/stream.log,klayout -zz -r flow/stream.py -rd def_file=$(FLOW_DIR)/final/hcb.def -rd gds_file=$@ -rd top_name=hcb)

# Layout picture of the routed design: wires by layer pair, SRAM outlines, the router's markers
PYTHON_EXE ?= python3
$(FLOW_DIR)/final/layout.png: $(FLOW_DIR)/final/hcb.gds flow/route_picture.py
	$(call run_stage,$(@D)/picture.log,$(PYTHON_EXE) flow/route_picture.py $< hcb $(FLOW_DIR)/final/hcb.def $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_DIR)/$(FINAL_FROM)/drc.rpt $@ 2400)

flow-clean:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/floorplan $(FLOW_DIR)/place $(FLOW_DIR)/cts $(FLOW_DIR)/groute $(FLOW_DIR)/route $(FLOW_DIR)/closure $(FLOW_DIR)/closure2 $(FLOW_DIR)/closure3 $(FLOW_DIR)/closure4 $(FLOW_DIR)/closure5 $(FLOW_DIR)/final
