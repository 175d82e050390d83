# ============================================================================
# Makefile  Barrow-CP build, checks and sign-off
# ============================================================================

SHELL       := /bin/bash
TOP         := barrow_cp
CONFIG      := signoff/$(TOP).toml
BUILD       := build
PYTHON      ?= python3

.PHONY: all ci bench mutants early cases fourstate runs_picture clean

all: place

# ----------------------------------------------------------------------------
# Flow stages and protocol models
# ----------------------------------------------------------------------------
include flow/flow.mk
include flow/scan.mk
include flow/backend.mk
include model/model.mk
-include flow/checks.mk
-include flow/sims.mk
-include flow/signoff.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------
cases:
	$(PYTHON) tests/cases/gen_cases.py

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(MUTANT_CORES) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

fourstate:
	bash scripts/fourstate.sh

# ----------------------------------------------------------------------------
# Lane clock-gate hold proof
# ----------------------------------------------------------------------------
LANE_HOLD_BUILD ?= $(BUILD)/lane_hold

.PHONY: lane_hold_proof lane_hold_cases

lane_hold_proof:
	bash tests/formal/lane_hold.sh $(LANE_HOLD_BUILD)

lane_hold_cases:
	bash tests/formal/lane_hold.sh --cases $(LANE_HOLD_BUILD)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The checks run side by side on a 15-core runner. Until placement ends, the
# flow takes CI_FLOW_THREADS, the bench and mutants MUTANT_CORES and coverage
# COVERAGE_CORES. The placed database is then read at once by the six timing
# sessions, gpl_checks, the early run and check_floorplan. Every signoff run
# has its own folder.
CI_JOBS         ?= 10
CI_FLOW_THREADS ?= 8
CI_MODE_THREADS ?= 1
MUTANT_CORES    ?= 4
EARLY_CORES     ?= 6
CI_TIMING       := $(FLOW_MODES:%=ci_timing_%)

.PHONY: ci_checks ci_gpl_checks $(CI_TIMING)

early: $(FLOW_PLACED)
	signoff run $(CONFIG) -j $(EARLY_CORES) --early $(FLOW_PLACED) --out $(BUILD)/signoff/early

# A failed check lets the others finish, and each target's output is
# printed in one piece when it ends.
ci:
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --keep-going --output-sync=target \
	    FLOW_THREADS=$(CI_FLOW_THREADS) ci_checks
	@echo "ci: every check passed"

ci_checks: mutants coverage $(CI_TIMING) ci_gpl_checks early check_floorplan fourstate \
           lane_hold_proof lane_hold_cases idle_power_cut_cases idle_gates_cases

# Each mode of flow_timing, and gpl_checks without it, in a make of its own.
# These makes take the placed database as built (-o), so that they never
# rewrite the stage stamps at the same time.
$(CI_TIMING): ci_timing_%: $(FLOW_PLACED)
	@$(MAKE) --no-print-directory -o $(FLOW_PLACED) FLOW_MODES=$* FLOW_THREADS=$(CI_MODE_THREADS) flow_timing

ci_gpl_checks: $(FLOW_PLACED)
	@$(MAKE) --no-print-directory -o $(FLOW_PLACED) -o flow_timing gpl_checks

# ----------------------------------------------------------------------------
# Run record
# ----------------------------------------------------------------------------
# The committed pictures are 32-colour copies (ImageMagick) of the placement
# image and of the final stage's routed image, 800 pixels wide.
runs_picture: layout_image $(FLOW_BUILD)/9_final.odb
	convert $(FLOW_BUILD)/reports/4_place.png -colors 32 -strip PNG8:runs/placed.png
	convert $(FLOW_BUILD)/reports/9_final.png -resize 800x -colors 32 -strip PNG8:runs/routed.png

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
