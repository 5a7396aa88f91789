# CLOCK WINDOWS OF THE TOP
# For one corner (CW_CORNER, read in a session of its own), each clk sink's
# window from its early to its late arrival, as the own checks' spread counts
# it: a register, memory or tile clock pin, a tile's pin with its model's
# internal latency added (flow/common/clock_trim.tcl, eco_trim_sinks). Prints
# one WINDOW line for each clock driver (its sinks, earliest early, latest
# late, widest window and the middle of its sinks) and a SUMMARY line with
# the widest window, the range of the drivers' middles and the spread.
# Inputs: CW_CORNER, CW_LIBS (the corner's Liberty files, the tile's view
# among them), CW_TILE_LIB (the tile's view), CW_RESULTS (6_final.odb,
# 6_final.spef and 6_final.sdc of the top).
foreach name {CW_CORNER CW_LIBS CW_TILE_LIB CW_RESULTS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "clock_windows: $name is not set"
    exit 2
  }
}
set corner $::env(CW_CORNER)
define_corners $corner
foreach file $::env(CW_LIBS) {
  read_liberty -corner $corner $file
}
read_db $::env(CW_RESULTS)/6_final.odb
read_spef $::env(CW_RESULTS)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(CW_RESULTS)/6_final.sdc
set_propagated_clock [all_clocks]
# The sign-off command's measure of clock arrival, which the project's
# constraints source too (flow/common/sdc_helpers.tcl).
source /opt/signoff/sdc.tcl
source [file dirname [info script]]/../flow/common/clock_trim.tcl
set ::env(CORNERS) $corner
set ::env(TOP_TILE_LIB_[string toupper $corner]) $::env(CW_TILE_LIB)
set sinks [eco_trim_sinks clk [eco_trim_internal]]
if { [dict size $sinks] == 0 } {
  puts "clock_windows: no clk sinks"
  exit 1
}
set drivers [dict create]
dict for { pin corners } $sinks {
  if { ![dict exists $corners $corner min] || ![dict exists $corners $corner max] } {
    puts "clock_windows: [sta::get_full_name $pin] has no early or late arrival"
    exit 1
  }
  set early [expr { 1e12 * [dict get $corners $corner min] }]
  set late [expr { 1e12 * [dict get $corners $corner max] }]
  set net [get_nets -of_objects [sta::get_full_name $pin]]
  set driver [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output && is_hierarchical==0"]]]
  dict lappend drivers $driver [list $early $late]
}
set widest 0
set low 1e9
set high -1e9
set earliest 1e9
set latest -1e9
set rows {}
dict for { driver entries } $drivers {
  set e 1e9
  set l -1e9
  set w 0
  set sum 0
  foreach entry $entries {
    lassign $entry early late
    set e [expr { min($e, $early) }]
    set l [expr { max($l, $late) }]
    set w [expr { max($w, $late - $early) }]
    set sum [expr { $sum + ($early + $late) / 2 }]
  }
  set middle [expr { $sum / [llength $entries] }]
  lappend rows [list $middle $driver [llength $entries] $e $l $w]
  set widest [expr { max($widest, $w) }]
  set low [expr { min($low, $middle) }]
  set high [expr { max($high, $middle) }]
  set earliest [expr { min($earliest, $e) }]
  set latest [expr { max($latest, $l) }]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row middle driver count e l w
  puts [format "WINDOW %s %-50s sinks %4d early %7.1f late %7.1f widest %6.1f middle %7.1f" \
    $corner $driver $count $e $l $w $middle]
}
puts [format "SUMMARY %s drivers %d sinks %d widest window %.1f ps, middles %.1f to %.1f ps (%.1f ps), spread %.1f ps" \
  $corner [dict size $drivers] [dict size $sinks] $widest $low $high [expr { $high - $low }] [expr { $latest - $earliest }]]
