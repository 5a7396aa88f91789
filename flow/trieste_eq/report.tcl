# Timing of a stage in the functional mode, with the scan controls held, at
# both corners with placement parasitics. REPORT_STAGE names the database.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set ::SIGNOFF_MODE func
set ::clock_tree_built [expr { [string match 4_* $::env(REPORT_STAGE)] || [string match 5_* $::env(REPORT_STAGE)] }]
read_sdc $::env(TOP_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# SUMMARY
report_wns -max
report_tns -max
report_worst_slack -min
report_tns -min

# WORST PATHS
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay max -scenes slow -to [get_pins -of_objects [get_cells g_tile*]] \
  -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# CELLS
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master] } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL $master] } {
    incr slvt
  }
}
puts [format "standard cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr { 100.0 * $slvt / $cells }]]
report_design_area
