# HOLD SLACK BEHIND THE HOLD BUFFERS OF THE TOP
# For one corner (HS_CORNER, read in a session of its own), the hold slack
# through each hold buffer of a routed top (an instance named holdN at any
# level of the hierarchy, as the resizer names them) and the buffer's own
# delay, on the level's extraction and its flow constraints (6_final.sdc,
# with both modes' paths). A buffer whose path keeps more hold slack than its
# own delay plus HS_MARGIN ps would leave that path met if it alone were
# taken out. Buffers in one chain share their path's slack, so the count is
# an upper bound on what could go, and a chain's share is counted too: the
# buffers of each chain that could go, smallest delay first, while the
# chain's slack stays above HS_MARGIN.
# Prints HOLDSLACK lines: a histogram of the slack in 10 ps bins, and a
# SUMMARY line. A report, not a check.
# Inputs: HS_CORNER, HS_LIBS (the corner's Liberty files, the tile's view
# among them), HS_RESULTS (6_final.odb, 6_final.spef, 6_final.sdc),
# HS_MARGIN (ps, default 13, the ECO's hold margin).
foreach name {HS_CORNER HS_LIBS HS_RESULTS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "hold_slack: $name is not set"
    exit 2
  }
}
set margin [expr { [info exists ::env(HS_MARGIN)] ? $::env(HS_MARGIN) : 13.0 }]
set corner $::env(HS_CORNER)
define_corners $corner
foreach file $::env(HS_LIBS) {
  read_liberty -corner $corner $file
}
read_db $::env(HS_RESULTS)/6_final.odb
read_spef $::env(HS_RESULTS)/6_final.spef
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(HS_RESULTS)/6_final.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd min

# name -> {slack delay next}, in ps; next is the hold buffer that this one
# drives alone, if any.
set buffers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { ![regexp {(^|/)hold[0-9]+$} $name] } {
    continue
  }
  set output [get_pins -quiet $name/Y]
  set input [get_pins -quiet $name/A]
  if { $output eq "" || $input eq "" } {
    puts "hold_slack: no timing pins for $name"
    exit 1
  }
  set slack [get_property $output slack_min]
  if { $slack eq "" || ![string is double $slack] } {
    puts "hold_slack: no hold slack at $name/Y"
    exit 1
  }
  set delay [expr { [get_property $output arrival_min_rise] - [get_property $input arrival_min_rise] }]
  dict set buffers $name [list $slack $delay]
}
if { [dict size $buffers] == 0 } {
  puts "hold_slack: no hold buffers"
  exit 1
}

# Chains: a hold buffer driving exactly one load that is another hold buffer.
set next [dict create]
set has_previous [dict create]
dict for { name entry } $buffers {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input && is_hierarchical==0"]
  if { [llength $loads] == 1 } {
    set load [get_full_name [get_cells -of_objects $loads]]
    if { [dict exists $buffers $load] } {
      dict set next $name $load
      dict set has_previous $load 1
    }
  }
}

set bins [dict create]
set over 0
set chain_count 0
set chain_removable 0
dict for { name entry } $buffers {
  lassign $entry slack delay
  dict incr bins [expr { int(floor($slack / 10.0)) * 10 }]
  if { $slack > $delay + $margin } {
    incr over
  }
  if { [dict exists $has_previous $name] } {
    continue
  }
  # The head of a chain: walk it, take its smallest slack and its delays.
  incr chain_count
  set delays {}
  set chain_slack $slack
  set current $name
  while { 1 } {
    lassign [dict get $buffers $current] current_slack current_delay
    lappend delays $current_delay
    set chain_slack [expr { min($chain_slack, $current_slack) }]
    if { ![dict exists $next $current] } {
      break
    }
    set current [dict get $next $current]
  }
  set room [expr { $chain_slack - $margin }]
  foreach delay [lsort -real $delays] {
    if { $delay > $room } {
      break
    }
    set room [expr { $room - $delay }]
    incr chain_removable
  }
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "HOLDSLACK %s slack %4d to %4d ps: %5d buffers" $corner $bin [expr { $bin + 10 }] [dict get $bins $bin]]
}
puts [format "HOLDSLACK SUMMARY %s: %d hold buffers in %d chains; %d on a path with more slack than their delay plus %.0f ps; %d could go chain by chain with %.0f ps left" \
  $corner [dict size $buffers] $chain_count $over $margin $chain_removable $margin]
