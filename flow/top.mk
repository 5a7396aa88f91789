BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow

TOP_WORK = $(BUILD_DIR)/trieste_eq
TOP_RESULTS = $(TOP_WORK)/results/asap7/trieste_eq/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_PLAN_MK = $(TOP_WORK)/plan.mk

# Threads of every top stage, pinned so that runs repeat. Twelve of the
# fifteen cores: the top runs alone, since its detailed route takes 20 GB.
TOP_THREADS ?= 12

# TILE VIEWS
TOP_TILE_VIEWS ?= $(BUILD_DIR)/eq_tile/views
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/eq_tile.lef
TOP_TILE_LIB_SLOW ?= $(TOP_TILE_VIEWS)/eq_tile_slow.lib
TOP_TILE_LIB_FAST ?= $(TOP_TILE_VIEWS)/eq_tile_fast.lib
TOP_TILE_VIEW_FILES = $(TOP_TILE_LEF) $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST)
TOP_TILE_GDS ?= $(BUILD_DIR)/eq_tile/results/asap7/eq_tile/base/6_final.gds

# DFFHQx4 has no scan twin, so synthesis must not map to it. The platform
# overwrites DONT_USE_CELLS, which is why it is given on the command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/trieste_eq/config.mk \
  WORK_HOME=$(abspath $(TOP_WORK)) \
  TOP_PLAN_MK=$(abspath $(TOP_PLAN_MK)) \
  TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
  TOP_TILE_LIB_SLOW=$(abspath $(TOP_TILE_LIB_SLOW)) \
  TOP_TILE_LIB_FAST=$(abspath $(TOP_TILE_LIB_FAST)) \
  TOP_TILE_GDS=$(abspath $(TOP_TILE_GDS)) \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changes, so a
# stage is redone after a change of content and never for a date alone. A
# missing input stops make.
define top_stamp
	@mkdir -p $(dir $@)
	@cat $(1) /dev/null | sha256sum > $@.new
	@echo '$(2)' | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

TOP_SYNTH_FILES = flow/trieste_eq/config.mk constraints/trieste_eq.sdc flow/common/sdc_helpers.tcl
TOP_CLOCK_FILES = flow/trieste_eq/pre_cts.tcl flow/trieste_eq/post_cts.tcl flow/trieste_eq/pre_grt.tcl flow/trieste_eq/tile_clock.tcl flow/trieste_eq/tile_view.tcl flow/common/clock_balance.tcl \
  flow/common/scan_restitch.tcl flow/common/scan.tcl
TOP_LATER_FILES = $(TOP_CLOCK_FILES) flow/trieste_eq/eco_route.tcl flow/trieste_eq/final_timing.tcl flow/trieste_eq/report.tcl flow/trieste_eq/image.tcl
TOP_PLACE_FILES = $(TOP_SYNTH_FILES) $(filter-out $(TOP_LATER_FILES),$(wildcard flow/trieste_eq/*.tcl)) \
  $(filter-out flow/common/scan_restitch.tcl flow/common/clock_balance.tcl flow/common/eco.tcl flow/common/clock_trim.tcl,$(wildcard flow/common/*.tcl))
TOP_FINISH_FILES = $(TOP_SYNTH_FILES) $(TOP_CLOCK_FILES) flow/trieste_eq/rc.tcl flow/trieste_eq/rc_fitted.tcl flow/trieste_eq/eco_route.tcl \
  flow/common/eco.tcl flow/common/clock_trim.tcl
TOP_RTL_FILES = $(shell $(TOP_ORFS) -s print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')

.PHONY: top-stamp-always
top-stamp-always:

$(TOP_STAMPS)/plan: top-stamp-always
	$(call top_stamp,$(TOP_TILE_LEF) flow/trieste_eq/plan.tcl,plan)

$(TOP_STAMPS)/synth: top-stamp-always
	$(call top_stamp,$(TOP_RTL_FILES) $(TOP_SYNTH_FILES) $(TOP_TILE_VIEW_FILES),$(TOP_DONT_USE))

$(TOP_STAMPS)/place: $(TOP_RESULTS)/1_synth.odb $(TOP_PLAN_MK) top-stamp-always
	$(call top_stamp,$(TOP_RESULTS)/1_2_yosys.v $(TOP_PLAN_MK) $(TOP_PLACE_FILES) $(TOP_TILE_VIEW_FILES),$(TOP_DONT_USE))

$(TOP_STAMPS)/finish: $(TOP_RESULTS)/3_place.odb top-stamp-always
	$(call top_stamp,$(TOP_RESULTS)/3_place.odb $(TOP_FINISH_FILES) $(TOP_TILE_GDS),$(TOP_DONT_USE))

$(TOP_STAMPS)/timing: $(TOP_RESULTS)/6_final.gds top-stamp-always
	$(call top_stamp,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef flow/trieste_eq/final_timing.tcl,timing)

# PLAN
# Die, core and macro sites follow from the tile's LEF.
$(TOP_PLAN_MK): $(TOP_STAMPS)/plan
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	ADDITIONAL_LEFS="$(abspath $(TOP_TILE_LEF)) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef" \
	PLAN_MK=$(abspath $@) openroad -no_splash -exit flow/trieste_eq/plan.tcl

# STAGES
# Every flop outside the synchronizers becomes a scan flop right after
# synthesis, so the SDC is read only once the scan flops exist.
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	RESULTS_DIR=$(abspath $(TOP_RESULTS)) DESIGN_NAME=trieste_eq SCAN_ENABLE_PORT=scan_en \
	SCAN_EXEMPT_MODULES="eq_sync eq_reset_sync" \
	openroad -no_splash -exit flow/trieste_eq/scan_swap.tcl

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place
	$(TOP_ORFS) do-floorplan do-place

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/finish
	$(TOP_ORFS) do-cts do-route do-finish do-gds

# EXTRACTED TIMING
# The ECO runs in the detailed route's session (eco_route.tcl). This stage
# reads the routed top at both corners with the flow's SPEF and reports.
TOP_TIMING_LOG = $(TOP_WORK)/logs/asap7/trieste_eq/base/6_timing.log

$(TOP_TIMING_LOG): $(TOP_STAMPS)/timing
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/trieste_eq/final_timing.tcl) RUN_LOG_NAME_STEM=6_timing

.PHONY: top-synth top-place top top-report top-check top-check-floorplan top-synth-netlist top-placed-odb top-image
top-synth: $(TOP_RESULTS)/1_synth.odb

top-place: $(TOP_RESULTS)/3_place.odb

top: $(TOP_TIMING_LOG)

# Functional timing by corner, the worst paths and the cell mix of a stage
TOP_REPORT_STAGE ?= 3_place
top-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/trieste_eq/report.tcl) \
	  REPORT_STAGE=$(TOP_REPORT_STAGE) RUN_LOG_NAME_STEM=report_$(TOP_REPORT_STAGE)

top-check: $(TOP_RESULTS)/3_place.odb
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan_top.tcl

# The floorplan alone, as CI checks it. Its chains are stitched after global
# placement, so the check leaves them out.
top-check-floorplan: $(TOP_STAMPS)/place
	$(TOP_ORFS) do-floorplan
	CHECK_SCAN=0 CHECK_ODB=$(TOP_RESULTS)/2_floorplan.odb openroad -no_init -no_splash -exit scripts/check_floorplan_top.tcl

top-synth-netlist:
	@echo $(TOP_RESULTS)/1_2_yosys.v

top-placed-odb:
	@echo $(TOP_RESULTS)/3_place.odb

# Pictures for the run records: the floorplan with its pins, and the placed
# cells drawn at 0.2 um a pixel and scaled to 800 px. Without a display, set
# QT_QPA_PLATFORM=offscreen.
top-image:
	IMAGE_ODB=$(TOP_RESULTS)/2_floorplan.odb IMAGE_PNG=$(TOP_WORK)/top_floorplan.png \
	  openroad -no_init -no_splash -exit flow/trieste_eq/image.tcl
	IMAGE_ODB=$(TOP_RESULTS)/3_place.odb IMAGE_PNG=$(TOP_WORK)/top_place_full.png IMAGE_RESOLUTION=0.2 \
	  openroad -no_init -no_splash -exit flow/trieste_eq/image.tcl
	convert $(TOP_WORK)/top_place_full.png -resize 800x $(TOP_WORK)/top_place.png
