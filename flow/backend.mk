# ============================================================================
# backend.mk  Clock tree, routing, final database and hand-off views
# ============================================================================
# Included from the repository root after flow.mk. Targets:
#   cts grt route final    stages, each one checkpoint in FLOW_BUILD
#   eco                    timing ECO on the final database
#   views                  LEF, Liberty per corner, netlist, SPEF and SDC
#   checksums              SHA-256 of every stage database
#   content_checksums      the same of each database's DEF and guides
# A stage is redone when the content of its inputs changes (flow/stamp.py).

KLAYOUT        ?= klayout
PYTHON_EXE     ?= $(PYTHON)

# The scan stage's database once that stage exists, else the placed one.
BACKEND_INPUT  ?= $(if $(wildcard flow/scan.tcl),$(FLOW_BUILD)/5_scan.odb,$(FLOW_PLACED))

BACKEND_CTS    := $(FLOW_BUILD)/6_cts.odb
BACKEND_GRT    := $(FLOW_BUILD)/7_grt.odb
BACKEND_ROUTE  := $(FLOW_BUILD)/8_route.odb
BACKEND_FINAL  := $(FLOW_BUILD)/9_final.odb
BACKEND_ECO    := $(FLOW_BUILD)/10_eco.odb

# The views and the hand-off GDS come from the stage that sign-off judges,
# the ECO database unless SIGNOFF_STAGE = 9_final is given. The stage is set
# here, ahead of the rules, because make expands a rule's prerequisites as it
# reads them.
SIGNOFF_STAGE  ?= 10_eco
BACKEND_HANDOFF ?= $(SIGNOFF_STAGE)
BACKEND_VIEWS  := $(FLOW_BUILD)/views/barrow_cp.lef
BACKEND_COMMON := flow/backend_common.tcl $(FLOW_KIT)
BACKEND_ENV    := FLOW_THREADS=$(FLOW_THREADS)

# Streaming reads the kit's cell and macro LEFs and merges the cells' GDS.
# The fakeram macros ship no GDS in the kit, so they stay empty cells.
BACKEND_KIT    := $(FLOW_HOME)/platforms/asap7
BACKEND_LEFS   := $(BACKEND_KIT)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(BACKEND_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(BACKEND_KIT)/lef/fakeram7_64x256.lef $(BACKEND_KIT)/lef/fakeram_256x128.lef
BACKEND_GDS    := $(foreach vt,R L SL,$(BACKEND_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BACKEND_EMPTY  := fakeram.*

.PHONY: cts grt route final eco views checksums content_checksums

cts:   $(BACKEND_CTS)
grt:   $(BACKEND_GRT)
route: $(BACKEND_ROUTE)
final: $(BACKEND_FINAL) $(FLOW_BUILD)/9_final.gds
eco:   $(BACKEND_ECO) $(FLOW_BUILD)/10_eco.gds
views: $(BACKEND_VIEWS)

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
$(FLOW_BUILD)/stamps/cts: $(BACKEND_INPUT) flow_force
	@$(FLOW_STAMP) $@ $(BACKEND_INPUT) flow/cts.tcl flow/port_skew.tcl flow/clock_balance.tcl $(BACKEND_COMMON) $(FLOW_SDC) \
	    flow/settings.tcl@Placement flow/backend_settings.tcl@'Clock tree'

$(FLOW_BUILD)/stamps/grt: $(BACKEND_CTS) flow_force
	@$(FLOW_STAMP) $@ $(BACKEND_CTS) flow/grt.tcl flow/grt_modes.tcl flow/port_skew.tcl flow/clock_balance.tcl \
	    $(BACKEND_COMMON) $(FLOW_SDC) \
	    flow/settings.tcl@Placement flow/backend_settings.tcl@'Clock tree' flow/backend_settings.tcl@'Global route'

$(FLOW_BUILD)/stamps/route: $(BACKEND_GRT) flow_force
	@$(FLOW_STAMP) $@ $(BACKEND_GRT) flow/route.tcl $(BACKEND_COMMON) flow/backend_settings.tcl@'Detailed route'

$(FLOW_BUILD)/stamps/final: $(BACKEND_ROUTE) flow_force
	@$(FLOW_STAMP) $@ $(BACKEND_ROUTE) flow/final.tcl $(BACKEND_COMMON) $(FLOW_SDC) \
	    flow/backend_settings.tcl@Final

$(FLOW_BUILD)/stamps/eco: $(BACKEND_FINAL) flow_force
	@$(FLOW_STAMP) $@ $(BACKEND_FINAL) flow/eco.tcl $(BACKEND_COMMON) $(FLOW_SDC) \
	    flow/settings.tcl@Placement flow/backend_settings.tcl@'Detailed route' flow/backend_settings.tcl@Final \
	    flow/backend_settings.tcl@ECO

$(FLOW_BUILD)/stamps/views: $(FLOW_BUILD)/$(BACKEND_HANDOFF).odb flow_force
	@$(FLOW_STAMP) $@ $(FLOW_BUILD)/$(BACKEND_HANDOFF).odb flow/views.tcl $(BACKEND_COMMON) $(FLOW_SDC) \
	    flow/backend_settings.tcl@Views

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(BACKEND_CTS): $(FLOW_BUILD)/stamps/cts
	$(call flow_openroad,cts,6_cts,$(BACKEND_ENV) FLOW_CHECKPOINT=$(BACKEND_INPUT))
	@cat $(FLOW_BUILD)/reports/cts_summary.txt

# One global-route session: step (1) from database (2) to (3), with the
# port-register report (4). A session that finds the round before it worse
# than that round's input (5) leaves a note, and runs again from the input.
# Where this step is the undone round's own step from that same input (6),
# the session would only repeat the undone round (run 15 spent a session
# on it): the input is taken as this round's result, with its figures.
# Extra environment (7): FLOW_GRT_CARRY=1 judges the round before together
# with this one, in the next session (grt.tcl).
define grt_round
	@rm -f $(FLOW_BUILD)/reports/grt_round_$(3).note
	$(call flow_openroad,grt,$(3),$(BACKEND_ENV) FLOW_GRT_STEP=$(1) FLOW_GRT_INPUT=$(2) FLOW_GRT_OUTPUT=$(3) FLOW_GRT_SKEW_REPORT=$(4) FLOW_GRT_PREVIOUS=$(5) $(7))
	@if [ -f $(FLOW_BUILD)/reports/$(3).undo ] && [ -n "$(6)" ] \
	    && [ "$$(cat $(FLOW_BUILD)/reports/$(3).undo)" = "$(6)" ]; then \
	    echo "flow: $(3) is $(6), since the $(1) round from it is the one just undone"; \
	    cp $(FLOW_BUILD)/$(6).odb $(FLOW_BUILD)/$(3).odb; \
	    cp $(FLOW_BUILD)/reports/grt_round_$(5).txt $(FLOW_BUILD)/reports/grt_round_$(3).txt; \
	    echo "$(3) is $(6): the $(1) round from it is the one undone" > $(FLOW_BUILD)/reports/grt_round_$(3).note; \
	elif [ -f $(FLOW_BUILD)/reports/$(3).undo ]; then \
	    base=$$(cat $(FLOW_BUILD)/reports/$(3).undo); \
	    echo "flow: $(3) again from $$base"; \
	    $(FLOW_ENV) $(BACKEND_ENV) FLOW_GRT_STEP=$(1) FLOW_GRT_INPUT=$$base FLOW_GRT_OUTPUT=$(3) FLOW_GRT_SKEW_REPORT=$(basename $(4))_again.txt \
	        $(FLOW_FIXED) $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
	        -log $(FLOW_LOGS)/$(3)_again.log flow/grt.tcl > $(FLOW_LOGS)/$(3)_again.out 2>&1 \
	        || { tail -n 30 $(FLOW_LOGS)/$(3)_again.out; exit 1; }; \
	fi
	@test -f $(FLOW_BUILD)/$(3).odb
endef

# Global route and two rounds of clock corrections, a round of clock-net
# slew splits, one of clock-gate moves and a second slew round for the nets
# that the rounds before left slow (run 16: 27 clock pins over 60 ps at SS
# after the gate round, 17 after a second slew round, which also moved the
# worst port register from 54.9 to 50.9 ps), a third slew round for the
# nets that the second one left slow (run 23: its second round took the
# slowest clock pin from 72.2 to 65.7 ps at SS and left three other nets
# over 60 ps), the repair under the flow's SDC,
# then hold repair under the shift, capture and bist constraints, then the
# flow's SDC again.
$(BACKEND_GRT): $(FLOW_BUILD)/stamps/grt
	$(call grt_round,clock,6_cts,7_grt_clock1,grt_port_skew_tree.txt,)
	$(call grt_round,clock,7_grt_clock1,7_grt_clock,grt_port_skew_round1.txt,7_grt_clock1,6_cts)
	$(call grt_round,slew,7_grt_clock,7_grt_slew,grt_port_skew_round2.txt,7_grt_clock)
	$(call grt_round,balance,7_grt_slew,7_grt_balance,grt_port_skew_slew.txt,7_grt_slew,,FLOW_GRT_CARRY=1)
	$(call grt_round,slew,7_grt_balance,7_grt_slew2,grt_port_skew_balanced.txt,7_grt_balance,7_grt_clock)
	$(call grt_round,slew,7_grt_slew2,7_grt_slew3,grt_port_skew_slew2.txt,7_grt_slew2,7_grt_balance)
	$(call grt_round,repair,7_grt_slew3,7_grt_func,grt_port_skew_slew3.txt,7_grt_slew3)
	$(call flow_openroad,grt_modes,7_grt_shift,$(BACKEND_ENV) FLOW_GRT_MODE=shift FLOW_GRT_INPUT=7_grt_func FLOW_GRT_OUTPUT=7_grt_shift)
	$(call flow_openroad,grt_modes,7_grt_capture,$(BACKEND_ENV) FLOW_GRT_MODE=capture FLOW_GRT_INPUT=7_grt_shift FLOW_GRT_OUTPUT=7_grt_capture)
	$(call flow_openroad,grt_modes,7_grt_bist,$(BACKEND_ENV) FLOW_GRT_MODE=bist FLOW_GRT_INPUT=7_grt_capture FLOW_GRT_OUTPUT=7_grt_bist)
	$(call flow_openroad,grt_modes,7_grt,$(BACKEND_ENV) FLOW_GRT_MODE=flow FLOW_GRT_INPUT=7_grt_bist FLOW_GRT_OUTPUT=7_grt)
	@cat $(FLOW_BUILD)/reports/grt_summary.txt

$(BACKEND_ROUTE): $(FLOW_BUILD)/stamps/route
	$(call flow_openroad,route,8_route,$(BACKEND_ENV))
	@cat $(FLOW_BUILD)/reports/route_summary.txt

$(BACKEND_FINAL): $(FLOW_BUILD)/stamps/final
	$(call flow_openroad,final,9_final,$(BACKEND_ENV) QT_QPA_PLATFORM=offscreen)
	@cat $(FLOW_BUILD)/reports/final_summary.txt

# Each pass swaps threshold flavors first and routes again only for the
# misses that remain. ECO_REROUTE = 0 stops a pass before that route.
ECO_REROUTE    ?= 1
BACKEND_ECO_ENV := $(BACKEND_ENV) FLOW_ECO_REROUTE=$(ECO_REROUTE)

$(BACKEND_ECO): $(FLOW_BUILD)/stamps/eco
	$(call flow_openroad,eco,10_eco_shift,$(BACKEND_ECO_ENV) FLOW_ECO_PASS=shift FLOW_ECO_INPUT=9_final FLOW_ECO_OUTPUT=10_eco_shift)
	@cat $(FLOW_BUILD)/reports/10_eco_shift_summary.txt
	$(call flow_openroad,eco,10_eco_bist,$(BACKEND_ECO_ENV) FLOW_ECO_PASS=bist FLOW_ECO_INPUT=10_eco_shift FLOW_ECO_OUTPUT=10_eco_bist)
	@cat $(FLOW_BUILD)/reports/10_eco_bist_summary.txt
	$(call flow_openroad,eco,10_eco,$(BACKEND_ECO_ENV) FLOW_ECO_PASS=flow FLOW_ECO_INPUT=10_eco_bist FLOW_ECO_OUTPUT=10_eco FLOW_ECO_EARLIER="10_eco_shift 10_eco_bist")
	@cat $(FLOW_BUILD)/reports/10_eco_summary.txt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The technology file is a run-time copy of the kit's, whose LEF paths count
# from the DEF's folder. Standard cells stay cell instances.
$(FLOW_BUILD)/klayout.lyt: $(BACKEND_KIT)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(BACKEND_LEFS) --reference-dir $(FLOW_BUILD)

define stream_gds
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1).gds"
	@GDS_ALLOW_EMPTY='$(BACKEND_EMPTY)' QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz \
	    -rd design_name=$(FLOW_TOP) -rd in_def=$(FLOW_BUILD)/$(1).def \
	    -rd in_files="$(BACKEND_GDS)" -rd seal_file="" -rd layer_map="" \
	    -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd out_file=$(FLOW_BUILD)/$(1).gds \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/$(1)_gds.log 2>&1 \
	    || { tail -n 30 $(FLOW_LOGS)/$(1)_gds.log; rm -f $(FLOW_BUILD)/$(1).gds; exit 1; }
endef

# An ECO whose passes changed nothing hands on the final stage's GDS.
# Flavor swaps keep every wire but change cell masters, so they are
# streamed again like any other change.
$(FLOW_BUILD)/10_eco.gds: $(FLOW_BUILD)/10_eco.odb $(FLOW_BUILD)/klayout.lyt
	@if [ -f $(FLOW_BUILD)/reports/10_eco_shift_unchanged ] && [ -f $(FLOW_BUILD)/reports/10_eco_bist_unchanged ] && \
	    [ -f $(FLOW_BUILD)/reports/10_eco_unchanged ]; then \
	    $(MAKE) --no-print-directory $(FLOW_BUILD)/9_final.gds && cp $(FLOW_BUILD)/9_final.gds $@ && \
	    echo "flow: 10_eco.gds is 9_final.gds, the ECO changed nothing"; \
	else \
	    $(MAKE) --no-print-directory $(FLOW_BUILD)/10_eco.stream; \
	fi

.PHONY: $(FLOW_BUILD)/10_eco.stream
$(FLOW_BUILD)/10_eco.stream:
	$(call stream_gds,10_eco)

$(FLOW_BUILD)/%.gds: $(FLOW_BUILD)/%.odb $(FLOW_BUILD)/klayout.lyt
	$(call stream_gds,$*)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
$(BACKEND_VIEWS): $(FLOW_BUILD)/stamps/views $(FLOW_BUILD)/$(BACKEND_HANDOFF).gds
	$(call flow_openroad,views,views_abstract,$(BACKEND_ENV) FLOW_VIEW=abstract FLOW_CHECKPOINT=$(FLOW_BUILD)/$(BACKEND_HANDOFF).odb)
	$(call flow_openroad,views,views_slow,$(BACKEND_ENV) FLOW_VIEW=slow FLOW_CHECKPOINT=$(FLOW_BUILD)/$(BACKEND_HANDOFF).odb)
	$(call flow_openroad,views,views_typical,$(BACKEND_ENV) FLOW_VIEW=typical FLOW_CHECKPOINT=$(FLOW_BUILD)/$(BACKEND_HANDOFF).odb)
	$(call flow_openroad,views,views_fast,$(BACKEND_ENV) FLOW_VIEW=fast FLOW_CHECKPOINT=$(FLOW_BUILD)/$(BACKEND_HANDOFF).odb)
	@cp $(FLOW_BUILD)/$(BACKEND_HANDOFF).gds $(FLOW_BUILD)/views/barrow_cp.gds
	@ls -l $(FLOW_BUILD)/views

# ----------------------------------------------------------------------------
# Stage checksums
# ----------------------------------------------------------------------------
# SHA-256 of every stage's database in build order, for comparing two builds
# of the same commit. A stage not built is listed as such.
BACKEND_SUMMED := 1_synth.v 2_floorplan.odb 3_pdn.odb 4_place.odb 4_place.def scan_chains.txt 5_scan.odb \
                  6_cts.odb 7_grt_clock1.odb 7_grt_clock.odb 7_grt_slew.odb 7_grt_balance.odb 7_grt_slew2.odb 7_grt_slew3.odb \
                  7_grt_func.odb 7_grt_shift.odb 7_grt_capture.odb 7_grt_bist.odb 7_grt.odb 8_route.odb 9_final.odb \
                  10_eco_shift.odb 10_eco_bist.odb 10_eco.odb

checksums:
	@cd $(FLOW_BUILD) && for file in $(BACKEND_SUMMED); do \
	    if [ -f $$file ]; then sha256sum $$file; else echo "not built         $$file"; fi; \
	done > checksums.txt
	@cat $(FLOW_BUILD)/checksums.txt

# The same list by content: each database written as DEF and as its guides
# (flow/stage_content.tcl), each of those summed. Files that are not
# databases are summed as they are.
content_checksums:
	@rm -f $(FLOW_BUILD)/content_checksums.txt
	@for file in $(BACKEND_SUMMED); do \
	    path=$(FLOW_BUILD)/$$file; \
	    if [ ! -f $$path ]; then echo "not built         $$file"; continue; fi; \
	    case $$file in \
	    *.odb) out=$(FLOW_BUILD)/content_$${file%.odb}; \
	        STAGE_DB=$$path STAGE_OUT=$$out $(OPENROAD) -no_init -no_splash -exit flow/stage_content.tcl \
	            > $$out.log 2>&1 || { tail -n 5 $$out.log >&2; exit 1; }; \
	        echo "$$(sha256sum < $$out.def | cut -c1-64)  $$file.def"; \
	        echo "$$(sha256sum < $$out.guides | cut -c1-64)  $$file.guides"; \
	        rm -f $$out.def $$out.guides $$out.log;; \
	    *) echo "$$(sha256sum < $$path | cut -c1-64)  $$file";; \
	    esac; \
	done > $(FLOW_BUILD)/content_checksums.tmp && mv $(FLOW_BUILD)/content_checksums.tmp $(FLOW_BUILD)/content_checksums.txt
	@cat $(FLOW_BUILD)/content_checksums.txt
