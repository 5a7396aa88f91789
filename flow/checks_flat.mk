BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
STA ?= sta
OPENROAD ?= openroad

FLAT_WORK ?= $(BUILD_DIR)/flat_timing

# NETLISTS AND PARASITICS
FLAT_TOP_RESULTS ?= $(BUILD_DIR)/trieste_eq/results/asap7/trieste_eq/base
FLAT_TILE_RESULTS ?= $(BUILD_DIR)/eq_tile/results/asap7/eq_tile/base
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_TILE_NETLIST ?= $(FLAT_TILE_RESULTS)/6_final.v
FLAT_TILE_SPEF ?= $(FLAT_TILE_RESULTS)/6_final.spef
FLAT_SDC ?= constraints/trieste_eq.sdc
FLAT_DESIGN ?= trieste_eq
FLAT_TILE_COUNT ?= 8
FLAT_UNANNOTATED_LIMIT ?= 10
NO_SPEF ?= 0

# LIBERTY
# The cell lists are the platform's for the VT mix of the tile's configuration,
# which the top shares. The SRAMs have one typical view for both corners.
FLAT_QUERY = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/eq_tile/config.mk)
FLAT_SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
FLAT_LIBS_SS = $(shell $(FLAT_QUERY) print-WC_NLDM_LIB_FILES | sed -n 's/^WC_NLDM_LIB_FILES: //p') $(FLAT_SRAM_LIBS)
FLAT_LIBS_FF = $(shell $(FLAT_QUERY) print-BC_NLDM_LIB_FILES | sed -n 's/^BC_NLDM_LIB_FILES: //p') $(FLAT_SRAM_LIBS)

# SESSIONS
# The four sessions run at once on one thread each, about 3 GB apiece.
FLAT_SESSIONS ?= SS.func SS.shift FF.func FF.shift
FLAT_TIMEOUT ?= 3600

FLAT_ENV = FLAT_DESIGN=$(FLAT_DESIGN) FLAT_SDC=$(FLAT_SDC) FLAT_TILE_COUNT=$(FLAT_TILE_COUNT) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
  FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) NO_SPEF=$(NO_SPEF) FLAT_THREADS=1

.PHONY: flat-timing flat-netlists

# A session that crashes, times out or prints no result line fails.
flat-timing:
	@libs_ss='$(FLAT_LIBS_SS)'; libs_ff='$(FLAT_LIBS_FF)'; \
	for session in $(FLAT_SESSIONS); do \
	  corner=$${session%.*}; \
	  if [ $$corner = FF ]; then libs=$$libs_ff; else libs=$$libs_ss; fi; \
	  rm -rf $(FLAT_WORK)/$$session; mkdir -p $(FLAT_WORK)/$$session; \
	  ( $(FLAT_ENV) FLAT_CORNER=$$corner FLAT_MODE=$${session#*.} FLAT_LIBERTY="$$libs" \
	    FLAT_OUT=$(FLAT_WORK)/$$session timeout $(FLAT_TIMEOUT) \
	    $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl \
	    > $(FLAT_WORK)/$$session/session.log 2>&1; \
	    echo $$? > $(FLAT_WORK)/$$session/status ) & \
	done; \
	wait; \
	failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  line=$$(grep -E '^FLAT [A-Z]+ [a-z]+ \S+ \S+ (pass|FAIL)$$' $(FLAT_WORK)/$$session/session.log | tail -n 1); \
	  status=$$(cat $(FLAT_WORK)/$$session/status); \
	  grep -h 'problem:\|estimate without' $(FLAT_WORK)/$$session/session.log; \
	  if [ -z "$$line" ]; then \
	    line="FLAT $${session%.*} $${session#*.} - - FAIL"; \
	    echo "FLAT $$session: no result line, exit status $$status (124 is the time-out)"; \
	  fi; \
	  echo "$$line"; \
	  case "$$line" in *" pass") [ "$$status" = 0 ] || failed=1 ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed

# Netlists written from each level's database, for a level whose flow has
# not written its own. With FLAT_ESTIMATE_SPEF=1 the placement estimate of
# the parasitics is written too, which serves to try the check before routing.
FLAT_TOP_ODB ?= $(FLAT_TOP_RESULTS)/6_final.odb
FLAT_TILE_ODB ?= $(FLAT_TILE_RESULTS)/6_final.odb
FLAT_NETLISTS = $(FLAT_WORK)/netlists
FLAT_ESTIMATE_SPEF ?= 0

flat-netlists:
	@mkdir -p $(FLAT_NETLISTS)
	FLOW_HOME=$(FLOW_HOME) FLAT_LIBERTY='$(FLAT_LIBS_SS)' FLAT_ODB=$(FLAT_TILE_ODB) \
	  FLAT_VERILOG=$(FLAT_NETLISTS)/eq_tile.v FLAT_RC=flow/eq_tile/rc.tcl \
	  FLAT_ESTIMATE_SPEF=$(if $(filter 1,$(FLAT_ESTIMATE_SPEF)),$(FLAT_NETLISTS)/eq_tile_estimate.spef) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/flat_netlist.tcl > $(FLAT_NETLISTS)/eq_tile.log 2>&1
	FLOW_HOME=$(FLOW_HOME) FLAT_LIBERTY='$(FLAT_LIBS_SS)' FLAT_ODB=$(FLAT_TOP_ODB) \
	  FLAT_VERILOG=$(FLAT_NETLISTS)/trieste_eq.v FLAT_RC=flow/trieste_eq/rc.tcl \
	  FLAT_ESTIMATE_SPEF=$(if $(filter 1,$(FLAT_ESTIMATE_SPEF)),$(FLAT_NETLISTS)/trieste_eq_estimate.spef) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/flat_netlist.tcl > $(FLAT_NETLISTS)/trieste_eq.log 2>&1
