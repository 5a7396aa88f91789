set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM clock pin joins the nearest leaf of its clock's register tree
# (the tree builder names that tree's root net NAME_regs), so it is clocked
# with the registers around it.
foreach entry $::sram_clock_pins {
  lassign $entry sram root
  lassign [[[$sram findITerm clk] getBBox] ll] pin_x pin_y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if { ![string match "clkbuf_leaf_*_${root}_regs" [$inst getName]] } {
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
# Port budgets count from the built tree's mean arrival, so the constraints
# are read again before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
