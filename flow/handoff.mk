# ============================================================================
# handoff.mk  Hand-off set from the signed-off stage
# ============================================================================

HANDOFF_DIR       := $(FLOW_BUILD)/handoff
HANDOFF_PART      := $(FLOW_BUILD)/handoff.part
HANDOFF_STAGE     := $(FLOW_BUILD)/$(SIGNOFF_STAGE)
HANDOFF_VIEWS     := $(FLOW_BUILD)/views
HANDOFF_MODES     := $(filter-out flow,$(FLOW_MODES))
HANDOFF_THREADS   ?= 2
HANDOFF_CASES     := flop_dropped scan_link_cut clock_cut gate_scan_en
HANDOFF_CASE_DIR  ?= $(BUILD)/handoff/cases
HANDOFF_CASE_DB   ?= $(HANDOFF_STAGE).odb

# Only the functions of the sequential cells, repeaters and the scan_mode
# gates are read, and they are the same at every corner.
HANDOFF_LIBERTY   := $(wildcard $(BACKEND_KIT)/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib) \
                     $(wildcard $(BACKEND_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz) \
                     $(wildcard $(BACKEND_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz)
HANDOFF_CHAIN_CMD := $(OPENROAD) -python -no_splash -exit -threads $(HANDOFF_THREADS) scripts/write_chain_order.py

HANDOFF_INPUTS    := $(HANDOFF_STAGE).odb $(HANDOFF_STAGE).gds $(HANDOFF_STAGE).spef $(FLOW_CHAINS) \
                     $(foreach view,.lef .v .spef _slow.lib _typical.lib _fast.lib,$(HANDOFF_VIEWS)/barrow_cp$(view))

.PHONY: handoff handoff_cases

# The chain order writer on database (1) and chain file (2), into (3).
handoff_chains     = $(HANDOFF_CHAIN_CMD) $(1) --chains $(2) --output $(3) --design $(FLOW_DESIGN) \
                     --count $(SCAN_COUNT) --liberty $(HANDOFF_LIBERTY)

# Runs one session of flow/handoff.tcl for view (1) with its log.
define handoff_openroad
	@echo "handoff: $(1)"
	@$(FLOW_ENV) FLOW_THREADS=$(HANDOFF_THREADS) FLOW_CHECKPOINT=$(HANDOFF_STAGE).odb \
	    HANDOFF_DIR=$(HANDOFF_PART) HANDOFF_VIEW=$(1) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) -log $(HANDOFF_PART)/logs/$(1).log \
	    flow/handoff.tcl > $(HANDOFF_PART)/logs/$(1).out 2>&1 \
	    || { tail -n 30 $(HANDOFF_PART)/logs/$(1).out; echo "handoff FAIL: $(1) session"; exit 1; }

endef

# ----------------------------------------------------------------------------
# Hand-off set
# ----------------------------------------------------------------------------
# The set is read from the build as it stands and starts no flow stage, so
# make signoff builds the stage and the views first. It is assembled in
# handoff.part and renamed only when complete. The views must come from the
# judged stage: their netlist and SPEF must equal those of the stage, and
# the LEF and Liberty must be newer than its database.
handoff:
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_PART)
	@mkdir -p $(HANDOFF_PART)/logs
	@if [ "$(BACKEND_HANDOFF)" != "$(SIGNOFF_STAGE)" ]; then \
	    echo "handoff FAIL: the views come from $(BACKEND_HANDOFF), sign-off judges $(SIGNOFF_STAGE)"; exit 1; fi
	@for file in $(HANDOFF_INPUTS); do \
	    [ -s $$file ] || { echo "handoff FAIL: $$file is missing, make views and the stage first"; exit 1; }; \
	done
	@for file in $(foreach view,.lef _slow.lib _typical.lib _fast.lib,$(HANDOFF_VIEWS)/barrow_cp$(view)); do \
	    [ $$file -nt $(HANDOFF_STAGE).odb ] \
	        || { echo "handoff FAIL: $$file is older than $(SIGNOFF_STAGE).odb"; exit 1; }; \
	done

	@echo "handoff: chain order"
	@$(call handoff_chains,$(HANDOFF_STAGE).odb,$(FLOW_CHAINS),$(HANDOFF_PART)/barrow_cp_chains.txt) \
	    > $(HANDOFF_PART)/logs/chains.log 2>&1; status=$$?; \
	last=$$(tail -n 1 $(HANDOFF_PART)/logs/chains.log); \
	if [ $$status -ne 0 ] || ! echo "$$last" | grep -q "^chain order PASS"; then \
	    grep "^error\|FAIL" $(HANDOFF_PART)/logs/chains.log | head -n 10; \
	    echo "handoff FAIL: chain order, exit $$status"; exit 1; \
	fi; \
	echo "    $$last"

	$(call handoff_openroad,netlist)
	@cmp -s $(HANDOFF_PART)/barrow_cp.v $(HANDOFF_VIEWS)/barrow_cp.v \
	    || { echo "handoff FAIL: views/barrow_cp.v is not the netlist of $(SIGNOFF_STAGE)"; exit 1; }
	@cmp -s $(HANDOFF_STAGE).spef $(HANDOFF_VIEWS)/barrow_cp.spef \
	    || { echo "handoff FAIL: views/barrow_cp.spef is not the SPEF of $(SIGNOFF_STAGE)"; exit 1; }
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_openroad,$(mode)))

	@echo "handoff: copies and manifest"
	@cp $(HANDOFF_STAGE).gds $(HANDOFF_PART)/barrow_cp.gds
	@cp $(HANDOFF_STAGE).spef $(HANDOFF_PART)/barrow_cp.spef
	@cp $(foreach view,.lef _slow.lib _typical.lib _fast.lib,$(HANDOFF_VIEWS)/barrow_cp$(view)) $(HANDOFF_PART)/
	@$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_PART) --stage $(SIGNOFF_STAGE) --build $(FLOW_BUILD) \
	    --modes $(HANDOFF_MODES)
	@mv $(HANDOFF_PART) $(HANDOFF_DIR)
	@cat $(HANDOFF_DIR)/MANIFEST.txt
	@echo "handoff PASS: $(HANDOFF_DIR)"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case writes a faulty chain file or database copy, and the text that
# the writer must report. A database copy is deleted once checked.
handoff_cases:
	@mkdir -p $(HANDOFF_CASE_DIR)
	@failed=""; \
	for case in $(HANDOFF_CASES); do \
	    out=$(HANDOFF_CASE_DIR)/$$case; \
	    rm -f $$out.odb $$out.txt $$out.expect $$out.order; \
	    $(OPENROAD) -python -no_splash -exit -threads $(HANDOFF_THREADS) tests/cases/chain_order_faults.py \
	        $$case $(HANDOFF_CASE_DB) $(FLOW_CHAINS) $$out > $$out.build.log 2>&1 \
	        || { tail -n 5 $$out.build.log; failed="$$failed $$case"; continue; }; \
	    [ -s $$out.expect ] || { echo "handoff case $$case: no expected text"; failed="$$failed $$case"; continue; }; \
	    database=$$out.odb; [ -f $$database ] || database=$(HANDOFF_CASE_DB); \
	    $(call handoff_chains,$$database,$$out.txt,$$out.order) > $$out.log 2>&1; \
	    status=$$?; \
	    rm -f $$out.odb; \
	    expect=$$(cat $$out.expect); \
	    if [ $$status -eq 1 ] && grep -q -F -- "$$expect" $$out.log && [ ! -e $$out.order ]; then \
	        echo "handoff case $$case: fails as it must"; \
	        grep -m 2 "^error" $$out.log | cut -c 1-150 | sed 's/^/    /'; \
	    else \
	        echo "handoff case $$case: exit $$status, without \"$$expect\""; \
	        failed="$$failed $$case"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff cases not shown:$$failed"; exit 1; fi
