.PHONY: eco check-decompositions check-decompositions-fault

# KIT-UPDATE ECO
# The ECO starts from the frozen design's routed, filled database and never synthesises again. The updated
# kit's banned list, layer values and extraction rules come from make kit-update. It runs in three sessions
# as a closure round does: extraction on the new rules, the repair (swaps, rebuilt gates, electrical, setup
# and hold), and the route of the repaired design from its DEF on jemalloc. Two closure rounds and a round
# of clock-leaf repairs alone follow, and the final stage then fills, streams and extracts with the new rules.
ECO_DIR ?= build/eco
KIT_DIR ?= build/kit
ECO_START ?= $(FLOW_DIR)/final/hcb.odb
ECO_THREADS ?= 8
ECO_SCRIPTS := flow/eco.tcl flow/eco_procs.tcl flow/detail_route.tcl flow/clock_trunk.tcl flow/kit_decompositions.txt
KIT_FILES = $(KIT_DIR)/banned.txt $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules

eco: $(ECO_DIR)/final/hcb.gds $(ECO_DIR)/final/layout.png

$(ECO_DIR)/eco/inputs.sha256: $(ECO_START) $(KIT_FILES) FORCE
	$(call content_stamp,$@,$(ECO_START) $(KIT_FILES) $(FLOW_COMMON) $(FLOW_SDC) $(ECO_SCRIPTS),$(TOOL_VERSIONS))

ECO_ENV = env KIT_DIR=$(KIT_DIR) ECO_START=$(ECO_START) ECO_THREADS=$(ECO_THREADS) FLOW_DIR=$(ECO_DIR)

$(ECO_DIR)/eco/frozen.spef: $(ECO_DIR)/eco/inputs.sha256 | $(FLOW_DIR)/lib/unpacked
	$(call run_stage,$(@D)/extract.log,$(ECO_ENV) ECO_PASS=extract $(OPENROAD) -no_init -exit flow/eco.tcl)

# glibc for the repair session and jemalloc for the router, as in the closure stage
$(ECO_DIR)/eco/repaired.def: $(ECO_DIR)/eco/frozen.spef
	$(call run_stage,$(@D)/repair.log,$(ECO_ENV) MALLOC_ARENA_MAX=4 $(OPENROAD) -no_init -exit flow/eco.tcl)

$(ECO_DIR)/eco/hcb.odb: $(ECO_DIR)/eco/repaired.def
	@test -f $(ROUTE_MALLOC) || { echo "$(ROUTE_MALLOC) is missing: install the Debian package libjemalloc2"; exit 1; }
	@echo "$(ECO_ENV) ECO_PASS=route $(OPENROAD) flow/eco.tcl > $(@D)/route.log"
	@$(ECO_ENV) ECO_PASS=route LD_PRELOAD=$(ROUTE_MALLOC) MALLOC_CONF=$(ROUTE_MALLOC_CONF) $(OPENROAD) -no_init -exit flow/eco.tcl \
	  > $(@D)/route.log 2>&1 || { tail -n 40 $(@D)/route.log; rm -f $@; exit 1; }

# CLOSURE ROUNDS
# The ECO repairs on estimated wires, and a crossbar select net that it buffers can have far more slew once
# routed. Its routed database is therefore repaired again on its wires extracted with the updated rules, and
# routed again on the repair's guides (mk/closure.mk). A second round repairs on the first one's wires. Both
# keep the wires of the nets that their repair leaves alone (CLOSURE_KEEP_WIRES=1).
$(eval $(call closure_round,$(ECO_DIR),closure,$(ECO_DIR)/eco/hcb.odb,CLOSURE_KIT_DIR=$(KIT_DIR) CLOSURE_KEEP_WIRES=1,$(KIT_FILES)))
$(eval $(call closure_round,$(ECO_DIR),closure2,$(ECO_DIR)/closure/hcb.odb,CLOSURE_KIT_DIR=$(KIT_DIR) CLOSURE_KEEP_WIRES=1,$(KIT_FILES),closure))
# A third round mends clock pins alone (CLOSURE_REPAIRS=clock_leaves), as the frozen design's last round does
$(eval $(call closure_round,$(ECO_DIR),closure3,$(ECO_DIR)/closure2/hcb.odb,CLOSURE_KIT_DIR=$(KIT_DIR) CLOSURE_KEEP_WIRES=1 CLOSURE_REPAIRS=clock_leaves,$(KIT_FILES),closure closure2))
ECO_FINAL_FROM ?= closure3

$(ECO_DIR)/final/inputs.sha256: $(ECO_DIR)/$(ECO_FINAL_FROM)/hcb.odb FORCE
	$(call content_stamp,$@,$(ECO_DIR)/$(ECO_FINAL_FROM)/hcb.odb $(KIT_FILES) $(FLOW_COMMON) flow/final.tcl flow/final_procs.tcl flow/eco_procs.tcl flow/clock_trunk.tcl flow/stream.py,ECO_FINAL_FROM=$(ECO_FINAL_FROM) $(TOOL_VERSIONS))

$(ECO_DIR)/final/hcb.odb: $(ECO_DIR)/final/inputs.sha256
	$(call run_stage,$(@D)/extract.log,env FINAL_PASS=extract FINAL_FROM=$(ECO_FINAL_FROM) FINAL_KIT_DIR=$(KIT_DIR) FLOW_DIR=$(ECO_DIR) $(OPENROAD) -no_init -exit flow/final.tcl)
	$(call run_stage,$(@D)/final.log,env FINAL_FROM=$(ECO_FINAL_FROM) FINAL_KIT_DIR=$(KIT_DIR) FLOW_DIR=$(ECO_DIR) $(OPENROAD) -no_init -exit flow/final.tcl)

$(ECO_DIR)/final/hcb.gds: $(ECO_DIR)/final/hcb.odb
	$(call run_stage,$(@D)/stream.log,klayout -zz -r flow/stream.py -rd def_file=$(ECO_DIR)/final/hcb.def -rd gds_file=$@ -rd top_name=hcb)

$(ECO_DIR)/final/layout.png: $(ECO_DIR)/final/hcb.gds flow/route_picture.py
	$(call run_stage,$(@D)/picture.log,$(PYTHON_EXE) flow/route_picture.py $< hcb $(ECO_DIR)/final/hcb.def $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(ECO_DIR)/$(ECO_FINAL_FROM)/drc.rpt $@ 2400)

# REPLACEMENT TABLE
# Each rebuilt gate is compared with its banned original on every input combination, in every Vt
check-decompositions:
	$(PYTHON_EXE) scripts/check_decompositions.py flow/kit_decompositions.txt $(PLATFORM_LIB)

check-decompositions-fault:
	@if $(PYTHON_EXE) scripts/check_decompositions.py tests/cases/kit_decompositions_wrong.txt $(PLATFORM_LIB); then \
	  echo "the table with three wrong lines passed"; exit 1; \
	else \
	  echo "the table with three wrong lines failed, as it must"; \
	fi
