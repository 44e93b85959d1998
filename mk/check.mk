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

# The same check on a copy of the floorplan redrawn at 4:1 with the same area must fail on the outline
.PHONY: check-floorplan-outline-fault
check-floorplan-outline-fault:
	mkdir -p $(CHECK_DIR)
	FLOORPLAN_ODB=$(FLOORPLAN_ODB) BAD_ODB=$(CHECK_DIR)/floorplan_four_to_one.odb $(CHECK_OPENROAD) tests/cases/floorplan_four_to_one.tcl
	! PLACED_ODB=$(CHECK_DIR)/floorplan_four_to_one.odb FLOORPLAN_ODB=$(CHECK_DIR)/floorplan_four_to_one.odb \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan_four_to_one.log 2>&1
	grep -E '^(PASS|FAIL)  (outline|utilization)' $(CHECK_DIR)/floorplan_four_to_one.log
	grep -q '^FAIL  outline/aspect' $(CHECK_DIR)/floorplan_four_to_one.log
	@echo "check_floorplan rejects the 4:1 outline"

# TARGETS OUTSIDE THE SIGN-OFF
# Instance count and SLVT share of a database, the final one unless TARGETS_ODB names another
TARGETS_ODB ?= build/flow/final/hcb.odb

.PHONY: check-targets check-targets-fault
check-targets:
	TARGETS_ODB=$(TARGETS_ODB) $(CHECK_OPENROAD) scripts/check_targets.tcl

# A third of the cells swapped to SLVT must fail the share that the database itself meets. The copy keeps
# the cell count, so only the SLVT item is compared.
check-targets-fault:
	mkdir -p $(CHECK_DIR)
	TARGETS_ODB=$(TARGETS_ODB) $(CHECK_OPENROAD) scripts/check_targets.tcl > $(CHECK_DIR)/targets.log 2>&1 || true
	grep -q '^PASS  slvt' $(CHECK_DIR)/targets.log
	TARGETS_ODB=$(TARGETS_ODB) BAD_ODB=$(CHECK_DIR)/targets_slvt.odb $(CHECK_OPENROAD) tests/cases/targets_slvt.tcl
	! TARGETS_ODB=$(CHECK_DIR)/targets_slvt.odb $(CHECK_OPENROAD) scripts/check_targets.tcl > $(CHECK_DIR)/targets_slvt.log 2>&1
	grep '^FAIL  slvt' $(CHECK_DIR)/targets_slvt.log
	@echo "check_targets rejects the SLVT copy"

# BANK WRITE-ENABLE MUTANT
# The failing runs of tests/proofs/mutant_bank_we carry "expect fail", so sby passes only when they fail
PROOF_DIR := build/proof_bank_we
PROOF_JOBS ?= 3

.PHONY: check-mutant-proof
check-mutant-proof:
	@mkdir -p $(PROOF_DIR)
	cd tests/proofs/mutant_bank_we && sby -j $(PROOF_JOBS) -f --prefix $(abspath $(PROOF_DIR))/run mutant_bank_we.sby

# BUILD COMPARISON
# Two clean rebuilds of the frozen block are compared stage by stage through GDS (scripts/compare_builds.sh).
# Each is built from a clean checkout into an empty build folder at the same thread counts, and then
#   make compare-builds COMPARE_A=/path/one/build/flow COMPARE_B=/path/two/build/flow
# The fault target compares two different builds (COMPARE_A against COMPARE_OTHER) and must fail.
.PHONY: compare-builds compare-builds-fault
COMPARE_A ?= build/flow
compare-builds:
	@test -n "$(COMPARE_B)" || { echo "COMPARE_B names the second build's flow folder"; exit 1; }
	mkdir -p $(CHECK_DIR)
	scripts/compare_builds.sh $(COMPARE_A) $(COMPARE_B) $(CHECK_DIR)/compare_builds.txt; status=$$?; cat $(CHECK_DIR)/compare_builds.txt; exit $$status

compare-builds-fault:
	@test -n "$(COMPARE_OTHER)" || { echo "COMPARE_OTHER names a flow folder of a different build"; exit 1; }
	mkdir -p $(CHECK_DIR)
	! scripts/compare_builds.sh $(COMPARE_A) $(COMPARE_OTHER) $(CHECK_DIR)/compare_builds_fault.txt
	grep -q differs $(CHECK_DIR)/compare_builds_fault.txt
	@echo "compare_builds tells two different builds apart"
