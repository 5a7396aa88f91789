export PLATFORM = asap7
export DESIGN_NAME = trieste_eq
export DESIGN_NICKNAME = trieste_eq

TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/trieste_eq
COMMON_FLOW := $(TOP_ROOT)/flow/common

# TILE AND SRAM VIEWS
# flow/top.mk passes the tile's views and the generated plan.
TOP_TILE_LEF ?= $(TOP_ROOT)/build/eq_tile/views/eq_tile.lef
TOP_TILE_LIB_SLOW ?= $(TOP_ROOT)/build/eq_tile/views/eq_tile_slow.lib
TOP_TILE_LIB_FAST ?= $(TOP_ROOT)/build/eq_tile/views/eq_tile_fast.lib
TOP_TILE_GDS ?= $(TOP_ROOT)/build/eq_tile/results/asap7/eq_tile/base/6_final.gds
TOP_SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
TOP_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

export ADDITIONAL_LEFS = $(TOP_TILE_LEF) $(TOP_SRAM_LEFS)
export ADDITIONAL_LIBS = $(TOP_TILE_LIB_SLOW) $(TOP_SRAM_LIBS)

# SYNTHESIS
# The RTL list is the design description's, with the kit's ICG in place of
# the behavioural clock gate. The tile's own files are left out: slang hands
# a black-boxed module's local parameters to its instances, which the
# Liberty cell then lacks. The tile and the SRAMs are read from ADDITIONAL_LIBS.
TOP_JSON := $(TOP_ROOT)/designs/trieste_eq.json
ifneq ($(wildcard $(TOP_JSON)),)
  TOP_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON))
else
  TOP_RTL := rtl/eq_pkg.sv $(filter-out rtl/eq_pkg.sv,$(patsubst $(TOP_ROOT)/%,%,$(sort $(wildcard $(TOP_ROOT)/rtl/*.sv))))
endif
export VERILOG_FILES = $(addprefix $(TOP_ROOT)/,$(subst rtl/eq_clock_gate.sv,flow/asap7/eq_clock_gate.v,$(filter-out rtl/eq_tile%,$(TOP_RTL))))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TOP_ROOT)/constraints/trieste_eq.sdc
export TOP_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_TILE_LIB_SLOW) $(TOP_SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_TILE_LIB_FAST) $(TOP_SRAM_LIBS)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/rc.tcl

# FLOORPLAN
# DIE_AREA and CORE_AREA come from plan.tcl, which reads the tile's LEF.
-include $(TOP_PLAN_MK)
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/bumps.tcl
export TOP_BUMPS_FILE = $(WORK_HOME)/power_sources.toml
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60

# Repair aims 20% under the slew limit. Routed wires came out longer than
# the placement estimate, and 18 pins ended up to 17% over it.
export SLEW_MARGIN = 20

# The detailed placement optimizer left cells off the site grid in one row
# of the south strip (DPL-0314, DPL-0033). Legalization alone is clean.
export ENABLE_DPO = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export TOP_CLOCK_CHAINS = 4

# CLOCK TREE AND REPAIR
# Buffers every 50 um and clusters of 20 within 50 um. The stock tree left
# single leaf nets over 200 ps long across the south strip. The tree builder
# balances no latency here, because it delayed the registers by over 1 ns to
# meet the tiles' branch. post_cts.tcl lines the branches up.
export CTS_ARGS = -sink_clustering_enable -balance_levels -repair_clock_nets -no_insertion_delay \
  -distance_between_buffers 50 -sink_clustering_size 20 -sink_clustering_max_diameter 50
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# ROUTE
# The clock is balanced again on a first global route (pre_grt.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_grt.tcl
# The last repair runs in the detailed route's own session (eco_route.tcl).
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/eco_route.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/rc.tcl
export ADDITIONAL_GDS = $(TOP_TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
