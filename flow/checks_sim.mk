BUILD_DIR ?= build
PYTHON ?= python3

TILE_RESULTS ?= $(BUILD_DIR)/eq_tile/results/asap7/eq_tile/base
TOP_FINAL_RESULTS ?= $(BUILD_DIR)/trieste_eq/results/asap7/trieste_eq/base
SIM_CHECKS = $(BUILD_DIR)/sim_checks

# Database stage of the level, and of the tile inside the top
SCAN_SIM_STAGE ?= 6_final
SCAN_SIM_TILE_STAGE ?= $(SCAN_SIM_STAGE)

.PHONY: scan-sim-tile scan-sim-top four-state enable-checks

# SCAN SHIFT
scan-sim-tile:
	$(PYTHON) scripts/scan_shift.py --level tile --odb $(TILE_RESULTS)/$(SCAN_SIM_STAGE).odb \
	  --out $(SIM_CHECKS)/scan_tile

scan-sim-top:
	$(PYTHON) scripts/scan_shift.py --level top --odb $(TOP_FINAL_RESULTS)/$(SCAN_SIM_STAGE).odb \
	  --tile-odb $(TILE_RESULTS)/$(SCAN_SIM_TILE_STAGE).odb --out $(SIM_CHECKS)/scan_top

# FOUR-STATE RTL
four-state:
	$(PYTHON) scripts/four_state.py --out $(SIM_CHECKS)/four_state

# MACRO ENABLE CHECKS
# On the RTL by default. A netlist and plusargs, such as the sign-off's mutant
# netlist with +signoff_mutant=N, run the same step on a changed design.
ENABLE_CHECKS_NETLIST ?=
ENABLE_CHECKS_ARGS ?=

enable-checks:
	sh tb/macro_checks.sh $(SIM_CHECKS)/enable_checks $(ENABLE_CHECKS_NETLIST) $(ENABLE_CHECKS_ARGS)
