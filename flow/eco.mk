# CROSSING RESET ECO
# The frozen top's RTL and bench with eco/crossing_reset.patch applied to a
# copy, the copy's own synthesis (the ECO sign-off's files.synth), and the
# change made by eco/crossing_reset.tcl on the frozen top's routed database,
# which the flow then fills, extracts and streams as its variant eco.
ECO_WORK = $(BUILD_DIR)/eco
ECO_SOURCE = $(ECO_WORK)/source
ECO_STAMPS = $(ECO_WORK)/stamps
ECO_PATCH = eco/crossing_reset.patch
ECO_SCRIPT = eco/crossing_reset.tcl
ECO_RESULTS = $(TOP_WORK)/results/asap7/trieste_eq/eco
ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco

# PATCHED COPY
# The copy's design description names the copy's files.
$(ECO_STAMPS)/source: top-stamp-always
	$(call top_stamp,$(sort $(wildcard rtl/*.sv tb/*)) designs/trieste_eq.json $(ECO_PATCH),source)

$(ECO_SOURCE)/trieste_eq.json: $(ECO_STAMPS)/source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -s -p1 -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' designs/trieste_eq.json $(ECO_SOURCE) $@

# SYNTHESIS OF THE COPY
# The frozen configuration's file list with the copy's RTL.
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(filter-out rtl/eq_tile%,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/trieste_eq.json)))
ECO_VERILOG_FILES = $(abspath $(subst $(ECO_SOURCE)/rtl/eq_clock_gate.sv,flow/asap7/eq_clock_gate.v,$(ECO_RTL)))

$(ECO_STAMPS)/synth: $(ECO_SOURCE)/trieste_eq.json top-stamp-always
	$(call top_stamp,$(ECO_RTL) $(TOP_SYNTH_FILES) $(TOP_TILE_VIEW_FILES),$(TOP_DONT_USE))

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_STAMPS)/synth
	$(ECO_ORFS) VERILOG_FILES="$(ECO_VERILOG_FILES)" clean_synth
	$(ECO_ORFS) VERILOG_FILES="$(ECO_VERILOG_FILES)" $(abspath $@)

# ROUTED DATABASE
# The ECO starts from the frozen top's detailed route, before fill.
ECO_LOGS = $(TOP_WORK)/logs/asap7/trieste_eq/eco
ECO_REPORTS = $(TOP_WORK)/reports/asap7/trieste_eq/eco

$(ECO_STAMPS)/route: $(TOP_RESULTS)/6_final.gds top-stamp-always
	$(call top_stamp,$(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_1_grt.sdc $(ECO_SCRIPT) $(TOP_SYNTH_FILES),route)

$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/route
	rm -rf $(ECO_RESULTS)/[2-6]_* $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(TOP_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=5_2_route \
	  ECO_START_ODB=$(abspath $(TOP_RESULTS)/5_2_route.odb) ECO_SYNC=u_crossing/u_compute_reset_sync ECO_LOADS=2
	$(ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

ECO_TIMING_LOG = $(ECO_LOGS)/6_timing.log

$(ECO_TIMING_LOG): $(ECO_RESULTS)/6_final.gds
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/trieste_eq/final_timing.tcl) RUN_LOG_NAME_STEM=6_timing

.PHONY: eco-source top-eco
eco-source: $(ECO_SOURCE)/trieste_eq.json

top-eco: $(ECO_TIMING_LOG) $(ECO_RESULTS)/1_2_yosys.v
