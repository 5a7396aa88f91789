BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
STA ?= sta

VIEWS_ROOT = $(BUILD_DIR)/views
VIEWS_TILE = $(VIEWS_ROOT)/eq_tile
VIEWS_TOP = $(VIEWS_ROOT)/trieste_eq
VIEWS_WORK = $(BUILD_DIR)/views_work
VIEWS_STAMPS = $(VIEWS_WORK)/stamps

# Threads of a view session. Sessions only read the routed databases.
VIEWS_THREADS ?= 2

VIEWS_TILE_FILES = $(addprefix $(VIEWS_TILE)/eq_tile,.gds .v .spef .lef _slow.lib _typical.lib _fast.lib \
  _func.sdc _shift.sdc)
VIEWS_TOP_FILES = $(addprefix $(VIEWS_TOP)/trieste_eq,.gds .v .spef .lef _slow.lib _typical.lib _fast.lib \
  _slow_min.lib _typical_min.lib _fast_min.lib _func.sdc _shift.sdc)

.PHONY: views-tile views-top check-top-liberty
views: views-tile views-top
views-tile: $(VIEWS_TILE_FILES)
views-top: $(VIEWS_TOP_FILES)

# CONTENT STAMPS
# Each level's stamp follows the routed results through the flow's own
# targets and stamps, which leave an up-to-date layout alone.
$(VIEWS_STAMPS)/eq_tile: $(TILE_RESULTS)/6_final.gds tile-stamp-always
	$(call tile_stamp,$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_CONFIG_FILES) \
	  flow/eq_tile/views.tcl flow/trieste_eq/views.tcl,views)

# The top's placement stamp takes in every script of flow/trieste_eq that is
# not named a later stage's, so the views script is named one. Otherwise its
# arrival alone would place and route the top again.
TOP_LATER_FILES += flow/trieste_eq/views.tcl

# The top's views are those of the ECO's database.
VIEWS_TOP_RESULTS = $(ECO_RESULTS)

VIEWS_TOP_TILE_LIBS = $(TOP_TILE_LIB_SLOW) $(TOP_TILE_VIEWS)/eq_tile_typical.lib $(TOP_TILE_LIB_FAST)

$(VIEWS_STAMPS)/trieste_eq: $(VIEWS_TOP_RESULTS)/6_final.gds top-stamp-always
	$(call top_stamp,$(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_TOP_RESULTS)/6_final.spef $(TOP_SYNTH_FILES) \
	  $(VIEWS_TOP_TILE_LIBS) flow/trieste_eq/views.tcl flow/trieste_eq/plan.tcl,views)

# SESSIONS
# A session writes into a folder of its own under the work folder, and its
# files are moved in only once it has ended cleanly, so that a failed
# session leaves no view behind that make would take as up to date.
# Arguments: the level's flow command, script, corners, folder, files and
# further settings.
define view_session
	@rm -rf $(VIEWS_WORK)/$(4) && mkdir -p $(VIEWS_WORK)/$(4) $(@D)
	$(1) NUM_CORES=$(VIEWS_THREADS) LOG_DIR=$(abspath $(VIEWS_WORK)/$(4)) run RUN_LOG_NAME_STEM=views \
	  RUN_SCRIPT=$(abspath $(2)) CORNERS="$(3)" VIEWS_DIR=$(abspath $(VIEWS_WORK)/$(4)) $(6)
	mv $(addprefix $(VIEWS_WORK)/$(4)/,$(5)) $(@D)/
endef

# TILE
$(addprefix $(VIEWS_TILE)/eq_tile.,gds v spef): $(VIEWS_TILE)/eq_tile.%: $(TILE_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(TILE_RESULTS)/6_final.$* $@

$(VIEWS_TILE)/eq_tile_slow.lib $(VIEWS_TILE)/eq_tile.lef &: $(VIEWS_STAMPS)/eq_tile
	$(call view_session,$(TILE_ORFS),flow/eq_tile/views.tcl,slow,eq_tile/slow,eq_tile_slow.lib eq_tile.lef)

$(VIEWS_TILE)/eq_tile_typical.lib $(VIEWS_TILE)/eq_tile_fast.lib: $(VIEWS_TILE)/eq_tile_%.lib: $(VIEWS_STAMPS)/eq_tile
	$(call view_session,$(TILE_ORFS),flow/eq_tile/views.tcl,$*,eq_tile/$*,eq_tile_$*.lib)

# The tile's mode constraints are written by the top's script, whose mode
# step reads only the flow's variables of the level it runs for.
$(VIEWS_TILE)/eq_tile_func.sdc $(VIEWS_TILE)/eq_tile_shift.sdc: $(VIEWS_TILE)/eq_tile_%.sdc: $(VIEWS_STAMPS)/eq_tile
	$(call view_session,$(TILE_ORFS),flow/trieste_eq/views.tcl,slow fast,eq_tile/$*,eq_tile_$*.sdc,VIEWS_MODE=$*)

# TOP
# The top's configuration has no typical corner, so its Liberty list is
# given here, with the tile's typical view beside the other two.
VIEWS_TOP_RUN = $(ECO_ORFS) \
  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(abspath $(TOP_TILE_VIEWS)/eq_tile_typical.lib) $$(TOP_SRAM_LIBS)'

$(addprefix $(VIEWS_TOP)/trieste_eq.,gds v spef): $(VIEWS_TOP)/trieste_eq.%: $(VIEWS_TOP_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(VIEWS_TOP_RESULTS)/6_final.$* $@

# Each corner's Liberty is a pair: the file for max analysis and the _min
# file for min analysis.
$(VIEWS_TOP)/trieste_eq_slow.lib $(VIEWS_TOP)/trieste_eq_slow_min.lib $(VIEWS_TOP)/trieste_eq.lef &: \
  $(VIEWS_STAMPS)/trieste_eq
	$(call view_session,$(VIEWS_TOP_RUN),flow/trieste_eq/views.tcl,slow,trieste_eq/slow,trieste_eq_slow.lib trieste_eq_slow_min.lib trieste_eq.lef)

$(VIEWS_TOP)/trieste_eq_typical.lib $(VIEWS_TOP)/trieste_eq_typical_min.lib &: $(VIEWS_STAMPS)/trieste_eq
	$(call view_session,$(VIEWS_TOP_RUN),flow/trieste_eq/views.tcl,typical,trieste_eq/typical,trieste_eq_typical.lib trieste_eq_typical_min.lib)

$(VIEWS_TOP)/trieste_eq_fast.lib $(VIEWS_TOP)/trieste_eq_fast_min.lib &: $(VIEWS_STAMPS)/trieste_eq
	$(call view_session,$(VIEWS_TOP_RUN),flow/trieste_eq/views.tcl,fast,trieste_eq/fast,trieste_eq_fast.lib trieste_eq_fast_min.lib)

$(VIEWS_TOP)/trieste_eq_func.sdc $(VIEWS_TOP)/trieste_eq_shift.sdc: $(VIEWS_TOP)/trieste_eq_%.sdc: $(VIEWS_STAMPS)/trieste_eq
	$(call view_session,$(VIEWS_TOP_RUN),flow/trieste_eq/views.tcl,slow fast,trieste_eq/$*,trieste_eq_$*.sdc,VIEWS_MODE=$*)

# LIBERTY CHECK
# The routed top is timed flat at the slow and fast corners, two sessions at
# once on one thread each, and then each corner's Liberty in a wrapper. A
# session that crashes or prints no result line fails.
CHECK_TOP_WORK ?= $(VIEWS_WORK)/check_top_liberty
CHECK_TOP_LIBERTY_SLOW ?= $(VIEWS_TOP)/trieste_eq_slow.lib
CHECK_TOP_LIBERTY_FAST ?= $(VIEWS_TOP)/trieste_eq_fast.lib
CHECK_TOP_LIBERTY_SLOW_MIN ?= $(VIEWS_TOP)/trieste_eq_slow_min.lib
CHECK_TOP_LIBERTY_FAST_MIN ?= $(VIEWS_TOP)/trieste_eq_fast_min.lib
CHECK_TOP_TIMEOUT ?= 1800

views_libs = $$($(TOP_ORFS) -s print-$(1) | sed -n 's/^$(1): //p')

check-top-liberty: $(CHECK_TOP_LIBERTY_SLOW) $(CHECK_TOP_LIBERTY_FAST) $(CHECK_TOP_LIBERTY_SLOW_MIN) \
  $(CHECK_TOP_LIBERTY_FAST_MIN)
	@rm -rf $(CHECK_TOP_WORK); mkdir -p $(CHECK_TOP_WORK)/slow $(CHECK_TOP_WORK)/fast
	@libs_slow="$(call views_libs,SLOW_LIB_FILES)"; libs_fast="$(call views_libs,FAST_LIB_FILES)"; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs=$$libs_slow; else libs=$$libs_fast; fi; \
	  ( CHECK_STEP=flat CHECK_CORNER=$$corner CHECK_OUT=$(CHECK_TOP_WORK)/$$corner CHECK_LIBERTY="$$libs" \
	    CHECK_NETLIST=$(VIEWS_TOP_RESULTS)/6_final.v CHECK_SPEF=$(VIEWS_TOP_RESULTS)/6_final.spef \
	    timeout $(CHECK_TOP_TIMEOUT) $(STA) -no_init -no_splash -exit scripts/check_top_liberty.tcl \
	    > $(CHECK_TOP_WORK)/$$corner/flat.log 2>&1; echo $$? > $(CHECK_TOP_WORK)/$$corner/flat.status ) & \
	done; \
	wait; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then liberty=$(CHECK_TOP_LIBERTY_SLOW); minimum=$(CHECK_TOP_LIBERTY_SLOW_MIN); \
	  else liberty=$(CHECK_TOP_LIBERTY_FAST); minimum=$(CHECK_TOP_LIBERTY_FAST_MIN); fi; \
	  CHECK_STEP=model CHECK_CORNER=$$corner CHECK_OUT=$(CHECK_TOP_WORK)/$$corner CHECK_TOP_LIBERTY=$$liberty \
	    CHECK_TOP_LIBERTY_MIN=$$minimum \
	    timeout $(CHECK_TOP_TIMEOUT) $(STA) -no_init -no_splash -exit scripts/check_top_liberty.tcl \
	    > $(CHECK_TOP_WORK)/$$corner/model.log 2>&1; \
	  echo $$? > $(CHECK_TOP_WORK)/$$corner/model.status; \
	done; \
	failed=0; \
	for corner in slow fast; do \
	  grep -h '^CHECK ' $(CHECK_TOP_WORK)/$$corner/flat.log $(CHECK_TOP_WORK)/$$corner/model.log; \
	  for step in flat model; do \
	    line=$$(grep -E "^CHECK_TOP_LIBERTY $$step $$corner .*, (pass|FAIL)$$" \
	      $(CHECK_TOP_WORK)/$$corner/$$step.log | tail -n 1); \
	    if [ -z "$$line" ]; then line="CHECK_TOP_LIBERTY $$step $$corner no result line, FAIL"; fi; \
	    echo "$$line"; \
	    case "$$line" in *" pass") ;; *) failed=1 ;; esac; \
	    [ "$$(cat $(CHECK_TOP_WORK)/$$corner/$$step.status 2>/dev/null)" = 0 ] || failed=1; \
	  done; \
	done; \
	if [ $$failed = 0 ]; then echo "check-top-liberty: pass"; else echo "check-top-liberty: FAIL"; fi; \
	exit $$failed
