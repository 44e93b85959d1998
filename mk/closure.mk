.PHONY: closure

# CLOSURE ROUNDS
# The post-route ECO of a routed design. A round runs in three sessions: the first extracts the routed
# database, the second repairs on that SPEF, and the third routes the repaired design on the repair's
# guides. Extraction drops the router's patches, so it never runs in the session that saves. The frozen
# design has five rounds, the first on the route stage's database and each next on the one before; the
# kit-update ECO has two, on the ECO's routed database with the updated kit (mk/eco.mk).
CLOSURE_THREADS ?= 8
CLOSURE_SCRIPTS := flow/closure.tcl flow/eco_procs.tcl flow/detail_route.tcl flow/clock_trunk.tcl

# The repair session runs on glibc's allocator with four arenas: on jemalloc it stopped with SIGSEGV right
# after repair_design on run 18, where the same session on glibc went on. It ends with the repaired design's
# DEF and guides, and a third session routes that on jemalloc in a fresh database: the router on glibc was
# stopped by the kernel at 36 GB (run 18). The database is written ahead of the extraction, so a failed
# session leaves none behind.
# $(call closure_round,flow folder,round folder,start database,environment,more inputs,earlier rounds' folders)
define closure_round
$(1)/$(2)/inputs.sha256: $(3) $(5) FORCE
	$$(call content_stamp,$$@,$(3) $(5) $$(FLOW_COMMON) $$(FLOW_SDC) $$(CLOSURE_SCRIPTS),$(4) $$(TOOL_VERSIONS))

$(1)/$(2)/routed.spef: $(1)/$(2)/inputs.sha256 | $$(FLOW_DIR)/lib/unpacked
	$$(call run_stage,$$(@D)/extract.log,env CLOSURE_PASS=extract $(4) CLOSURE_DIR=$(2) CLOSURE_FROM=$(3) CLOSURE_THREADS=$$(CLOSURE_THREADS) FLOW_DIR=$(1) $$(OPENROAD) -no_init -exit flow/closure.tcl)

$(1)/$(2)/repaired.def: $(1)/$(2)/routed.spef
	$$(call run_stage,$$(@D)/repair.log,env MALLOC_ARENA_MAX=4 $(4) CLOSURE_DIR=$(2) CLOSURE_FROM=$(3) CLOSURE_THREADS=$$(CLOSURE_THREADS) FLOW_DIR=$(1) $$(OPENROAD) -no_init -exit flow/closure.tcl)

# With CLOSURE_KEEP_WIRES=1 in the environment, a stop on pins without an access point (DRT-1231) names every
# such pin in unroute.txt, and the session runs again with those pins' nets unrouted, up to four times. The
# router names all such pins of a step before it stops (run 33's round 2: two pins, 26 minutes into the
# route), so each attempt takes them all. A route started again on the same repair (its attempt logs newer
# than repaired.def) takes up the pins that its earlier attempts found, and a round takes up those of the
# earlier rounds of its chain: run 34's round 1 stopped 46 minutes into its route on
# g_row[4].u_row.g_stage[1].entry[92]_reg/D, which run 33's rounds 2 and 3 had named on the same placement.
$(1)/$(2)/hcb.odb: $(1)/$(2)/repaired.def
	@test -f $$(ROUTE_MALLOC) || { echo "$$(ROUTE_MALLOC) is missing: install the Debian package libjemalloc2"; exit 1; }
	@echo "env CLOSURE_PASS=route $(4) CLOSURE_DIR=$(2) FLOW_DIR=$(1) $$(OPENROAD) flow/closure.tcl > $$(@D)/route.log"
	@rm -f $$(@D)/unroute.txt; earlier=0; \
	for round in $(6); do \
	  for log in $(1)/$$$$round/route_attempt*.log; do \
	    if [ -f $$$$log ] && [ $$$$log -nt $(1)/$$$$round/repaired.def ]; then \
	      sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$$$log >> $$(@D)/unroute.txt; \
	    fi; \
	  done; \
	done; \
	if [ -s $$(@D)/unroute.txt ]; then echo "earlier rounds' route attempts: $$$$(sort -u $$(@D)/unroute.txt | wc -l) pins unrouted"; fi; \
	for log in $$(@D)/route_attempt*.log; do \
	  if [ -f $$$$log ] && [ $$$$log -nt $$(@D)/repaired.def ]; then \
	    earlier=$$$$((earlier + 1)); sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$$$log >> $$(@D)/unroute.txt; \
	  fi; \
	done; \
	if [ $$$$earlier -gt 0 ]; then echo "$$$$earlier earlier route attempts on this repair: $$$$(sort -u $$(@D)/unroute.txt | wc -l) pins unrouted"; fi; \
	for attempt in $$$$(seq $$$$((earlier + 1)) $$$$((earlier + 5))); do \
	  env CLOSURE_PASS=route $(4) CLOSURE_DIR=$(2) CLOSURE_FROM=$(3) LD_PRELOAD=$$(ROUTE_MALLOC) MALLOC_CONF=$$(ROUTE_MALLOC_CONF) \
	    FLOW_DIR=$(1) $$(OPENROAD) -no_init -exit flow/closure.tcl > $$(@D)/route.log 2>&1 && exit 0; \
	  pins=$$$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$(@D)/route.log | sort -u); \
	  case " $(4) " in *" CLOSURE_KEEP_WIRES=1 "*) ;; *) pins= ;; esac; \
	  if [ -z "$$$$pins" ]; then tail -n 40 $$(@D)/route.log; rm -f $$@; exit 1; fi; \
	  echo "route attempt $$$$attempt stopped on" $$$$pins "(DRT-1231): their nets are routed again"; \
	  cp $$(@D)/route.log $$(@D)/route_attempt$$$$attempt.log; printf '%s\n' $$$$pins >> $$(@D)/unroute.txt; \
	done; tail -n 40 $$(@D)/route.log; rm -f $$@; exit 1
endef

# Every round keeps the wires of every net that the repair left alone and routes only the changed ones
# (CLOSURE_KEEP_WIRES=1): a full route moved the crossbar select nets by tens of ps in each round (rounds 2
# to 4 of runs 21 to 27: -10.2, +0.2 and -28.6 ps in the repair, -99.9, -97.0 and -173.3 ps routed), where
# three rounds with kept wires routed 101 to 381 nets in about 20 minutes each and took the final stage from
# -43.4 to -26.8 ps (runs 28 to 30). Round 1 routed the whole design again until run 33, where it read
# -32.8 ps in the repair and -214.8 ps routed, after 3,358 s of routing.
$(eval $(call closure_round,$(FLOW_DIR),closure,$(FLOW_DIR)/route/hcb.odb,CLOSURE_KEEP_WIRES=1,))
$(eval $(call closure_round,$(FLOW_DIR),closure2,$(FLOW_DIR)/closure/hcb.odb,CLOSURE_KEEP_WIRES=1,,closure))
$(eval $(call closure_round,$(FLOW_DIR),closure3,$(FLOW_DIR)/closure2/hcb.odb,CLOSURE_KEEP_WIRES=1,,closure closure2))
$(eval $(call closure_round,$(FLOW_DIR),closure4,$(FLOW_DIR)/closure3/hcb.odb,CLOSURE_KEEP_WIRES=1,,closure closure2 closure3))
# A last round mends clock pins alone (CLOSURE_REPAIRS=clock_leaves), so that the final stage's swaps start
# from the data timing of round 4: in run 30 one clock pin read 70.4 ps at TT behind a leaf split in an
# earlier round, and a round with every repair moves the crossbar select nets again.
$(eval $(call closure_round,$(FLOW_DIR),closure5,$(FLOW_DIR)/closure4/hcb.odb,CLOSURE_KEEP_WIRES=1 CLOSURE_REPAIRS=clock_leaves,,closure closure2 closure3 closure4))

closure: $(FLOW_DIR)/closure5/hcb.odb
