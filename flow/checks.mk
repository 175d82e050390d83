# ============================================================================
# checks.mk  Chain, cell, outline and clock-slew checks on the routed design
# ============================================================================
# Included from the repository root after flow/flow.mk. Targets:
#   check_chains_routed   chains of CHECKS_DB, and the chain order hand-off
#   check_cells           Vt mix and hold-buffer area of CHECKS_DB
#   check_outline         outline, macro orientation and pin sides of CHECKS_DB
#   check_clock_slew      slew of every clock sink of CHECKS_DB at TT, with its SPEF
#   layout_cases          each check above fails on its bad inputs
# The checks read the databases as they stand and never start a flow stage,
# so a missing database fails the check instead of starting a long run.

CHECKS_DB               ?= $(FLOW_BUILD)/10_eco.odb
CHECKS_STITCHED         ?= $(FLOW_BUILD)/scan_chains.txt
CHECKS_ORDER            ?= $(FLOW_BUILD)/views/scan_chains.txt
CHECKS_FLOORPLAN        ?= $(FLOW_BUILD)/reports/floorplan.txt
CHECKS_CHAIN_COUNT      ?= 16
CHECKS_THREADS          ?= 2
CHECKS_BUILD            ?= build/checks
CHECKS_CASE_DB          ?= $(CHECKS_DB)
CHECKS_CASE_DIR         := $(CHECKS_BUILD)/cases

CHECKS_PYTHON           := $(OPENROAD) -python -no_splash -exit -threads $(CHECKS_THREADS)
CHECKS_CHAIN_CMD        := $(CHECKS_PYTHON) scripts/check_chains.py --design $(FLOW_DESIGN) --count $(CHECKS_CHAIN_COUNT)
CHECKS_CELL_CMD         := $(CHECKS_PYTHON) scripts/check_cells.py
CHECKS_OUTLINE_CMD      := $(CHECKS_PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
                           --floorplan $(CHECKS_FLOORPLAN) --routed --db
CHECKS_CLOCK_CMD        := $(OPENROAD) -no_init -no_splash -exit -threads $(CHECKS_THREADS) scripts/check_clock_slew.tcl

# The check's family comes before the first underscore of a case name.
CHECKS_CASES            := chains_hold_link cells_slvt cells_hold outline_pin_side outline_macro_orient \
                           clock_weak_gate chains_missing cells_missing outline_missing clock_missing \
                           clock_spef_missing floorplan_pin_side
CHECKS_FLOORPLAN_EXPECT := disp_valid on the north edge, expected east
CHECKS_SPEF_EXPECT      := no SPEF beside the database

# Runs check (1) as command (2) with its log, and passes only on exit 0
# with the check's own PASS line at the end.
define checks_run
	@mkdir -p $(CHECKS_BUILD)
	@$(2) > $(CHECKS_BUILD)/$(1).log 2>&1; status=$$?; \
	grep -v "ORD-0039\|ORD-0030" $(CHECKS_BUILD)/$(1).log; \
	last=$$(tail -n 1 $(CHECKS_BUILD)/$(1).log); \
	if [ $$status -ne 0 ] || ! echo "$$last" | grep -q "^$(1) PASS"; then \
	    echo "$$last" | grep -q "^$(1) FAIL" || echo "$(1) FAIL: exit $$status without a result"; \
	    exit 1; \
	fi
endef

.PHONY: check_chains_routed check_cells check_outline check_clock_slew layout_cases

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The traced order must equal the stitched one, and only then is it written
# out for the hand-off.
check_chains_routed:
	$(call checks_run,CHECK_CHAINS,$(CHECKS_CHAIN_CMD) --chains $(CHECKS_STITCHED) --write $(CHECKS_ORDER) $(CHECKS_DB))

check_cells:
	$(call checks_run,CHECK_CELLS,$(CHECKS_CELL_CMD) $(CHECKS_DB))

check_outline:
	$(call checks_run,CHECK_OUTLINE,$(CHECKS_OUTLINE_CMD) $(CHECKS_DB))

# The SPEF is the one written beside CHECKS_DB, so the check times the
# stage's own extraction.
check_clock_slew:
	$(call checks_run,CHECK_CLOCK_SLEW,env CHECKS_CLOCK_DB=$(CHECKS_DB) $(CHECKS_CLOCK_CMD))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case writes a faulty copy of CHECKS_CASE_DB and the text that its
# check must report. The missing cases give a database that does not exist,
# and clock_spef_missing a link to the database without a SPEF beside it.
# A copy is deleted once checked, since each is as large as the database.
layout_cases:
	@mkdir -p $(CHECKS_CASE_DIR)
	@failed=""; \
	for fault in $(CHECKS_CASES); do \
	    database=$(CHECKS_CASE_DIR)/$$fault.odb; \
	    rm -f $$database $${database%.odb}.spef $(CHECKS_CASE_DIR)/$$fault.expect; \
	    case $$fault in \
	        clock_spef_missing) ln -s $(abspath $(CHECKS_CASE_DB)) $$database; \
	                  echo "$(CHECKS_SPEF_EXPECT)" > $(CHECKS_CASE_DIR)/$$fault.expect ;; \
	        *_missing) echo "cannot run" > $(CHECKS_CASE_DIR)/$$fault.expect ;; \
	        floorplan_*) echo "$(CHECKS_FLOORPLAN_EXPECT)" > $(CHECKS_CASE_DIR)/$$fault.expect ;; \
	        *) LAYOUT_DB=$(CHECKS_CASE_DB) LAYOUT_CASE=$$fault LAYOUT_CASE_OUT=$(CHECKS_CASE_DIR)/$$fault \
	               $(OPENROAD) -no_init -no_splash -exit -threads $(CHECKS_THREADS) tests/cases/layout_faults.tcl \
	               > $(CHECKS_CASE_DIR)/$$fault.build.log 2>&1 \
	               || { tail -n 5 $(CHECKS_CASE_DIR)/$$fault.build.log; failed="$$failed $$fault"; continue; } ;; \
	    esac; \
	    case $$fault in \
	        chains_*)  command="$(CHECKS_CHAIN_CMD) $$database" ;; \
	        cells_*)   command="$(CHECKS_CELL_CMD) $$database" ;; \
	        outline_*) command="$(CHECKS_OUTLINE_CMD) $$database" ;; \
	        clock_*)   command="env CHECKS_CLOCK_DB=$$database $(CHECKS_CLOCK_CMD)" ;; \
	        floorplan_*) command="$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	                         --def tests/cases/floorplan_pin_side.def --floorplan tests/cases/floorplan_pin_side.txt" ;; \
	    esac; \
	    $$command > $(CHECKS_CASE_DIR)/$$fault.log 2>&1; \
	    status=$$?; \
	    rm -f $$database $${database%.odb}.spef; \
	    expect=$$(cat $(CHECKS_CASE_DIR)/$$fault.expect); \
	    if [ $$status -ne 0 ] && grep -q -F -- "$$expect" $(CHECKS_CASE_DIR)/$$fault.log \
	        && ! grep -q "^CHECK_[A-Z]* PASS" $(CHECKS_CASE_DIR)/$$fault.log; then \
	        echo "layout case $$fault: fails as it must"; \
	        tail -n 1 $(CHECKS_CASE_DIR)/$$fault.log | cut -c 1-150 | sed 's/^/    /'; \
	    else \
	        echo "layout case $$fault: exit $$status, without \"$$expect\""; \
	        failed="$$failed $$fault"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "layout cases not shown:$$failed"; exit 1; fi
