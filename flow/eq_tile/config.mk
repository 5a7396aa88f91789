export PLATFORM = asap7
export DESIGN_NAME = eq_tile
export DESIGN_NICKNAME = eq_tile

TILE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TILE_FLOW := $(TILE_ROOT)/flow/eq_tile
COMMON_FLOW := $(TILE_ROOT)/flow/common

# SYNTHESIS

# The RTL list comes from the design description, or from the tile's own files
# while that has none. The behavioural clock gate is replaced by the kit's ICG.
TILE_JSON := $(TILE_ROOT)/designs/eq_tile.json
ifneq ($(wildcard $(TILE_JSON)),)
  TILE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_JSON))
else
  TILE_RTL := rtl/eq_pkg.sv rtl/eq_clock_gate.sv $(patsubst $(TILE_ROOT)/%,%,$(wildcard $(TILE_ROOT)/rtl/eq_tile*.sv))
endif
export VERILOG_FILES = $(addprefix $(TILE_ROOT)/,$(subst rtl/eq_clock_gate.sv,flow/asap7/eq_clock_gate.v,$(TILE_RTL)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TILE_ROOT)/constraints/eq_tile.sdc
export TILE_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(TILE_FLOW)/rc.tcl

# FLOORPLAN
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 0.75
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/datapath_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW)/pins.tcl
export PLACE_DENSITY = 0.66
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/place_checks.tcl

# SCAN
export SCAN_ENABLE_PORT = scan_en
export SCAN_EXEMPT_MODULES = eq_sync eq_reset_sync
export SCAN_CHAINS = clk scan_in[0] scan_out[0] clk scan_in[1] scan_out[1]

# CLOCK TREE AND REPAIR
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# ROUTE
# The last repair runs in the detailed route's own session (eco_route.tcl).
export POST_DETAIL_ROUTE_TCL = $(TILE_FLOW)/eco_route.tcl
