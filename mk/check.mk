# OWN CHECKS
PLACED_ODB ?= build/flow/place/hcb.odb
FLOORPLAN_ODB ?= build/flow/floorplan/hcb.odb
CHECK_DIR ?= build/check
CHECK_OPENROAD = openroad -no_init -exit -threads 3

.PHONY: check-function check-placed check-placed-fault check-early check-floorplan check-floorplan-fault

# Testbench, design, coverage and mutants, as CI runs them
check-function:
	signoff run signoff/hcb.toml --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/signoff-function

# Unconstrained endpoints, unmatched constraints, illegal macros and open supplies on the placed design
check-placed:
	mkdir -p $(CHECK_DIR)
	PLACED_ODB=$(PLACED_ODB) CHECK_DIR=$(CHECK_DIR)/placed $(CHECK_OPENROAD) scripts/check_placed.tcl

# The same check with constraints that name a missing port and drop a budget must fail on both
check-placed-fault:
	mkdir -p $(CHECK_DIR)
	! PLACED_ODB=$(PLACED_ODB) FLOW_SDC=tests/cases/flow_unmatched.sdc CHECK_DIR=$(CHECK_DIR)/placed_fault \
	  $(CHECK_OPENROAD) scripts/check_placed.tcl > $(CHECK_DIR)/placed_fault.log 2>&1
	grep -q '^FAIL  sdc' $(CHECK_DIR)/placed_fault.log
	grep -q '^FAIL  budgets' $(CHECK_DIR)/placed_fault.log
	@echo "check_placed rejects the unmatched constraints"

check-early:
	signoff run signoff/hcb.toml --early $(PLACED_ODB) --out $(CHECK_DIR)/signoff-early

# Floorplan and scan targets on the placed design and the flow settings
check-floorplan:
	PLACED_ODB=$(PLACED_ODB) FLOORPLAN_ODB=$(FLOORPLAN_ODB) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# The same check on a copy with one SRAM turned inward and llr_valid moved south must fail on both
check-floorplan-fault:
	mkdir -p $(CHECK_DIR)
	PLACED_ODB=$(PLACED_ODB) BAD_ODB=$(CHECK_DIR)/floorplan_flipped.odb $(CHECK_OPENROAD) tests/cases/floorplan_flipped.tcl
	! PLACED_ODB=$(CHECK_DIR)/floorplan_flipped.odb FLOORPLAN_ODB=$(FLOORPLAN_ODB) $(CHECK_OPENROAD) \
	  scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan_flipped.log 2>&1
	grep -q '^FAIL  macros/orientation' $(CHECK_DIR)/floorplan_flipped.log
	grep -q '^FAIL  pins/side' $(CHECK_DIR)/floorplan_flipped.log
	@echo "check_floorplan rejects the flipped floorplan"
