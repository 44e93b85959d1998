# KIT UPDATE
# Banned cells and scaled RC files of the late kit update, written from the installed platform
KIT_DIR ?= build/kit
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LIBERTY := $(sort $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_LIB)/asap7sc7p5t_*_$(vt)_*.lib*)))
KIT_OUTPUTS := $(addprefix $(KIT_DIR)/,banned.txt setRC.tcl rcx_patterns.rules)

.PHONY: kit-update check-banned check-banned-fault

kit-update: $(KIT_OUTPUTS)

# An empty Liberty list would leave sha256sum reading its input, so it stops here instead
$(KIT_DIR)/inputs.sha256: FORCE
	@test -n "$(KIT_LIBERTY)" || { echo "no LVT, RVT or SLVT Liberty under $(PLATFORM_LIB)"; exit 1; }
	$(call content_stamp,$@,$(KIT_LIBERTY) $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules scripts/kit_update.py,$(KIT_PLATFORM))

$(KIT_OUTPUTS) &: $(KIT_DIR)/inputs.sha256
	@echo "python3 scripts/kit_update.py --platform $(KIT_PLATFORM) --out $(KIT_DIR) ($(words $(KIT_LIBERTY)) Liberty files)"
	@python3 scripts/kit_update.py --platform $(KIT_PLATFORM) --out $(KIT_DIR) $(KIT_LIBERTY)

# BANNED CELLS
ECO_ODB ?= build/eco/final/hcb.odb
BANNED_LIST ?= $(KIT_DIR)/banned.txt

check-banned: $(KIT_DIR)/banned.txt
	BANNED_ODB=$(ECO_ODB) BANNED_LIST=$(BANNED_LIST) $(CHECK_OPENROAD) scripts/check_banned.tcl

# The frozen design predates the ban and holds xp33 gates, so the check must fail there with a count
check-banned-fault: $(KIT_DIR)/banned.txt
	@mkdir -p $(CHECK_DIR)
	! BANNED_ODB=$(FLOW_DIR)/final/hcb.odb BANNED_LIST=$(BANNED_LIST) $(CHECK_OPENROAD) scripts/check_banned.tcl \
	  > $(CHECK_DIR)/banned_frozen.log 2>&1
	@grep -E '^(  |PASS|FAIL)' $(CHECK_DIR)/banned_frozen.log
	grep -qE '^FAIL  banned +[1-9][0-9]* banned cells' $(CHECK_DIR)/banned_frozen.log
	@echo "check_banned rejects the frozen design"
