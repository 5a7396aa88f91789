# Trieste-EQ build, test and sign-off.

BUILD_DIR ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 4

export BUILD_DIR

.PHONY: all test ci model-test cases bench design early-tile early-top check-floorplan signoff views clean

all: views

include flow/tile.mk
include flow/top.mk
include flow/eco.mk
include flow/checks_own.mk
include flow/checks_sim.mk
include flow/checks_flat.mk
include flow/views.mk

# VERIFICATION

model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

design:
	$(SIGNOFF) run signoff/eq_tile.toml --only lock,design -j $(JOBS) --out $(BUILD_DIR)/signoff/eq_tile.design
	$(SIGNOFF) run signoff/trieste_eq.toml --only lock,design,bench -j $(JOBS) --out $(BUILD_DIR)/signoff/trieste_eq.bench

# CONTINUOUS INTEGRATION

test ci:
	bash scripts/ci.sh

# SIGN-OFF

# Both levels to GDS, the sign-off of each and the own checks. A step that
# fails does not stop the others.
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(BUILD_DIR)/eq_tile $(BUILD_DIR)/trieste_eq $(BUILD_DIR)/signoff
