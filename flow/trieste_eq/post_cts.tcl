set block [ord::get_db_block]
source [file dirname [info script]]/clock_balance.tcl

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

# TILE BRANCH
# A tile's registers see the tile pin's arrival plus the tile's own tree,
# whose earliest and latest paths its Liberty gives. The branch root is
# delayed until their middle meets the top's target.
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

# The tiles' pins are first brought to the latest of them, each through its
# own buffer, then the branch root is delayed.
set latest 0.0
foreach pin [get_pins g_tile*/clk] {
  set latest [expr { max($latest, [get_property $pin arrival_max_rise]) }]
}
for { set round 0 } { $round < 10 } { incr round } {
  set inserted 0
  foreach pin [get_pins g_tile*/clk] {
    set gap [expr { $latest - [get_property $pin arrival_max_rise] - 10 }]
    if { $gap > 0 } {
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
      set count [expr { max(1, int($gap / 30)) }]
      clock_delay_driver $driver $count
      incr inserted $count
    }
  }
  estimate_parasitics -placement
  if { $inserted == 0 } {
    break
  }
}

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
}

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
# Each SRAM clock pin joins the nearest leaf of its clock's ungated register
# tree, so it is clocked with the registers around it.
foreach entry $::sram_clock_pins {
  lassign $entry sram root
  lassign [[[$sram findITerm clk] getBBox] ll] pin_x pin_y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if { ![regexp "^clkbuf_leaf_\[0-9\]+_${root}(_regs)?\$" [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 941 "No leaf buffer of $root for [$sram getName]."
  }
  foreach iterm [$best getITerms] {
    if { [$iterm isOutputSignal] } {
      [$sram findITerm clk] connect [$iterm getNet]
      utl::info FLW 942 "[$sram getName] clocked from [$best getName], [expr { $best_distance / 1000.0 }] um away."
    }
  }
}

# TIMING REPAIR AFTER THE TREE
estimate_parasitics -placement
report_clock_skew
repair_timing_helper -setup

# Most hold repairs are scan paths from one flop's output straight into the
# next one's scan input, one or two buffers each on 1,900 flops. The stock
# bound of 20% of the instances stopped the repair at 3,510 buffers with
# +12 ps left against the 15 ps margin.
repair_timing_helper -hold -max_buffer_percent 40

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
