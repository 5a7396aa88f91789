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

signoff: tile top
	$(SIGNOFF) run signoff/eq_tile.toml -j $(JOBS)
	$(SIGNOFF) run signoff/trieste_eq.toml -j $(JOBS)

clean:
	rm -rf $(BUILD_DIR)/eq_tile $(BUILD_DIR)/trieste_eq $(BUILD_DIR)/signoff
