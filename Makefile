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

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------
cases:
	$(PYTHON) tests/cases/gen_cases.py

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

fourstate:
	bash scripts/fourstate.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
early: $(FLOW_PLACED)
	signoff run $(CONFIG) --early $(FLOW_PLACED) --out $(BUILD)/signoff/early

ci: mutants coverage gpl_checks early check_floorplan fourstate
	@echo "ci: 6 passed, 0 failed"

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
