# ============================================================================
# flow.mk  Flow stages from synthesis to placement
# ============================================================================
# Included from the repository root. Targets:
#   synth floorplan pdn place    stages, each one checkpoint in FLOW_BUILD
#   gpl_checks                   constraints, macros and supplies after placement
#   check_floorplan              floorplan and flow settings against the targets
#   flow_timing                  slack of every mode at the slow and fast corners
#   layout_image                 picture of the placed design
#   bump_feeds                   M9 feed points of every bump, for sign-off
# A stage is redone when the content of its inputs changes (flow/stamp.py).

FLOW_BUILD    ?= build/flow
FLOW_DESIGN   ?= design.json
FLOW_THREADS  ?= 8
PYTHON        ?= python3
YOSYS         ?= yosys
OPENROAD      ?= openroad

FLOW_TOP      := $(shell $(PYTHON) -c "import json; print(json.load(open('$(FLOW_DESIGN)'))['top'])")
FLOW_RTL      := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(FLOW_DESIGN)'))['files']))")
FLOW_SYNTH    := $(FLOW_BUILD)/1_synth.v
FLOW_FLOORPLAN:= $(FLOW_BUILD)/2_floorplan.odb
FLOW_PDN      := $(FLOW_BUILD)/3_pdn.odb
FLOW_PLACED   := $(FLOW_BUILD)/4_place.odb

FLOW_KIT      := flow/kit.tcl
FLOW_SDC      := $(wildcard constraints/*.sdc)
FLOW_STAMP    := $(PYTHON) flow/stamp.py
FLOW_LOGS     := $(FLOW_BUILD)/logs
FLOW_ENV      := FLOW_BUILD=$(FLOW_BUILD) FLOW_TOP=$(FLOW_TOP) FLOW_DESIGN=$(FLOW_DESIGN) PYTHON=$(PYTHON)

# Stages run without address-space randomization, so that any order that
# a tool takes from memory addresses repeats as far as it can. The scan
# stage once removed nets in the order of their handles, and the scan
# databases of runs 12 and 13 then differed in object numbers though their
# DEF was the same (Barrow-CP Run Record, section 2.14).
FLOW_FIXED    := setarch $(shell uname -m) --addr-no-randomize

# Runs one OpenROAD script (1) with its log (2) and extra environment (3),
# and shows the log's end on failure.
define flow_openroad
	@mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	@echo "flow: $(2)"
	@$(FLOW_ENV) $(3) $(FLOW_FIXED) $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
	    -log $(FLOW_LOGS)/$(2).log flow/$(1).tcl > $(FLOW_LOGS)/$(2).out 2>&1 \
	    || { tail -n 30 $(FLOW_LOGS)/$(2).out; exit 1; }
endef

.PHONY: synth floorplan pdn place gpl_checks check_floorplan flow_timing layout_image bump_feeds flow_force

synth:     $(FLOW_SYNTH)
floorplan: $(FLOW_FLOORPLAN)
pdn:       $(FLOW_PDN)
place:     $(FLOW_PLACED)

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
$(FLOW_BUILD)/stamps/synth: flow_force
	@$(FLOW_STAMP) $@ $(FLOW_DESIGN)@-bench $(FLOW_RTL) flow/synth.tcl flow/abc_delay.script $(FLOW_KIT) flow/settings.tcl@Synthesis

$(FLOW_BUILD)/stamps/floorplan: $(FLOW_SYNTH) flow_force
	@$(FLOW_STAMP) $@ $(FLOW_SYNTH) flow/floorplan.tcl $(FLOW_KIT) flow/settings.tcl@Floorplan

$(FLOW_BUILD)/stamps/pdn: $(FLOW_FLOORPLAN) flow_force
	@$(FLOW_STAMP) $@ $(FLOW_FLOORPLAN) flow/pdn.tcl $(FLOW_KIT) flow/settings.tcl@Floorplan flow/settings.tcl@'Power grid'

$(FLOW_BUILD)/stamps/place: $(FLOW_PDN) flow_force
	@$(FLOW_STAMP) $@ $(FLOW_PDN) flow/place.tcl $(FLOW_KIT) flow/settings.tcl@Placement $(FLOW_SDC)

flow_force:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(FLOW_SYNTH): $(FLOW_BUILD)/stamps/synth
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: synth"
	@$(FLOW_ENV) $(YOSYS) -q -l $(FLOW_LOGS)/1_synth.log -c flow/synth.tcl > $(FLOW_LOGS)/1_synth.out 2>&1 \
	    || { tail -n 30 $(FLOW_LOGS)/1_synth.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/synth_summary.txt

$(FLOW_FLOORPLAN): $(FLOW_BUILD)/stamps/floorplan
	$(call flow_openroad,floorplan,2_floorplan)
	@cat $(FLOW_BUILD)/reports/floorplan.txt

$(FLOW_PDN): $(FLOW_BUILD)/stamps/pdn
	$(call flow_openroad,pdn,3_pdn)

$(FLOW_PLACED): $(FLOW_BUILD)/stamps/place
	$(call flow_openroad,place,4_place)
	@cat $(FLOW_BUILD)/reports/place_summary.txt

# ----------------------------------------------------------------------------
# Checks and reports after placement
# ----------------------------------------------------------------------------
# Each mode's SDC, and the flow's own, is read in a session of its own. A
# constraint that matches nothing or an unconstrained endpoint fails it.
FLOW_MODES := flow func shift capture bist tap

flow_timing: $(FLOW_PLACED)
	@mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	@failed=""; \
	for mode in $(FLOW_MODES); do \
	    echo "flow: timing_$$mode"; \
	    $(FLOW_ENV) FLOW_MODE=$$mode $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
	        -log $(FLOW_LOGS)/timing_$$mode.log flow/timing.tcl > $(FLOW_LOGS)/timing_$$mode.out 2>&1 \
	        || { grep -A40 "^timing: \|Error" $(FLOW_LOGS)/timing_$$mode.out | head -n 60; failed="$$failed $$mode"; }; \
	done; \
	cat $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/reports/timing_$(mode).summary) 2>/dev/null; \
	if [ -n "$$failed" ]; then echo "flow: timing checks failed in:$$failed"; exit 1; fi

gpl_checks: flow_timing
	$(call flow_openroad,gpl_checks,gpl_checks)
	@cat $(FLOW_BUILD)/reports/gpl_checks.txt

check_floorplan: $(FLOW_PLACED)
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    --def $(FLOW_BUILD)/4_place.def --floorplan $(FLOW_BUILD)/reports/floorplan.txt

layout_image: $(FLOW_PLACED)
	$(call flow_openroad,image,image,QT_QPA_PLATFORM=offscreen)

# The feed points are committed as signoff/barrow_cp.feeds.toml, which the
# sign-off configuration includes, so they follow the outline of this build.
bump_feeds: $(FLOW_PDN)
	$(call flow_openroad,bump_feeds,bump_feeds)
	@cp $(FLOW_BUILD)/reports/bump_feeds.toml signoff/barrow_cp.feeds.toml
	@head -n 3 signoff/barrow_cp.feeds.toml
