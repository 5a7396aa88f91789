# CLOCK TRIM BY THRESHOLD VOLTAGE
# Sourced by the top's route-session ECO (flow/trieste_eq/eco_route.tcl).
#
# The clock tree is balanced after it is built and again on global routes by
# delay buffers, in steps of about 25 ps at the slow corner; the own checks
# then read the top's clk spread, the latest late arrival at a register,
# memory or tile register less the earliest early one, as 150.6 ps at the
# slow corner and 118.5 ps at the fast corner on run clean_skew, against
# budgets of 100 and 70 ps (doc/plan.rst, Clock budgets). The same clock
# cell in another threshold flavour (R, L, SL) has the same outline and pins
# and needs no new routing, and changes the cell's delay by a few ps. The
# trim below swaps the flavour of single clock cells where that lowers the
# spread against its budget, measured on the loaded parasitics at every
# loaded corner, the worst corner first.
# Sinks of a clock: each register, memory and tile clock pin, with its early
# and late arrival at each corner; a tile's pin counts with its model's
# internal latency (min_clock_tree_path early, max_clock_tree_path late), as
# report_clock_latency -include_internal_latency reads it.
proc eco_trim_internal { } {
  set found {}
  foreach corner $::env(CORNERS) {
    set file $::env(TOP_TILE_LIB_[string toupper $corner])
    set stream [open $file r]
    set text [read $stream]
    close $stream
    foreach side {min max} {
      # The value follows cell_rise(scalar), an opening brace (matched by the dot) and values(.
      set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.eE+\]+)\"\\)"
      if { ![regexp $pattern $text -> value] } {
        utl::error FLW 996 "ECO: no ${side}_clock_tree_path rise value in $file."
      }
      dict set found $corner $side [expr { $value * 1e-12 }]
    }
  }
  return $found
}

# {pin {corner {early late}}} for the clock's rising-edge sinks.
proc eco_trim_sinks { clock internal } {
  # The arrivals are brought up to date first, as the sign-off's measure does.
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set is_tile [expr { [get_property [get_cells -of_objects [sta::get_full_name $pin]] ref_name] eq "eq_tile" }]
    foreach side {min max} {
      dict for { key time } [::clock_arrival::edges $vertex rise $side] {
        lassign $key name corner edge
        if { $name ne $clock || $edge ne "rise" } {
          continue
        }
        if { $is_tile } {
          set time [expr { $time + [dict get $internal $corner $side] }]
        }
        dict set found $pin $corner $side $time
      }
    }
  }
  return $found
}

# {corner {spread earliest_pin latest_pin}}
proc eco_trim_spread { sinks } {
  set result {}
  foreach corner $::env(CORNERS) {
    set early 1
    set late -1
    dict for { pin corners } $sinks {
      if { ![dict exists $corners $corner] } {
        continue
      }
      set e [dict get $corners $corner min]
      set l [dict get $corners $corner max]
      if { $e < $early } {
        set early $e
        set early_pin $pin
      }
      if { $l > $late } {
        set late $l
        set late_pin $pin
      }
    }
    dict set result $corner [list [expr { $late - $early }] $early_pin $late_pin]
  }
  return $result
}

# The clock cells from a sink up to the clock's root, nearest first.
proc eco_trim_path { pin } {
  set cells {}
  set current [sta::get_full_name $pin]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [get_nets -quiet -of_objects [get_pins $current]]
    if { $net eq "" } {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output && is_hierarchical==0"]
    if { [llength $driver] != 1 } {
      break
    }
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    set port [expr { [string match ICG* $ref] ? "CLK" : "A" }]
    set input [get_pins -quiet [get_full_name $cell]/$port]
    if { $input eq "" } {
      break
    }
    lappend cells [get_full_name $cell]
    set current [get_full_name $input]
  }
  return $cells
}

# The same cell in the next slower (R) or faster (SL) threshold flavour, or "".
proc eco_trim_flavour { master direction } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt] } {
    return ""
  }
  set order {R L SL}
  set index [expr { [lsearch $order $vt] + ($direction eq "faster" ? 1 : -1) }]
  if { $index < 0 || $index >= [llength $order] } {
    return ""
  }
  set name $stem[lindex $order $index]
  if { [[ord::get_db] findMaster $name] eq "NULL" } {
    return ""
  }
  return $name
}

proc eco_trim_pin_slew { name } {
  set pin [get_pins $name]
  return [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
}

# The slowest edge at the cell's loads.
proc eco_trim_load_slew { cell } {
  set slew 0
  foreach output [get_pins -of_objects [get_cells $cell] -filter "direction==output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input && is_hierarchical==0"] {
      set slew [expr { max($slew, [eco_trim_pin_slew [get_full_name $load]]) }]
    }
  }
  return $slew
}

proc eco_trim_swap { cell master } {
  set inst [sta::sta_to_db_inst [get_cells $cell]]
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# The spreads against the budgets: the worst ratio and their sum.
proc eco_trim_score { spreads } {
  set worst 0
  set sum 0
  dict for { corner entry } $spreads {
    set ratio [expr { [lindex $entry 0] / [dict get $::eco_trim_budget $corner] }]
    set worst [expr { max($worst, $ratio) }]
    set sum [expr { $sum + $ratio }]
  }
  return [list $worst $sum]
}

proc eco_trim_better { a b } {
  lassign $a worst_a sum_a
  lassign $b worst_b sum_b
  return [expr { $worst_a < $worst_b - 2e-3 || ($worst_a < $worst_b + 1e-4 && $sum_a < $sum_b - 2e-3) }]
}

proc eco_trim_line { spreads } {
  set parts {}
  dict for { corner entry } $spreads {
    lassign $entry spread early late
    lappend parts [format "%s %.1f ps (%s to %s)" $corner [expr { 1e12 * $spread }] \
      [sta::get_full_name $early] [sta::get_full_name $late]]
  }
  return [join $parts ", "]
}

# Greedy trim: at each round every clock cell on the path to a corner's
# earliest sink is tried one flavour slower, and every one on the path to its
# latest sink one flavour faster; the change that lowers the worst spread
# against its budget most is kept, unless it brings a load a slower edge
# than the slowest clock pin had before. Budgets are {corner seconds}; the
# trim stops when every corner is within its budget, when no change helps,
# or after the given number of changes.
proc eco_clock_trim { clock budgets rounds } {
  set ::eco_trim_budget $budgets
  set internal [eco_trim_internal]
  set spreads [eco_trim_spread [eco_trim_sinks $clock $internal]]
  set score [eco_trim_score $spreads]
  # A slower cell must not bring the clock pins a slower edge than the
  # slowest that the tree had before the trim.
  set slew_limit 0
  dict for { pin corners } [eco_trim_sinks $clock $internal] {
    set slew_limit [expr { max($slew_limit, [eco_trim_pin_slew [sta::get_full_name $pin]]) }]
  }
  utl::info FLW 997 [format "ECO trim %s, before: %s; slowest clock pin edge %.1f ps." $clock \
    [eco_trim_line $spreads] $slew_limit]
  set swaps 0
  for { set round 0 } { $round < $rounds } { incr round } {
    if { [lindex $score 0] <= 1.0 } {
      break
    }
    set tries [dict create]
    dict for { corner entry } $spreads {
      lassign $entry spread early late
      foreach cell [eco_trim_path $early] {
        dict set tries $cell slower 1
      }
      foreach cell [eco_trim_path $late] {
        dict set tries $cell faster 1
      }
    }
    set best ""
    set best_score $score
    dict for { cell directions } $tries {
      foreach direction [dict keys $directions] {
        if { [dict exists $tries $cell slower] && [dict exists $tries $cell faster] } {
          continue
        }
        set old [get_property [get_cells $cell] ref_name]
        set new [eco_trim_flavour $old $direction]
        if { $new eq "" } {
          continue
        }
        eco_trim_swap $cell $new
        set trial [eco_trim_spread [eco_trim_sinks $clock $internal]]
        set trial_score [eco_trim_score $trial]
        set trial_slew [eco_trim_load_slew $cell]
        eco_trim_swap $cell $old
        if { $trial_slew > $slew_limit } {
          continue
        }
        if { [eco_trim_better $trial_score $best_score] } {
          set best [list $cell $old $new]
          set best_score $trial_score
        }
      }
    }
    if { $best eq "" } {
      break
    }
    lassign $best cell old new
    eco_trim_swap $cell $new
    incr swaps
    set spreads [eco_trim_spread [eco_trim_sinks $clock $internal]]
    set score [eco_trim_score $spreads]
    utl::info FLW 998 "ECO trim $clock: $cell $old -> $new; [eco_trim_line $spreads]."
  }
  utl::info FLW 999 "ECO trim $clock: $swaps cells changed; [eco_trim_line $spreads]."
  return $swaps
}
