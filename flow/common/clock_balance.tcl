# CLOCK BALANCE
# Used by both levels: the top balances clk and hclk, the tile its clk.
# The tree builder hangs the clock gates on its macro tree, apart from the
# ungated registers, and its branches end up to 200 ps apart at the slow
# corner. Each driver of register clock pins (a leaf buffer or a clock gate)
# whose sinks arrive early is delayed, a few buffers a round, until every
# driver's mean arrival lies within the tolerance of the target. A driver
# that feeds only its registers is delayed at its input, so it keeps driving
# its leaf. Some drivers of registers also feed later branches, and those get
# the buffers between them and their registers instead, placed among the
# registers and strong enough to drive the leaf: BUFx4 cells placed on such
# a driver left 124 clock pins over the slew limit, one leaf 105 um long.
set ::clock_balance_cell BUFx4_ASAP7_75t_L
set ::clock_balance_leaf_cell BUFx12f_ASAP7_75t_L
set ::clock_balance_count 0
# The balance reads the tree with placement estimates after the tree is
# built, and the top's second balance with global-route estimates
# (flow/trieste_eq/pre_grt.tcl). There each reading routes the whole top
# globally again, and the cells are inserted on placement estimates, so
# that no insertion starts an incremental global route.
if { ![info exists ::clock_estimate_mode] } {
  set ::clock_estimate_mode -placement
}
set ::clock_parasitics placement
proc clock_estimate { } {
  if { $::clock_estimate_mode eq "-global_routing" } {
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
    set ::clock_parasitics global_routing
  } else {
    estimate_parasitics -placement
  }
}
proc clock_edit { } {
  if { $::clock_parasitics ne "placement" } {
    estimate_parasitics -placement
    set ::clock_parasitics placement
  }
}

proc clock_sink_drivers { clock } {
  set drivers [dict create]
  set ::clock_driver_sinks [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { $master eq "eq_tile" || [string match fakeram* $master] } {
      continue
    }
    set net [get_nets -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    set driver [get_pins -of_objects $net -filter "direction==output && is_hierarchical==0"]
    if { [llength $driver] != 1 } {
      continue
    }
    set cell [get_cells -of_objects $driver]
    dict lappend drivers $cell [get_property $pin arrival_max_rise]
    dict lappend ::clock_driver_sinks $cell $pin
  }
  return $drivers
}

proc clock_driver_input { cell } {
  set port [expr { [string match ICG* [get_property $cell ref_name]] ? "CLK" : "A" }]
  return [get_pins -of_objects $cell -filter "lib_pin_name==$port"]
}

proc clock_means { clock } {
  set means [dict create]
  dict for { driver arrivals } [clock_sink_drivers $clock] {
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr { $sum + $arrival }]
    }
    dict set means $driver [expr { $sum / [llength $arrivals] }]
  }
  return $means
}

proc clock_spread { clock } {
  set values [dict values [clock_means $clock]]
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values end]]
}

# Buffers at one driver's clock input, placed on the driver.
proc clock_delay_driver { driver count } {
  clock_edit
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [sta::sta_to_db_inst $driver]
  lassign [$inst getLocation] x y
  set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  for { set i 0 } { $i < $count } { incr i } {
    set name clkbal_$::clock_balance_count
    incr ::clock_balance_count
    insert_buffer -buffer_cell $::clock_balance_cell -load_pins [clock_driver_input $driver] \
      -location $location -buffer_name $name -net_name ${name}_net
  }
}

proc clock_driver_feeds_only_sinks { driver } {
  set sinks {}
  foreach pin [dict get $::clock_driver_sinks $driver] {
    lappend sinks [get_full_name $pin]
  }
  set output [get_pins -of_objects $driver -filter "direction==output"]
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input && is_hierarchical==0"] {
    if { [lsearch -exact $sinks [get_full_name $load]] >= 0 } {
      continue
    }
    if { [string match clkload* [get_full_name [get_cells -of_objects $load]]] } {
      continue
    }
    return 0
  }
  return 1
}

# Buffers between a driver and its register sinks, placed at their centre.
proc clock_delay_sinks { driver count } {
  clock_edit
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sinks [dict get $::clock_driver_sinks $driver]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $sinks {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set location [list [expr { $sum_x / [llength $sinks] / $dbu }] [expr { $sum_y / [llength $sinks] / $dbu }]]
  for { set i 0 } { $i < $count } { incr i } {
    set name clkbal_$::clock_balance_count
    incr ::clock_balance_count
    insert_buffer -buffer_cell $::clock_balance_leaf_cell -load_pins $sinks \
      -location $location -buffer_name $name -net_name ${name}_net
  }
}

proc clock_balance { clock target tolerance step rounds } {
  for { set round 0 } { $round < $rounds } { incr round } {
    clock_estimate
    set inserted 0
    dict for { driver mean } [clock_means $clock] {
      set gap [expr { $target - $tolerance - $mean }]
      if { $gap <= 0 } {
        continue
      }
      set count [expr { max(1, int($gap / $step)) }]
      if { [clock_driver_feeds_only_sinks $driver] } {
        clock_delay_driver $driver $count
      } else {
        clock_delay_sinks $driver $count
      }
      incr inserted $count
    }
    lassign [clock_spread $clock] earliest latest
    utl::info FLW 950 [format "Clock %s round %d: %d buffers, driver means %.1f to %.1f ps." \
      $clock $round $inserted $earliest $latest]
    if { $inserted == 0 } {
      break
    }
  }
  clock_estimate
  lassign [clock_spread $clock] earliest latest
  utl::info FLW 951 [format "Clock %s balanced: driver means %.1f to %.1f ps, target %.1f ps." \
    $clock $earliest $latest $target]
}

# LEAF DRIVERS
# The tree builder places each level of a gated tree at the centre of the
# branch it serves, and a feeder's window registers lie in several groups
# across the die. One leaf buffer of a window-gate tree stood in a channel
# 114 um from its 15 registers and drove them all over that distance, at
# 173 ps of slew against 60. A buffer that drives only registers is moved to
# their centre. The wire it leaves behind is split by BUFx12f repeaters, the
# first where the buffer stood, so its parent's net keeps its length, and
# no repeater drives more than the given reach.
proc clock_move_leaf_drivers { clock limit reach } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set repeaters 0
  dict for { driver arrivals } [clock_sink_drivers $clock] {
    if { ![string match BUF* [get_property $driver ref_name]] } {
      continue
    }
    if { ![clock_driver_feeds_only_sinks $driver] } {
      continue
    }
    set sinks [dict get $::clock_driver_sinks $driver]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $sinks {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set centre_x [expr { round($sum_x / [llength $sinks]) }]
    set centre_y [expr { round($sum_y / [llength $sinks]) }]
    set inst [sta::sta_to_db_inst $driver]
    lassign [$inst getLocation] old_x old_y
    set distance [expr { double(abs($centre_x - $old_x) + abs($centre_y - $old_y)) / $dbu }]
    if { $distance <= $limit } {
      continue
    }
    # Repeaters from the centre back to the old place, each ahead of the
    # one inserted before it.
    set count [expr { $distance < $reach / 2.0 ? 0 : int(ceil($distance / $reach)) }]
    set input [clock_driver_input $driver]
    for { set k [expr { $count - 1 }] } { $k >= 0 } { incr k -1 } {
      set x [expr { ($old_x + ($centre_x - $old_x) * double($k) / $count) / $dbu }]
      set y [expr { ($old_y + ($centre_y - $old_y) * double($k) / $count) / $dbu }]
      set name clkleaf_$::clock_balance_count
      incr ::clock_balance_count
      insert_buffer -buffer_cell $::clock_balance_leaf_cell -load_pins $input \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      # insert_buffer appends a number to the name, so the new buffer is
      # found as the driver of the pin's net.
      set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] \
        -filter "direction==output"]]
      set input [get_pins -of_objects $buffer -filter "lib_pin_name==A"]
      incr repeaters
    }
    set output [get_pins -of_objects $driver -filter "direction==output"]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input && is_hierarchical==0"] {
      set cell [get_cells -of_objects $load]
      if { [string match clkload* [get_full_name $cell]] } {
        [sta::sta_to_db_inst $cell] setLocation $centre_x $centre_y
      }
    }
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
    incr moved
    utl::info FLW 955 [format "%s moved %.1f um to its %d registers, %d repeaters." \
      [get_full_name $driver] $distance [llength $sinks] $count]
  }
  utl::info FLW 956 "Clock $clock: $moved leaf drivers moved, $repeaters repeaters."
}

# A copy of a clock buffer on the same input net, placed at the given point
# and driving the given sinks, so the sinks keep the buffer's arrival and
# the buffer's own wire gets shorter.
proc clock_clone_driver { driver sinks x y } {
  set block [ord::get_db_block]
  set inst [sta::sta_to_db_inst $driver]
  set name clkclone_$::clock_balance_count
  incr ::clock_balance_count
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$clone findITerm Y] connect $net
  foreach pin $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  $clone setLocation [expr { round($x) }] [expr { round($y) }]
  $clone setPlacementStatus PLACED
  return $clone
}

# The centre of a pin's shapes, in database units.
proc clock_pin_location { pin } {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# WIDE LEAVES
# A leaf driver stands at its registers' centre, but a leaf whose registers
# spread wider than the span still reached 61 ps of slew at the typical
# corner on a 67 um leaf. Such a leaf is cut in two along its longer side,
# and a copy of its driver on the same input drives the second half, so both
# halves keep the driver's arrival.
proc clock_split_wide_leaves { clock span } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  dict for { driver arrivals } [clock_sink_drivers $clock] {
    if { ![string match BUF* [get_property $driver ref_name]] } {
      continue
    }
    if { ![clock_driver_feeds_only_sinks $driver] } {
      continue
    }
    set sinks {}
    foreach pin [dict get $::clock_driver_sinks $driver] {
      lassign [clock_pin_location $pin] x y
      lappend sinks [list $pin $x $y]
    }
    set xs [lsort -integer [lmap entry $sinks { lindex $entry 1 }]]
    set ys [lsort -integer [lmap entry $sinks { lindex $entry 2 }]]
    set width [expr { [lindex $xs end] - [lindex $xs 0] }]
    set height [expr { [lindex $ys end] - [lindex $ys 0] }]
    if { max($width, $height) <= $span * $dbu || [llength $sinks] < 2 } {
      continue
    }
    set axis [expr { $width >= $height ? 1 : 2 }]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr { [llength $sinks] / 2 }]
    set parts [list [lrange $sinks 0 [expr { $half - 1 }]] [lrange $sinks $half end]]
    set centres {}
    foreach part $parts {
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $part {
        set sum_x [expr { $sum_x + [lindex $entry 1] }]
        set sum_y [expr { $sum_y + [lindex $entry 2] }]
      }
      lappend centres [list [expr { $sum_x / [llength $part] }] [expr { $sum_y / [llength $part] }]]
    }
    set inst [sta::sta_to_db_inst $driver]
    lassign [lindex $centres 0] x y
    $inst setLocation [expr { round($x) }] [expr { round($y) }]
    lassign [lindex $centres 1] x y
    clock_clone_driver $driver [lmap entry [lindex $parts 1] { lindex $entry 0 }] $x $y
    incr split
    utl::info FLW 959 [format "%s: leaf %.1f x %.1f um with %d registers cut in two." \
      [get_full_name $driver] [expr { double($width) / $dbu }] [expr { double($height) / $dbu }] [llength $sinks]]
  }
  utl::info FLW 962 "Clock $clock: $split wide leaves cut in two."
}

# FAR CLOCK LOADS
# The stock tree left one branch at the top with a BUFx24 driving 17 buffers
# up to 190 um away, which came out at 344 ps of slew at its far end once
# routed (run clean_grt). A clock net whose farthest load stands more than
# the reach from its driver gets a buffer at the centre of its loads in the
# far half, which then drives them, before the branches are lined up.
proc clock_split_far_loads { reach } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set split 0
  foreach net [get_nets *] {
    if { [[sta::sta_to_db_net $net] getSigType] ne "CLOCK" } {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output && is_hierarchical==0"]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input && is_hierarchical==0"]
    if { [llength $driver] != 1 || [llength $loads] < 2 } {
      continue
    }
    lassign [clock_pin_location $driver] driver_x driver_y
    set placed {}
    set farthest 0
    foreach pin $loads {
      lassign [clock_pin_location $pin] x y
      set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
      lappend placed [list $pin $x $y $distance]
      set farthest [expr { max($farthest, $distance) }]
    }
    if { $farthest <= $reach * $dbu } {
      continue
    }
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $placed {
      lassign $entry pin x y distance
      if { $distance >= $farthest / 2.0 } {
        lappend far $pin
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
    }
    set x [expr { $sum_x / [llength $far] / $dbu }]
    set y [expr { $sum_y / [llength $far] / $dbu }]
    set name clkfar_$::clock_balance_count
    incr ::clock_balance_count
    insert_buffer -buffer_cell $::clock_balance_leaf_cell -load_pins $far -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    incr split
    utl::info FLW 953 [format "%s: %d of %d loads up to %.1f um away behind a buffer at their centre." \
      [get_full_name $net] [llength $far] [llength $loads] [expr { $farthest / double($dbu) }]]
  }
  utl::info FLW 965 "$split clock nets with far loads split."
}

# LATE BRANCHES
# Balancing only delays, so a branch that comes out late sets the spread: the
# feeders' window-gate branches, whose leaf buffers were moved to their
# registers with repeaters, reached 660 ps against a target of 519 ps. The
# gate of each late driver, or the driver itself on an ungated branch, is
# moved up the tree: it takes its clock from the input of the buffer that
# fed it, so that buffer and its wire drop out of the branch.
proc clock_branch_point { driver } {
  set cell $driver
  for { set depth 0 } { $depth < 8 } { incr depth } {
    if { [string match ICG* [get_property $cell ref_name]] } {
      return $cell
    }
    set net [get_nets -of_objects [clock_driver_input $cell]]
    set parent [get_pins -quiet -of_objects $net -filter "direction==output && is_hierarchical==0"]
    if { [llength $parent] != 1 } {
      break
    }
    set parent_cell [get_cells -of_objects $parent]
    set master [get_property $parent_cell ref_name]
    if { ![string match BUF* $master] && ![string match ICG* $master] } {
      break
    }
    set cell $parent_cell
  }
  return $driver
}

# Whether a driver's clock passes a clock gate on its way from the port:
# the walk goes up through every buffer and gate, as deep as the tree is.
proc clock_driver_gated { driver } {
  set cell $driver
  for { set depth 0 } { $depth < 100 } { incr depth } {
    set master [get_property $cell ref_name]
    if { [string match ICG* $master] } {
      return 1
    }
    if { ![string match BUF* $master] } {
      utl::error FLW 978 "Clock path of [get_full_name $driver] passes [get_full_name $cell] ($master)."
    }
    set net [get_nets -of_objects [clock_driver_input $cell]]
    set parent [get_pins -quiet -of_objects $net -filter "direction==output && is_hierarchical==0"]
    if { [llength $parent] == 0 } {
      return 0
    }
    set cell [get_cells -of_objects $parent]
  }
  utl::error FLW 979 "Clock path of [get_full_name $driver] deeper than 100 cells."
}

proc clock_speed_up { clock target tolerance rounds } {
  set total 0
  for { set round 0 } { $round < $rounds } { incr round } {
    clock_estimate
    set moved 0
    set done {}
    dict for { driver mean } [clock_means $clock] {
      if { $mean <= $target + $tolerance } {
        continue
      }
      set point [clock_branch_point $driver]
      set name [get_full_name $point]
      if { [lsearch -exact $done $name] >= 0 } {
        continue
      }
      lappend done $name
      set input [clock_driver_input $point]
      set parent [get_pins -quiet -of_objects [get_nets -of_objects $input] \
        -filter "direction==output && is_hierarchical==0"]
      if { [llength $parent] != 1 } {
        continue
      }
      set parent_cell [get_cells -of_objects $parent]
      if { ![string match BUF* [get_property $parent_cell ref_name]] } {
        continue
      }
      set upper [sta::sta_to_db_net [get_nets -of_objects [clock_driver_input $parent_cell]]]
      set iterm [sta::sta_to_db_pin $input]
      $iterm disconnect
      $iterm connect $upper
      incr moved
    }
    incr total $moved
    lassign [clock_spread $clock] earliest latest
    utl::info FLW 957 [format "Clock %s round %d: %d late branches moved up, driver means %.1f to %.1f ps." \
      $clock $round $moved $earliest $latest]
    if { $moved == 0 } {
      break
    }
  }
  return $total
}
