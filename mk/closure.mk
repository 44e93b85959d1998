.PHONY: closure

closure: $(FLOW_DIR)/closure/hcb.odb

# CLOSURE STAGE
# The post-route ECO of the frozen design, in three sessions: the first extracts the routed database,
# the second repairs on that SPEF, and the third routes the repaired design. Extraction drops the
# router's patches, so it never runs in the session that saves.
CLOSURE_THREADS ?= 8
CLOSURE_SCRIPTS := flow/closure.tcl flow/eco_procs.tcl flow/detail_route.tcl flow/clock_trunk.tcl

$(FLOW_DIR)/closure/inputs.sha256: $(FLOW_DIR)/route/hcb.odb FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/route/hcb.odb $(FLOW_COMMON) $(FLOW_SDC) $(CLOSURE_SCRIPTS),$(TOOL_VERSIONS))

$(FLOW_DIR)/closure/routed.spef: $(FLOW_DIR)/closure/inputs.sha256 | $(FLOW_DIR)/lib/unpacked
	$(call run_stage,$(@D)/extract.log,env CLOSURE_PASS=extract CLOSURE_THREADS=$(CLOSURE_THREADS) FLOW_DIR=$(FLOW_DIR) $(OPENROAD) -no_init -exit flow/closure.tcl)

# The repair session runs on glibc's allocator with four arenas: on jemalloc it stopped with SIGSEGV right
# after repair_design on run 18, where the same session on glibc went on. It ends with the repaired design's
# DEF, and a third session routes that on jemalloc in a fresh database: the router on glibc was stopped by
# the kernel at 36 GB (run 18). The database is written ahead of the extraction, so a failed session
# leaves none behind.
CLOSURE_REPAIR = env MALLOC_ARENA_MAX=4 CLOSURE_THREADS=$(CLOSURE_THREADS) FLOW_DIR=$(FLOW_DIR) $(OPENROAD) -no_init -exit flow/closure.tcl
CLOSURE_ROUTE = env CLOSURE_PASS=route LD_PRELOAD=$(ROUTE_MALLOC) MALLOC_CONF=$(ROUTE_MALLOC_CONF) FLOW_DIR=$(FLOW_DIR) $(OPENROAD) -no_init -exit flow/closure.tcl

$(FLOW_DIR)/closure/repaired.def: $(FLOW_DIR)/closure/routed.spef
	$(call run_stage,$(@D)/repair.log,$(CLOSURE_REPAIR))

$(FLOW_DIR)/closure/hcb.odb: $(FLOW_DIR)/closure/repaired.def
	@test -f $(ROUTE_MALLOC) || { echo "$(ROUTE_MALLOC) is missing: install the Debian package libjemalloc2"; exit 1; }
	@echo "$(CLOSURE_ROUTE) > $(@D)/route.log"
	@$(CLOSURE_ROUTE) > $(@D)/route.log 2>&1 || { tail -n 40 $(@D)/route.log; rm -f $@; exit 1; }
