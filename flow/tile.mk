BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow

TILE_WORK = $(BUILD_DIR)/eq_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/eq_tile/base
TILE_STAMPS = $(TILE_WORK)/stamps
TILE_VIEWS = $(TILE_WORK)/views

# Threads of every tile stage, pinned so that runs repeat.
TILE_THREADS ?= 8

# DFFHQx4 has no scan twin, so synthesis must not map to it. The platform
# overwrites DONT_USE_CELLS, which is why it is given on the command line.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ABC maps for delay and took SLVT for 40% of the cells, against a limit of
# 28%. Synthesis maps to LVT and RVT only, and the repair steps swap to SLVT
# where a path needs it.
TILE_SYNTH_DONT_USE = $(TILE_DONT_USE) *_ASAP7_75t_SL

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/eq_tile/config.mk) \
  WORK_HOME=$(abspath $(TILE_WORK)) \
  NUM_CORES=$(TILE_THREADS) \
  DONT_USE_CELLS="$(TILE_DONT_USE)"

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changes, so a
# stage is redone after a change of content and never for a date alone. A
# missing input stops make.
define tile_stamp
	@mkdir -p $(dir $@)
	@cat $(1) /dev/null | sha256sum > $@.new
	@echo '$(2)' | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

TILE_CONFIG_FILES = flow/eq_tile/config.mk constraints/eq_tile.sdc flow/common/sdc_helpers.tcl
TILE_PLACE_FILES = $(TILE_CONFIG_FILES) flow/common/scan.tcl flow/common/scan_swap.tcl \
  flow/common/scan_stitch.tcl flow/eq_tile/rc.tcl flow/eq_tile/rc_fitted.tcl flow/eq_tile/pdn.tcl flow/eq_tile/pins.tcl \
  flow/eq_tile/datapath_place.tcl flow/eq_tile/place_checks.tcl
TILE_FINISH_FILES = $(TILE_CONFIG_FILES) flow/eq_tile/rc.tcl flow/eq_tile/rc_fitted.tcl flow/eq_tile/post_cts.tcl \
  flow/common/scan.tcl flow/common/scan_restitch.tcl flow/common/clock_balance.tcl flow/common/eco.tcl \
  flow/eq_tile/eco_route.tcl
TILE_RTL_FILES = $(shell $(TILE_ORFS) -s print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')

.PHONY: tile-stamp-always
tile-stamp-always:

$(TILE_STAMPS)/synth: tile-stamp-always
	$(call tile_stamp,$(TILE_RTL_FILES) $(TILE_CONFIG_FILES),$(TILE_SYNTH_DONT_USE) $(TILE_RTL_FILES))

$(TILE_STAMPS)/place: $(TILE_RESULTS)/1_synth.odb tile-stamp-always
	$(call tile_stamp,$(TILE_RESULTS)/1_2_yosys.v $(TILE_PLACE_FILES),$(TILE_DONT_USE))

$(TILE_STAMPS)/finish: $(TILE_RESULTS)/3_place.odb tile-stamp-always
	$(call tile_stamp,$(TILE_RESULTS)/3_place.odb $(TILE_FINISH_FILES),$(TILE_DONT_USE))

$(TILE_STAMPS)/views: $(TILE_RESULTS)/6_final.gds tile-stamp-always
	$(call tile_stamp,$(TILE_RESULTS)/6_final.odb $(TILE_CONFIG_FILES) flow/eq_tile/views.tcl,views)

# STAGES
$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_SYNTH_DONT_USE)" synth

# Global placement, then detailed placement. The last step checks the
# constraints, the endpoints and the supply pins.
$(TILE_RESULTS)/3_place.odb: $(TILE_STAMPS)/place
	$(TILE_ORFS) do-floorplan do-place

$(TILE_RESULTS)/6_final.gds: $(TILE_STAMPS)/finish
	$(TILE_ORFS) do-cts do-route do-finish do-gds

# Each corner's view is written in a session of its own, because with both
# corners loaded the fast view gets the slow clock-to-output.
$(TILE_VIEWS)/eq_tile.lef: $(TILE_STAMPS)/views
	@mkdir -p $(TILE_VIEWS)
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/eq_tile/views.tcl) CORNERS=slow \
	  VIEWS_DIR=$(abspath $(TILE_VIEWS)) RUN_LOG_NAME_STEM=views_slow
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/eq_tile/views.tcl) CORNERS=fast \
	  VIEWS_DIR=$(abspath $(TILE_VIEWS)) RUN_LOG_NAME_STEM=views_fast
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/eq_tile/views.tcl) CORNERS=typical \
	  VIEWS_DIR=$(abspath $(TILE_VIEWS)) RUN_LOG_NAME_STEM=views_typical

$(TILE_VIEWS)/eq_tile_slow.lib $(TILE_VIEWS)/eq_tile_fast.lib: $(TILE_VIEWS)/eq_tile.lef

# TARGETS
.PHONY: tile-synth tile-place tile tile-views tile-views-placed tile-report tile-check tile-early
tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-place: $(TILE_RESULTS)/3_place.odb
tile: $(TILE_RESULTS)/6_final.gds
tile-views: $(TILE_VIEWS)/eq_tile.lef

# Timing by corner, the worst paths and the cell mix of a stage (default: placed)
TILE_REPORT_STAGE ?= 3_place
tile-report:
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/eq_tile/report.tcl) \
	  REPORT_STAGE=$(TILE_REPORT_STAGE) RUN_LOG_NAME_STEM=report_$(TILE_REPORT_STAGE)

tile-check: $(TILE_RESULTS)/3_place.odb
	CHECK_ODB=$(TILE_RESULTS)/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

tile-early: $(TILE_RESULTS)/3_place.odb
	signoff run signoff/eq_tile.toml --early $(TILE_RESULTS)/3_place.odb

# Views from the placed tile, with ideal clocks and no parasitics, so that CI
# can synthesize and check the top without routing the tile.
tile-views-placed: $(TILE_RESULTS)/3_place.odb
	@mkdir -p $(TILE_VIEWS)
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/eq_tile/views.tcl) CORNERS=slow VIEWS_STAGE=3_place \
	  VIEWS_DIR=$(abspath $(TILE_VIEWS)) RUN_LOG_NAME_STEM=views_placed_slow
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/eq_tile/views.tcl) CORNERS=fast VIEWS_STAGE=3_place \
	  VIEWS_DIR=$(abspath $(TILE_VIEWS)) RUN_LOG_NAME_STEM=views_placed_fast
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/eq_tile/views.tcl) CORNERS=typical VIEWS_STAGE=3_place \
	  VIEWS_DIR=$(abspath $(TILE_VIEWS)) RUN_LOG_NAME_STEM=views_placed_typical
