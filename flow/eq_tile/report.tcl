source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

if {[string match 5_* $::env(REPORT_STAGE)] || [string match 6_* $::env(REPORT_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# TIMING BY CORNER
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts "corner $corner: setup wns [format %.1f [sta::worst_slack_scene $scene max]] ps,\
    tns [format %.1f [sta::total_negative_slack_scene_cmd $scene max]] ps,\
    hold wns [format %.1f [sta::worst_slack_scene $scene min]] ps"
}

# WORST PATHS
# Port paths first, then those between the tile's own registers. Each search
# frees the paths of the one before, so they are printed at once.
proc print_paths {delay args} {
  foreach path [find_timing_paths -path_delay $delay {*}$args] {
    puts [format "path %8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
print_paths max -from [all_inputs -no_clocks] -group_path_count 3
print_paths max -to [all_outputs] -group_path_count 3
print_paths max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 8
print_paths min -group_path_count 3

# CELLS
set cells 0
set flops 0
set scan 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set name [$master getName]
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[regexp {^SDF} $name]} {
    incr scan
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts "cells $cells, flops $flops, scan flops $scan, SLVT $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"
puts "cell area [format %.1f [expr {$area / $dbu / $dbu}]] um2, core [format %.1f $core_area] um2,\
  [format %.1f [expr {[$core dx] / double($dbu)}]] x [format %.1f [expr {[$core dy] / double($dbu)}]] um"
