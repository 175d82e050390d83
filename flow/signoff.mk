# ============================================================================
# signoff.mk  Full sign-off run and the coverage check
# ============================================================================

# The hand-off stage that is judged, SIGNOFF_STAGE (flow/backend.mk). 10_eco
# is the default; SIGNOFF_STAGE = 9_final judges the final stage without the
# ECO, views included.
SIGNOFF_OUT     ?= $(BUILD)/signoff/full
SIGNOFF_LOGS    ?= $(BUILD)/signoff/scripts
SIGNOFF_CORES   ?= 8
COVERAGE_CORES  ?= 3
# The hand-off set is written last and counts as one more item.
SIGNOFF_SCRIPTS := check_chains_routed check_cells check_outline check_clock_slew shift_sim_final fourstate_final \
                   idle_power handoff

# SIGNOFF_RECORD=1 adds --record, which rewrites runs/signoff.csv with this
# run's figures.
SIGNOFF_FLAGS   ?= -j $(SIGNOFF_CORES) -D stage=$(SIGNOFF_STAGE) $(if $(SIGNOFF_RECORD),--record)
SIGNOFF_VARS    := CHECKS_DB=$(FLOW_BUILD)/$(SIGNOFF_STAGE).odb \
                   SIMS_NETLIST=$(FLOW_BUILD)/$(SIGNOFF_STAGE).v SIMS_SPEF=$(FLOW_BUILD)/$(SIGNOFF_STAGE).spef

.PHONY: signoff coverage

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# The command and every own script run even when an earlier one fails, so
# that one run lists all the open work. SIGNOFF OPEN exits 0 but counts as
# not passed here. The own scripts read the same stage and run one after
# another beside the command, which leaves them most of the machine's
# spare cores (they took 17 minutes after it in run 9).
signoff: bump_feeds $(FLOW_BUILD)/$(SIGNOFF_STAGE).odb $(FLOW_BUILD)/$(SIGNOFF_STAGE).gds views
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.log $(SIGNOFF_LOGS)/*.status
	@( for script in $(SIGNOFF_SCRIPTS); do \
	    start=$$SECONDS; \
	    $(MAKE) --no-print-directory $$script $(SIGNOFF_VARS) > $(SIGNOFF_LOGS)/$$script.log 2>&1; \
	    echo "$$? $$((SECONDS - start))" > $(SIGNOFF_LOGS)/$$script.status; \
	done ) & scripts=$$!; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_LOGS)/signoff_run.log; \
	wait $$scripts; \
	verdict=$$(grep "^SIGNOFF " $(SIGNOFF_LOGS)/signoff_run.log | tail -n 1); \
	summary=$$(printf "%-22s %s" "signoff run" "$${verdict:-no verdict}"); \
	failed=0; \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=1 ;; esac; \
	for script in $(SIGNOFF_SCRIPTS); do \
	    read status seconds < $(SIGNOFF_LOGS)/$$script.status || status=none; \
	    if [ "$$status" = 0 ]; then \
	        result="pass ($$seconds s)"; \
	    else \
	        result="FAIL (exit $$status, $(SIGNOFF_LOGS)/$$script.log, $${seconds:-?} s)"; \
	        echo "signoff: $$script"; \
	        tail -n 5 $(SIGNOFF_LOGS)/$$script.log; \
	        failed=$$((failed + 1)); \
	    fi; \
	    summary="$$summary"$$'\n'"$$(printf "%-22s %s" $$script "$$result")"; \
	done; \
	echo; \
	echo "$$summary" | tee $(SIGNOFF_LOGS)/summary.txt; \
	echo "signoff: $$failed of $(words signoff $(SIGNOFF_SCRIPTS)) not passed" | tee -a $(SIGNOFF_LOGS)/summary.txt; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# Coverage runs the bench itself, with its own build, so the plain bench
# check is left to the bench and mutants targets.
coverage:
	signoff run $(CONFIG) -j $(COVERAGE_CORES) --only lock,design,coverage --out $(BUILD)/signoff/coverage
