# CLOCK BALANCE ON GLOBAL ROUTES
# Sourced before the top's global route (PRE_GLOBAL_ROUTE_TCL).
#
# The tree is balanced after it is built (post_cts.tcl) on placement
# estimates, which read the top's branches apart from extraction by -29 to
# +25 ps, the same for every leaf behind one clock gate: on run top_fix the
# registers lay within 493 to 546 ps at the tree and 466 to 568 ps
# extracted, and the in_data registers, on a leaf delayed to the target,
# stood 52.4 ps above the registers' mean against sign-off's 50 ps. The same
# database read with global-route estimates came out later than extraction
# by 34.6 ps on average over its 190 register drivers, but with a spread of
# only 8.7 ps (one standard deviation) about that offset. So the top is
# routed globally once here, and the tree is balanced again on that route
# as after the tree: the tiles' pins to the latest of them, then each
# register driver whose mean arrival lies more than 15 ps under the target
# (the 90th percentile of the drivers' means, or the tiles' registers if
# later), then the tiles' branch root. The stock global route that follows routes the result, and its
# repair mends the hold paths that the delays open.

source [file dirname [info script]]/../common/clock_balance.tcl
source [file dirname [info script]]/tile_clock.tcl

# insert_buffer legalizes each new cell, and the detailed placer's grid is
# not yet built in this stage: the first insertion of a trial stopped in
# dpl::Opendp::pointOffMacro with a floating-point exception. The placement
# is legal already, so this moves nothing.
detailed_placement

global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/tile_view.tcl
tile_view_hold_derate
set_propagated_clock [all_clocks]
set ::clock_estimate_mode -global_routing
clock_estimate

# The tiles' pins first, as after the tree.
tile_pins_align
foreach pin [get_pins g_tile*/clk] {
  utl::info FLW 948 [format "%s at %.1f ps on global routes." [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
set tile_arrival [expr { [tile_pin_arrival] + [tile_tree_latency $::env(TOP_TILE_LIB_SLOW)] }]

# Then the registers, to the 90th percentile of the drivers' means or the
# tiles' registers if those come later.
foreach clock { clk hclk } {
  set means [lsort -real [dict values [clock_means $clock]]]
  set target [lindex $means [expr { [llength $means] * 9 / 10 }]]
  if { $clock eq "clk" } {
    set target [expr { max($target, $tile_arrival) }]
  }
  utl::info FLW 977 [format "Clock %s on global routes: driver means %.1f to %.1f ps, target %.1f ps." \
    $clock [lindex $means 0] [lindex $means end] $target]
  clock_balance $clock $target 15 30 3
  set ::clock_target($clock) $target
}

# And the tiles' branch root, if their registers now come early.
set tile_latency [tile_tree_latency $::env(TOP_TILE_LIB_SLOW)]
for { set round 0 } { $round < 3 } { incr round } {
  set tile_arrival [expr { [tile_pin_arrival] + $tile_latency }]
  set gap [expr { $::clock_target(clk) - $tile_arrival }]
  utl::info FLW 949 [format "Tile registers at %.1f ps against %.1f ps on global routes." $tile_arrival $::clock_target(clk)]
  if { $gap < 15 } {
    break
  }
  clock_delay_driver [get_cells clk_tile_root] [expr { max(1, int($gap / 30)) }]
  clock_estimate
}

# The balance buffers stand where insert_buffer put them; the stock global
# route that follows routes from legal places.
detailed_placement
check_placement -verbose

# The ports count from the register nearest the mean arrival, which the
# balance has moved: the constraints are read again on the balanced tree,
# as sign-off reads them, before the stock repair uses them.
clock_estimate
read_sdc $::env(TOP_SDC)
tile_view_hold_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement
