# SIGN-OFF
# A stage that misses one of the flow's own bars still writes its database and lists the miss in misses.txt
# in its folder (flow/route.tcl, flow/eco_procs.tcl, mk/closure.mk), so that the later stages, the kit-update
# ECO, the hand-off and both sign-offs run on the design as it comes out. The final and eco steps read MISS
# when their stages list any, and every list is printed at the end.
# A failed final or eco step has written no database of the current inputs, so the steps that read its
# outputs are skipped with the reason in the table. They would otherwise run on an older build's files or
# build the failed stage again. A failed final step skips every step but check-mutant-proof and
# check-decompositions, which read no layout. A failed eco step skips the ECO's sign-off and check-banned,
# and the hand-off covers the frozen configuration alone.
# The target fails unless every step passes and both verdicts are SIGNOFF PASS, so an open item listed in
# signoff/pending fails here too. The two sign-offs run side by side on half the cores each, at up to about
# 18 GB and 1.5 hours each.
SIGNOFF_THREADS ?= 7
SIGNOFF_RUN ?= signoff run signoff/hcb.toml -j $(SIGNOFF_THREADS)
SIGNOFF_ECO_RUN ?= signoff run signoff/hcb_eco.toml -j $(SIGNOFF_THREADS)
SIGNOFF_LOG_DIR ?= build/signoff/steps
SIGNOFF_FINAL_ODB ?= $(FLOW_DIR)/final/hcb.odb
SIGNOFF_JUDGES := signoff signoff-eco check-targets check-floorplan check-scan check-reset-x check-mutant-proof \
  check-banned check-decompositions check-pin-order
# The stages' lists of misses, in the order that the stages run
SIGNOFF_FROZEN_MISSES = $(addsuffix /misses.txt,$(addprefix $(FLOW_DIR)/,route closure closure2 closure3 closure4 closure5 final))
SIGNOFF_ECO_MISSES = $(addsuffix /misses.txt,$(addprefix $(ECO_DIR)/,eco closure closure2 closure3 final))

# Named through a variable of its own, so that make -n lists the steps and runs none of them
SIGNOFF_MAKE = $(MAKE) --no-print-directory

.PHONY: signoff signoff-only

signoff: SIGNOFF_STEPS = final eco handoff $(SIGNOFF_JUDGES)
signoff-only: SIGNOFF_STEPS = $(SIGNOFF_JUDGES)

signoff signoff-only:
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@rm -f $(SIGNOFF_LOG_DIR)/*.log $(SIGNOFF_LOG_DIR)/steps.txt
	@status=0; verdicts=""; table=$(SIGNOFF_LOG_DIR)/steps.txt; \
	printf '%-16s %-8s %8s  %s\n' step result time "last line of the log" > $$table; \
	eco_pid=; eco_start=; skip=; skip_frozen=; skip_eco=; handoff_target=handoff; \
	for step in $(SIGNOFF_STEPS); do \
	  log=$(SIGNOFF_LOG_DIR)/$$step.log; \
	  case "$$skip" in *" $$step "*) \
	    reason=; case "$$skip_eco" in *" $$step "*) reason=$$skip_reason_eco ;; esac; \
	    case "$$skip_frozen" in *" $$step "*) reason=$$skip_reason_frozen ;; esac; \
	    echo "=== $$step skipped: $$reason"; status=1; \
	    case $$step in signoff|signoff-eco) verdicts="$$verdicts$$step: not run; " ;; esac; \
	    printf '%-16s %-8s %8s  %s\n' $$step SKIP - "$$reason" >> $$table; continue ;; \
	  esac; \
	  echo "=== $$step, log in $$log"; \
	  start=$$(date +%s); \
	  case $$step in \
	    handoff) $(SIGNOFF_MAKE) $$handoff_target > $$log 2>&1 ;; \
	    signoff) \
	      case " $(SIGNOFF_STEPS) /$$skip" in *" signoff-eco "*/*" signoff-eco "*) ;; *" signoff-eco "*/*) \
	        echo "=== signoff-eco starts beside it, log in $(SIGNOFF_LOG_DIR)/signoff-eco.log"; \
	        eco_start=$$start; $(SIGNOFF_ECO_RUN) > $(SIGNOFF_LOG_DIR)/signoff-eco.log 2>&1 & eco_pid=$$! ;; \
	      esac; \
	      $(SIGNOFF_RUN) > $$log 2>&1 ;; \
	    signoff-eco) \
	      if [ -n "$$eco_pid" ]; then start=$$eco_start; wait $$eco_pid; else $(SIGNOFF_ECO_RUN) > $$log 2>&1; fi ;; \
	    check-floorplan) $(SIGNOFF_MAKE) $$step PLACED_ODB=$(SIGNOFF_FINAL_ODB) > $$log 2>&1 ;; \
	    *) $(SIGNOFF_MAKE) $$step > $$log 2>&1 ;; \
	  esac; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  last=$$(grep -v -E -e '^make(\[[0-9]+\])?: \*\*\* \[' -e '^ *$$' $$log | tail -n 1 | cut -c 1-100); \
	  if [ $$step = signoff ] || [ $$step = signoff-eco ]; then \
	    verdict=$$(tail -n 1 $$log); \
	    echo "$$verdict" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' || verdict="no verdict (exit $$code)"; \
	    verdicts="$$verdicts$$step: $$verdict; "; \
	    if [ "$$verdict" = "SIGNOFF PASS" ]; then result=PASS; else result=FAIL; status=1; fi; \
	  elif [ $$code -eq 0 ]; then \
	    result=PASS; \
	    case $$step in \
	      final) misses=$$(cat $(SIGNOFF_FROZEN_MISSES) 2>/dev/null | wc -l) ;; \
	      eco) misses=$$(cat $(SIGNOFF_ECO_MISSES) 2>/dev/null | wc -l) ;; \
	      *) misses=0 ;; \
	    esac; \
	    if [ $$misses -gt 0 ]; then result=MISS; status=1; last="misses listed by its stages: $$misses, printed below the table"; fi; \
	  else \
	    result=FAIL; status=1; \
	    case $$step in \
	      final) skip_frozen=" eco handoff signoff signoff-eco check-targets check-floorplan check-scan check-reset-x check-banned check-pin-order "; \
	        skip="$$skip$$skip_frozen"; skip_reason_frozen="the final step failed: no final database of the current inputs" ;; \
	      eco) skip_eco=" signoff-eco check-banned "; skip="$$skip$$skip_eco"; handoff_target=handoff-frozen; \
	        skip_reason_eco="the eco step failed: no ECO database of the current inputs" ;; \
	    esac; \
	  fi; \
	  if [ $$step = handoff ] && [ $$handoff_target = handoff-frozen ]; then last="handoff-frozen alone, since the eco step failed: $$last"; fi; \
	  printf '%-16s %-8s %4dm%02ds  %s\n' $$step $$result $$((seconds / 60)) $$((seconds % 60)) "$$last" >> $$table; \
	done; \
	case "$$verdicts" in *"signoff: SIGNOFF PASS;"*"signoff-eco: SIGNOFF PASS;"*) ;; *) status=1 ;; esac; \
	echo; cat $$table; echo; \
	echo "misses of the frozen flow's stages:"; cat $(SIGNOFF_FROZEN_MISSES) 2>/dev/null | sed 's/^/  /' | grep . || echo "  none listed"; \
	echo "misses of the kit-update ECO's stages:"; cat $(SIGNOFF_ECO_MISSES) 2>/dev/null | sed 's/^/  /' | grep . || echo "  none listed"; \
	echo "verdicts: $$verdicts"; \
	exit $$status
