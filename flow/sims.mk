# ============================================================================
# sims.mk  Simulations and idle power on the final netlist
# ============================================================================
# Included from the repository root after flow/scan.mk. Targets:
#   shift_sim_final    shift through every chain of SIMS_NETLIST
#   fourstate_final    four-state reset check of SIMS_NETLIST
#   idle_power         idle share of standard-cell power, flops behind gates
#   test_power         power and static IR drop in shift, capture and BIST
#   sims_cases         each check on its bad input, every one must fail
#   idle_power_cut_cases  the activity dump's cut on small dumps (in CI)
#   idle_gates_cases   clock gates closed in the idle window, RTL and mutants (in CI)

SIMS_NETLIST  ?= $(FLOW_BUILD)/10_eco.v
SIMS_SPEF     ?= $(FLOW_BUILD)/10_eco.spef
SIMS_ODB      ?= $(FLOW_BUILD)/10_eco.odb
SIMS_CHAINS   ?= $(FLOW_CHAINS)
SIMS_THREADS  ?= 3
SIMS_BUILD    := build/sims

# The specification's limits
IDLE_SHARE_MAX_PCT := 15
GATED_MIN_PCT      := 90
IR_DROP_MAX_PCT    := 3
MACRO_MW           := 3

# Share of pins that take their activity from the dump. The dumps of the
# test power runs give every pin, and a dump of the top-level nets alone
# gives only the ports (0.3%). Below 95%, more than one pin in twenty would
# carry an activity that OpenSTA guessed by propagation.
ANNOTATED_MIN_PCT  := 95

# Extra options of scripts/idle_power.sh, for example --window-cycles 1000
IDLE_POWER_OPTIONS ?=

SIMS_ENV := PYTHON=$(PYTHON) FLOW_BUILD=$(FLOW_BUILD) SIMS_THREADS=$(SIMS_THREADS) \
            IDLE_SHARE_MAX_PCT=$(IDLE_SHARE_MAX_PCT) GATED_MIN_PCT=$(GATED_MIN_PCT) \
            IR_DROP_MAX_PCT=$(IR_DROP_MAX_PCT) MACRO_MW=$(MACRO_MW) ANNOTATED_MIN_PCT=$(ANNOTATED_MIN_PCT)

.PHONY: shift_sim_final fourstate_final idle_power test_power sims_cases idle_power_cut_cases idle_gates_cases

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
shift_sim_final: $(SIMS_NETLIST) $(SIMS_CHAINS)
	$(SIMS_ENV) SHIFT_BUILD=$(SIMS_BUILD)/shift SHIFT_THREADS=1 \
	    bash scripts/shift_sim.sh $(SIMS_NETLIST) $(SIMS_CHAINS)

fourstate_final: $(SIMS_NETLIST)
	$(SIMS_ENV) FOURSTATE_BUILD=$(SIMS_BUILD)/fourstate bash scripts/fourstate.sh --netlist $(SIMS_NETLIST)

idle_power: $(SIMS_NETLIST) $(SIMS_SPEF)
	$(SIMS_ENV) bash scripts/idle_power.sh --spef "$(SIMS_SPEF)" --out $(SIMS_BUILD)/idle_power \
	    $(IDLE_POWER_OPTIONS) $(SIMS_NETLIST)

# The database and chain file are read, not made, so that a finished build
# is measured as it stands.
test_power: $(SIMS_NETLIST) $(SIMS_SPEF)
	$(SIMS_ENV) bash scripts/test_power.sh --spef "$(SIMS_SPEF)" --odb "$(SIMS_ODB)" --chains "$(SIMS_CHAINS)" \
	    --out $(SIMS_BUILD)/test_power $(SIMS_NETLIST)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# A broken chain, a chain file without one flop, a flop without its reset,
# the RTL without a core reset, no SPEF, an idle run as busy as the
# workload, bypassed clock gates, a SPEF of another netlist, and test power
# from an empty dump and from a dump of another design.
sims_cases: $(SIMS_NETLIST) $(SIMS_CHAINS)
	$(SIMS_ENV) SIMS_ODB=$(SIMS_ODB) bash tests/cases/sims_cases.sh $(SIMS_NETLIST) $(SIMS_CHAINS) "$(SIMS_SPEF)" \
	    $(SIMS_BUILD)

# The activity dump's cut on small dumps of its own: codes that start with
# '#' renamed, an undefined code and a missing time scale refused.
idle_power_cut_cases:
	bash tests/cases/idle_power_cut_cases.sh $(PYTHON)

# Every clock gate, the lane gates among them, closed in the idle window of
# the RTL. The surviving busy mutant of lane 2 and a copy with the gates of
# lane 0 and the register port held open must fail.
idle_gates_cases:
	SIMS_THREADS=$(SIMS_THREADS) PYTHON=$(PYTHON) bash tests/cases/idle_gates_cases.sh $(SIMS_BUILD)/idle_gates
