set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file dirname [info script]]/../common/clock_balance.tcl

# TILE BRANCH ROOT
# The tree builder clusters clk_tile_root with the registers and hangs it on
# a leaf, six levels down. It is fed from the clock port instead.
set root_input [[$block findInst clk_tile_root] findITerm A]
$root_input disconnect
$root_input connect [[$block findBTerm clk] getNet]

# TIMING WITH THE TREE
# Port budgets count from the built tree's mean arrival, so the constraints
# are read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/tile_view.tcl
tile_view_hold_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAF DRIVERS
# Leaf buffers go to their registers before the branches are lined up
# (clock_balance.tcl): more than 20 um away, a buffer is moved, with a
# repeater for every 60 um of the wire that it leaves behind.
foreach clock { clk hclk } {
  clock_move_leaf_drivers $clock 20 60
}
estimate_parasitics -placement

# FAR CLOCK LOADS
# A clock net with loads more than 100 um from its driver gets a buffer among
# the far ones (clock_balance.tcl).
clock_split_far_loads 100
estimate_parasitics -placement

# WIDE LEAVES
# Before the branches are lined up, every leaf wider than 40 um is cut in
# two (clock_balance.tcl).
foreach clock { clk hclk } {
  clock_split_wide_leaves $clock 40
}
estimate_parasitics -placement

# TILE BRANCH
# A tile's registers see the tile pin's arrival plus the tile's own tree,
# whose earliest and latest paths its Liberty gives. The branch root is
# delayed until their middle meets the top's target.
source [file dirname [info script]]/tile_clock.tcl

# The tree builder drives the tiles' buffers from two BUFx24 cells over
# wires of 80 to 180 um. On run top_fix such a wire took 22 to 100 ps and
# left the tile buffer 30 to 70 ps from its slow input edge, and the routed
# tile pins came out 310 to 383 ps where the placement estimate had lined
# them up within 24 ps. Each tile buffer whose wire is longer than 60 um
# gets BUFx12f repeaters along it, one for every 60 um, so the branches
# are made of cells rather than long wires.
# A point on a macro is moved 2 um past the macro's nearest edge.
proc tile_outside_macros { x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x_min [expr { [$box xMin] / double($dbu) }]
    set x_max [expr { [$box xMax] / double($dbu) }]
    set y_min [expr { [$box yMin] / double($dbu) }]
    set y_max [expr { [$box yMax] / double($dbu) }]
    if { $x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max } {
      continue
    }
    set moves [list [list [expr { $x - $x_min }] [expr { $x_min - 2 }] $y] \
      [list [expr { $x_max - $x }] [expr { $x_max + 2 }] $y] \
      [list [expr { $y - $y_min }] $x [expr { $y_min - 2 }]] \
      [list [expr { $y_max - $y }] $x [expr { $y_max + 2 }]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
  }
  return [list $x $y]
}

set tile_repeaters 0
foreach pin [get_pins g_tile*/clk] {
  set tile_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  set input [get_pins -of_objects $tile_buffer -filter "lib_pin_name==A"]
  set parent [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output && is_hierarchical==0"]
  lassign [clock_pin_location $parent] parent_x parent_y
  lassign [clock_pin_location $input] tile_x tile_y
  set distance [expr { double(abs($tile_x - $parent_x) + abs($tile_y - $parent_y)) / $dbu }]
  set count [expr { int(ceil($distance / 60.0)) }]
  for { set k [expr { $count - 1 }] } { $k >= 1 } { incr k -1 } {
    set x [expr { ($parent_x + ($tile_x - $parent_x) * double($k) / $count) / $dbu }]
    set y [expr { ($parent_y + ($tile_y - $parent_y) * double($k) / $count) / $dbu }]
    lassign [tile_outside_macros $x $y] x y
    set name clktile_$::clock_balance_count
    incr ::clock_balance_count
    insert_buffer -buffer_cell $::clock_balance_leaf_cell -load_pins $input \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] \
      -filter "direction==output"]]
    set input [get_pins -of_objects $buffer -filter "lib_pin_name==A"]
    incr tile_repeaters
  }
  utl::info FLW 946 [format "%s: %.1f um from %s, %d repeaters." [get_full_name $tile_buffer] $distance \
    [get_full_name [get_cells -of_objects $parent]] [expr { max(0, $count - 1) }]]
}
utl::info FLW 947 "$tile_repeaters repeaters on the tiles' clock branch."
estimate_parasitics -placement

# The tiles' pins are first brought to the latest of them, each through its
# own buffer, then the branch root is delayed.
tile_pins_align

set tile_latency [tile_tree_latency $::env(TOP_TILE_LIB_SLOW)]
set tile_arrival [expr { [tile_pin_arrival] + $tile_latency }]

# REGISTER BRANCHES
# Drivers are brought up to the 90th percentile of their mean arrivals, or
# to the tiles' registers if those come later. The few later drivers are
# left, because chasing them costs buffers on every other branch.
set means [lsort -real [dict values [clock_means clk]]]
set ::clock_target(clk) [expr { max([lindex $means [expr { [llength $means] * 9 / 10 }]], $tile_arrival) }]
set means [lsort -real [dict values [clock_means hclk]]]
set ::clock_target(hclk) [lindex $means [expr { [llength $means] * 9 / 10 }]]
foreach clock { clk hclk } {
  clock_balance $clock $::clock_target($clock) 15 30 10
  if { [clock_speed_up $clock $::clock_target($clock) 15 4] > 0 } {
    clock_balance $clock $::clock_target($clock) 15 30 10
  }
}
# Balance buffers placed among the registers of a driver that also feeds
# other branches drive all those registers, up to 67 um apart.
foreach clock { clk hclk } {
  clock_split_wide_leaves $clock 40
}
estimate_parasitics -placement

# TILE BRANCH ROOT DELAY
set root_cell [get_cells clk_tile_root]
for { set round 0 } { $round < 20 } { incr round } {
  set tile_arrival [expr { [tile_pin_arrival] + $tile_latency }]
  set gap [expr { $::clock_target(clk) - $tile_arrival }]
  utl::info FLW 952 [format "Tile registers at %.1f ps against %.1f ps." $tile_arrival $::clock_target(clk)]
  if { $gap < 15 } {
    break
  }
  clock_delay_driver $root_cell [expr { max(1, int($gap / 30)) }]
  estimate_parasitics -placement
}
foreach pin [get_pins g_tile*/clk] {
  utl::info FLW 954 [format "%s at %.1f ps." [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# SRAM CLOCK PINS
# Each SRAM clock pin gets a copy of the nearest buffer that drives
# registers of its clock's ungated tree, on the same input and placed at the
# pin, so the SRAM is clocked with the registers around it. Hung on the leaf
# itself, the pin's 25 fF took that leaf's registers to 73 ps of slew at the
# typical corner. The copy is taken after the balance, of the buffer that
# drives the registers: a copy of a leaf buffer whose registers the balance
# had delayed behind it clocked g_coef_mem[0] at 344 ps against the
# registers' 557 to 608 ps on run clean_signoff.
foreach entry $::sram_clock_pins {
  lassign $entry sram root
  lassign [[[$sram findITerm clk] getBBox] ll] pin_x pin_y
  set best ""
  set best_distance 0
  dict for { driver arrivals } [clock_sink_drivers $root] {
    if { ![string match BUF* [get_property $driver ref_name]] } {
      continue
    }
    if { [clock_driver_gated $driver] } {
      continue
    }
    set inst [sta::sta_to_db_inst $driver]
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_driver $driver
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 941 "No register driver of $root's ungated tree for [$sram getName]."
  }
  set clone [clock_clone_driver $best_driver {} $pin_x $pin_y]
  [$sram findITerm clk] connect [[$clone findITerm Y] getNet]
  utl::info FLW 942 "[$sram getName] clocked from [$clone getName], a copy of [$best getName] [expr { $best_distance / 1000.0 }] um away."
}
estimate_parasitics -placement
foreach pin [get_pins -hierarchical */u_ram/clk] {
  utl::info FLW 976 [format "%s at %.1f ps." [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# SLOW SIGNAL NETS
# Routed wires came out slower than both estimates: a BUFx2 that placement
# put on a 195 um wire between two tiles read 251 ps of slew at placement,
# 275 ps after global routing and 345 ps extracted, against 320 ps. Every
# signal driver over 200 ps at placement gets a BUFx4f halfway to the loads
# in the far half of its net, which then drive from there. This is done
# once: within the session the drivers' slews read the same after the
# buffers went in, and three rounds put 751 buffers on 256 nets.
proc repair_slow_drivers { limit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set slow {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { $pin eq "" } {
        utl::error FLW 963 "No timing pin for [$inst getName]/[[$iterm getMTerm] getName]."
      }
      set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
      if { $slew > $limit } {
        lappend slow [list $pin $slew]
      }
    }
  }
  set count 0
  foreach entry $slow {
    lassign $entry pin slew
    lassign [clock_pin_location $pin] driver_x driver_y
    set loads {}
    set farthest 0
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input && is_hierarchical==0"] {
      if { [get_cells -of_objects $load] eq "NULL" } {
        continue
      }
      lassign [clock_pin_location $load] x y
      set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
      lappend loads [list $load $x $y $distance]
      set farthest [expr { max($farthest, $distance) }]
    }
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load_entry $loads {
      lassign $load_entry load x y distance
      if { $distance >= $farthest / 2.0 } {
        lappend far $load
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
    }
    if { [llength $far] == 0 } {
      continue
    }
    set x [expr { ($driver_x + $sum_x / [llength $far]) / 2.0 / $dbu }]
    set y [expr { ($driver_y + $sum_y / [llength $far]) / 2.0 / $dbu }]
    set name slow_$count
    incr count
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $far -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    utl::info FLW 964 [format "%s at %.0f ps: a buffer for %d of %d loads, %.1f um away." \
      [get_full_name $pin] $slew [llength $far] [llength $loads] [expr { $farthest / double($dbu) }]]
  }
  estimate_parasitics -placement
  utl::info FLW 966 "[llength $slow] slow drivers, $count buffers."
}
repair_slow_drivers 200

# SCAN ORDER
# The top's own chains are stitched again by clock leaf; the tiles' chains
# pass through their own ports.
source [file dirname [info script]]/../common/scan_restitch.tcl
set top_chains {}
for { set index 0 } { $index < $::env(TOP_CLOCK_CHAINS) } { incr index } {
  set chain [expr { 16 + $index }]
  lappend top_chains clk "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set chain [expr { 16 + $::env(TOP_CLOCK_CHAINS) }]
lappend top_chains hclk "scan_in\[$chain\]" "scan_out\[$chain\]"
scan_restitch $top_chains

# TIMING REPAIR AFTER THE TREE
estimate_parasitics -placement
report_clock_skew
repair_timing_helper -setup

# Hold is not repaired here. The tree is balanced again on global routes
# (pre_grt.tcl), which moves most leaves by one to seven delay buffers, and
# a hold buffer placed against this tree is then often not needed: on run
# clean_skew, which repaired hold here (2,689 buffers) and again after global
# routing (470), 1,176 of the 3,273 hold buffers of the routed top could go
# at the fast corner with 13 ps of hold left on their paths
# (scripts/hold_slack.tcl). The stock repair after global routing repairs
# hold once, on the tree as it is routed; on run clean_trim's placement it
# put 2,747 buffers there against 3,159 before.

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
