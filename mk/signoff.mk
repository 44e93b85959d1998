# SIGN-OFF
# Every step runs whatever the ones before it gave, except that a failed final step skips every later step
# and a failed eco step skips the hand-off: those steps would only build the failed stages again (run 33:
# its eco step routed closure round 1 again for an hour after the final step had failed on that round). The
# target fails unless every step passes and both configurations' verdicts are SIGNOFF PASS, so an open item
# listed in signoff/pending still fails here.
# The two sign-offs run side by side, each on half the cores (about 18 GB each at most), since each takes
# about 1.5 hours (runs 30 and 31)
SIGNOFF_THREADS ?= 7
SIGNOFF_RUN ?= signoff run signoff/hcb.toml -j $(SIGNOFF_THREADS)
SIGNOFF_ECO_RUN ?= signoff run signoff/hcb_eco.toml -j $(SIGNOFF_THREADS)
SIGNOFF_LOG_DIR ?= build/signoff/steps
SIGNOFF_FINAL_ODB ?= $(FLOW_DIR)/final/hcb.odb
SIGNOFF_JUDGES := signoff signoff-eco check-targets check-floorplan check-scan check-reset-x check-mutant-proof \
  check-banned check-decompositions check-pin-order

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
	eco_pid=; eco_start=; skip=; \
	for step in $(SIGNOFF_STEPS); do \
	  log=$(SIGNOFF_LOG_DIR)/$$step.log; \
	  case "$$skip" in *" $$step "*|all) \
	    echo "=== $$step skipped: $$skip_reason"; status=1; \
	    case $$step in signoff|signoff-eco) verdicts="$$verdicts$$step: not run; " ;; esac; \
	    printf '%-16s %-8s %8s  %s\n' $$step SKIP - "$$skip_reason" >> $$table; continue ;; \
	  esac; \
	  echo "=== $$step, log in $$log"; \
	  start=$$(date +%s); \
	  case $$step in \
	    signoff) \
	      case " $(SIGNOFF_STEPS) " in *" signoff-eco "*) \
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
	  else \
	    result=FAIL; status=1; \
	    case $$step in \
	      final) skip=all; skip_reason="the final step failed, and every later step needs its database" ;; \
	      eco) skip=" handoff "; skip_reason="the eco step failed, and the hand-off needs its database" ;; \
	    esac; \
	  fi; \
	  printf '%-16s %-8s %4dm%02ds  %s\n' $$step $$result $$((seconds / 60)) $$((seconds % 60)) "$$last" >> $$table; \
	done; \
	case "$$verdicts" in *"signoff: SIGNOFF PASS;"*"signoff-eco: SIGNOFF PASS;"*) ;; *) status=1 ;; esac; \
	echo; cat $$table; echo; \
	echo "verdicts: $$verdicts"; \
	exit $$status
