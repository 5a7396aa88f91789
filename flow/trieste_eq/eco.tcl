source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

# TIMING WITH EXTRACTED PARASITICS
# The flow's constraints, with the scan controls free and the reset's hold
# check of shift, so that one pass covers both sign-off modes. The flow's
# final report reads its SPEF once, which left the fast corner's hold a few
# ps off, so each corner reads it here.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
foreach corner { slow fast } {
  read_spef -corner $corner $::env(ECO_INPUT_SPEF)
}

proc eco_report { label } {
  utl::info FLW 960 [format "%s: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance violations." $label \
    [expr { 1e12 * [sta::worst_slack_cmd max] }] [expr { 1e12 * [sta::worst_slack_cmd min] }] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_report "Before the ECO"
report_checks -path_delay min -group_path_count 5 -format end

# CELLS BEFORE THE ECO
# Every cell that is new, resized or moved afterwards has its nets rerouted.
proc eco_state { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_state $inst]
}

# REPAIR
# Extracted parasitics leave less to allow for than the flow's estimates, so
# the margins are smaller than the flow's 20% of slew and 15 ps of hold. The
# hold margin covers the 8 ps by which sign-off read a scan input into a
# tile worse than this session did.
# The repair runs only when the routed database misses a limit: with the
# margins alone as a reason, the ECO would reroute a clean database, and its
# detailed route takes as long as the first one.
set misses [expr { [sta::worst_slack_cmd min] < 0 || [sta::worst_slack_cmd max] < 0
                   || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0 }]
if { $misses } {
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 5 -verbose
  repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 5 -verbose
} else {
  utl::info FLW 967 "ECO: the routed database meets every limit, nothing to repair."
}

# LEGALIZATION
# The cells that are still as they were are locked, so only new and resized
# cells move.
if { $misses } {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] eq [eco_state $inst]
         && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# TOUCHED NETS
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [eco_state $inst] } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for { name net } $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 961 "ECO: $changed new or changed cells, [dict size $touched] nets to reroute."

# ROUTING
# Without a change the routed database stands as it is.
if { $misses } {
  global_route -end_incremental
  if { $changed > 0 } {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_INPUT_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc

