# TILE CLOCK BRANCH
# Shared by the tree stage (post_cts.tcl) and the balance on global routes
# (pre_grt.tcl); clock_balance.tcl is sourced first.

proc tile_tree_latency { liberty } {
  set text [read [open $liberty]]
  set min_found [regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
    $text -> minimum]
  set max_found [regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
    $text -> maximum]
  if { !$min_found || !$max_found } {
    utl::error FLW 945 "No clock tree path of eq_tile in $liberty."
  }
  return [expr { ($minimum + $maximum) / 2.0 }]
}

proc tile_pin_arrival {} {
  set sum 0.0
  set pins [get_pins g_tile*/clk]
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# The tiles' pins are brought to the latest of them, each through its own
# buffer, within 10 ps.
proc tile_pins_align {} {
  set latest 0.0
  foreach pin [get_pins g_tile*/clk] {
    set latest [expr { max($latest, [get_property $pin arrival_max_rise]) }]
  }
  for { set round 0 } { $round < 10 } { incr round } {
    set gaps {}
    foreach pin [get_pins g_tile*/clk] {
      set gap [expr { $latest - [get_property $pin arrival_max_rise] - 10 }]
      if { $gap > 0 } {
        lappend gaps [list [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
          -filter "direction==output"]] $gap]
      }
    }
    foreach entry $gaps {
      lassign $entry driver gap
      clock_delay_driver $driver [expr { max(1, int($gap / 30)) }]
    }
    clock_estimate
    if { [llength $gaps] == 0 } {
      break
    }
  }
}
