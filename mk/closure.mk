.PHONY: closure

# CLOSURE ROUNDS
# A round runs in three sessions. The first extracts the routed database, the second repairs on that SPEF,
# and the third routes the repaired design on the repair's guides. Extraction drops the router's patches, so
# it never runs in a session that saves. The frozen design has five rounds, the first on the route stage's
# database and each next on the one before. The kit-update ECO has three on its own routed database, with
# the updated kit (mk/eco.mk).
CLOSURE_THREADS ?= 8
CLOSURE_SCRIPTS := flow/closure.tcl flow/eco_procs.tcl flow/detail_route.tcl flow/clock_trunk.tcl

# The repair session runs on glibc's allocator with four arenas, because on jemalloc it stops with SIGSEGV
# in repair_design. The route session reads the repaired DEF into a fresh database and runs on jemalloc,
# because the router on glibc keeps the memory that its batches free. It writes the database before it
# extracts, since extraction drops the router's patches.
# $(call closure_round,flow folder,round folder,start database,environment,more inputs,earlier rounds' folders)
define closure_round
$(1)/$(2)/inputs.sha256: $(3) $(5) FORCE
	$$(call content_stamp,$$@,$(3) $(5) $$(FLOW_COMMON) $$(FLOW_SDC) $$(CLOSURE_SCRIPTS),$(4) $$(TOOL_VERSIONS))

$(1)/$(2)/routed.spef: $(1)/$(2)/inputs.sha256 | $$(FLOW_DIR)/lib/unpacked
	$$(call run_stage,$$(@D)/extract.log,env CLOSURE_PASS=extract $(4) CLOSURE_DIR=$(2) CLOSURE_FROM=$(3) CLOSURE_THREADS=$$(CLOSURE_THREADS) FLOW_DIR=$(1) $$(OPENROAD) -no_init -exit flow/closure.tcl)

$(1)/$(2)/repaired.def: $(1)/$(2)/routed.spef
	$$(call run_stage,$$(@D)/repair.log,env MALLOC_ARENA_MAX=4 $(4) CLOSURE_DIR=$(2) CLOSURE_FROM=$(3) CLOSURE_THREADS=$$(CLOSURE_THREADS) FLOW_DIR=$(1) $$(OPENROAD) -no_init -exit flow/closure.tcl)

# With CLOSURE_KEEP_WIRES=1 in the environment, a stop on pins without an access point (DRT-1231) names every
# such pin in unroute.txt, and the session runs again with those pins' nets unrouted, up to five attempts.
# The router names all such pins of a step before it stops, so each attempt takes them all. A route started
# again on the same repair (its attempt logs newer than repaired.def) takes up the pins that its earlier
# attempts found, and a round takes up those of the earlier rounds of its chain, whose repairs touch the
# same placement.
# A route session that still fails after its attempts, or is ended by a signal, leaves the round with its
# start database and that database's router report, so that the later rounds, the final stage and sign-off
# run on the last routed design. The round lists the failure in misses.txt with the session's last error
# line, and make signoff prints it and fails on it.
$(1)/$(2)/hcb.odb: $(1)/$(2)/repaired.def
	@test -f $$(ROUTE_MALLOC) || { echo "$$(ROUTE_MALLOC) is missing: install the Debian package libjemalloc2"; exit 1; }
	@echo "env CLOSURE_PASS=route $(4) CLOSURE_DIR=$(2) FLOW_DIR=$(1) $$(OPENROAD) flow/closure.tcl > $$(@D)/route.log"
	@rm -f $$(@D)/unroute.txt $$(@D)/misses.txt; earlier=0; \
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
	  code=0; env CLOSURE_PASS=route $(4) CLOSURE_DIR=$(2) CLOSURE_FROM=$(3) LD_PRELOAD=$$(ROUTE_MALLOC) MALLOC_CONF=$$(ROUTE_MALLOC_CONF) \
	    FLOW_DIR=$(1) $$(OPENROAD) -no_init -exit flow/closure.tcl > $$(@D)/route.log 2>&1 || code=$$$$?; \
	  if [ $$$$code -eq 0 ]; then exit 0; fi; \
	  pins=$$$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$(@D)/route.log | sort -u); \
	  case " $(4) " in *" CLOSURE_KEEP_WIRES=1 "*) ;; *) pins= ;; esac; \
	  if [ -z "$$$$pins" ]; then break; fi; \
	  echo "route attempt $$$$attempt stopped on" $$$$pins "(DRT-1231): their nets are routed again"; \
	  cp $$(@D)/route.log $$(@D)/route_attempt$$$$attempt.log; printf '%s\n' $$$$pins >> $$(@D)/unroute.txt; \
	done; \
	tail -n 40 $$(@D)/route.log; \
	if [ $$$$code -gt 128 ]; then why="ended by signal $$$$((code - 128))"; \
	elif [ -n "$$$$pins" ]; then why="stopped on pins without an access point (DRT-1231) in $$$$attempt attempts"; \
	else why="failed (exit $$$$code: $$$$(grep -E '^\[ERROR|^Error|^ERROR' $$(@D)/route.log | tail -n 1 | cut -c 1-160))"; fi; \
	test -f $(3) && test -f $(dir $(3))drc.rpt || { echo "the route session $$$$why, and the start database $(3) or its drc.rpt is missing"; rm -f $$@; exit 1; }; \
	echo "$(2) route: the route session $$$$why; the round passes on its start database $(3)" | tee -a $$(@D)/misses.txt; \
	cp $(dir $(3))drc.rpt $$(@D)/drc.rpt; cp $(3) $$@.new; mv $$@.new $$@
endef

# Every round keeps the wires of every net that its repair leaves alone and routes only the changed ones
# (CLOSURE_KEEP_WIRES=1), so that the nets that a round does not touch keep the delays that it repaired on.
$(eval $(call closure_round,$(FLOW_DIR),closure,$(FLOW_DIR)/route/hcb.odb,CLOSURE_KEEP_WIRES=1,))
$(eval $(call closure_round,$(FLOW_DIR),closure2,$(FLOW_DIR)/closure/hcb.odb,CLOSURE_KEEP_WIRES=1,,closure))
$(eval $(call closure_round,$(FLOW_DIR),closure3,$(FLOW_DIR)/closure2/hcb.odb,CLOSURE_KEEP_WIRES=1,,closure closure2))
$(eval $(call closure_round,$(FLOW_DIR),closure4,$(FLOW_DIR)/closure3/hcb.odb,CLOSURE_KEEP_WIRES=1,,closure closure2 closure3))
# A last round mends clock pins alone (CLOSURE_REPAIRS=clock_leaves) and leaves every data net and its wire
# as they are, so that the final stage's swaps start from the data timing of round 4.
$(eval $(call closure_round,$(FLOW_DIR),closure5,$(FLOW_DIR)/closure4/hcb.odb,CLOSURE_KEEP_WIRES=1 CLOSURE_REPAIRS=clock_leaves,,closure closure2 closure3 closure4))

closure: $(FLOW_DIR)/closure5/hcb.odb
