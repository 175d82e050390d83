# ============================================================================
# scan.mk  Scan stitching, chain check and shift simulation
# ============================================================================
# Included from the repository root after flow/flow.mk. Targets:
#   scan            chains stitched on the placed database (5_scan.odb)
#   check_chains    chain trace and rules on SCAN_DB
#   shift_sim       shift through every chain of SCAN_DB's netlist
#   scan_cases      each chain rule broken once, check_chains must fail

FLOW_SCAN     := $(FLOW_BUILD)/5_scan.odb
FLOW_CHAINS   := $(FLOW_BUILD)/scan_chains.txt
SCAN_THREADS  ?= 4
SCAN_DB       ?= $(FLOW_SCAN)
SCAN_CHAINS   ?= $(FLOW_CHAINS)
SCAN_COUNT    ?= 16
SCAN_CASES    := bypass unbalanced missing_lockup extra_lockup sync_end swapped_file \
                 gate_tied gate_scan_en gate_bypassed
SCAN_CASE_DIR ?= build/scan/cases

.PHONY: scan check_chains shift_sim scan_cases

scan: $(FLOW_SCAN)

$(FLOW_BUILD)/stamps/scan: $(FLOW_PLACED) flow_force
	@$(FLOW_STAMP) $@ $(FLOW_PLACED) flow/scan.tcl $(FLOW_KIT) flow/settings.tcl@Placement $(FLOW_DESIGN)@-bench

$(FLOW_SCAN): FLOW_THREADS = $(SCAN_THREADS)
$(FLOW_SCAN): $(FLOW_BUILD)/stamps/scan
	$(call flow_openroad,scan,5_scan)
	@cat $(FLOW_BUILD)/reports/scan.txt

$(FLOW_CHAINS): $(FLOW_SCAN)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_chains: $(SCAN_DB) $(SCAN_CHAINS)
	$(OPENROAD) -python -no_splash -exit -threads $(SCAN_THREADS) scripts/check_chains.py $(SCAN_DB) \
	    --design $(FLOW_DESIGN) --chains $(SCAN_CHAINS) --count $(SCAN_COUNT)

shift_sim: $(SCAN_DB) $(SCAN_CHAINS)
	SHIFT_THREADS=$(SCAN_THREADS) PYTHON=$(PYTHON) bash scripts/shift_sim.sh $(SCAN_DB) $(SCAN_CHAINS)

# Each case writes a faulty copy of the database or of the chain file, and
# the text that check_chains must report for it.
scan_cases: $(FLOW_SCAN) $(FLOW_CHAINS)
	@mkdir -p $(SCAN_CASE_DIR)
	@failed=""; \
	for case in $(SCAN_CASES); do \
	    SCAN_DB=$(FLOW_SCAN) SCAN_CHAINS=$(FLOW_CHAINS) SCAN_CASE=$$case SCAN_CASE_OUT=$(SCAN_CASE_DIR)/$$case \
	        $(OPENROAD) -no_init -no_splash -exit -threads $(SCAN_THREADS) tests/cases/scan_faults.tcl \
	        > $(SCAN_CASE_DIR)/$$case.build.log 2>&1 \
	        || { tail -n 5 $(SCAN_CASE_DIR)/$$case.build.log; failed="$$failed $$case"; continue; }; \
	    $(OPENROAD) -python -no_splash -exit scripts/check_chains.py $(SCAN_CASE_DIR)/$$case.odb \
	        --design $(FLOW_DESIGN) --chains $(SCAN_CASE_DIR)/$$case.txt --count $(SCAN_COUNT) \
	        > $(SCAN_CASE_DIR)/$$case.log 2>&1; \
	    status=$$?; \
	    expect=$$(cat $(SCAN_CASE_DIR)/$$case.expect); \
	    if [ $$status -eq 1 ] && grep -q -F -- "$$expect" $(SCAN_CASE_DIR)/$$case.log; then \
	        echo "scan case $$case: fails as it must"; \
	        grep -m 3 "^MISS" $(SCAN_CASE_DIR)/$$case.log | sed 's/^/    /'; \
	    else \
	        echo "scan case $$case: exit $$status, without \"$$expect\""; \
	        failed="$$failed $$case"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "scan cases not shown:$$failed"; exit 1; fi
