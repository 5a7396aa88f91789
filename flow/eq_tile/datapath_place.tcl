# DATAPATH REGISTER SLOTS
# Each tap slice is a column across the core width, in slice order from the
# west edge. Its window, coefficient and accumulator registers stand in two
# bit-slice columns (I west, Q east) above the slice's multipliers, least
# significant bit lowest. The placer fills the logic in around them. Each
# register keeps its slot as a property for the floorplan check.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_width [expr {[$core xMax] - $core_x}]
set core_height [expr {[$core yMax] - $core_y}]

set slices [get_cells -quiet g_tap*.u_tap/window_q*]
set slice_count [llength [lsort -unique [lmap cell $slices {
  regsub {/.*} [get_full_name $cell] ""
}]]]
if {$slice_count == 0} {
  utl::error FLW 910 "No tap slice registers found."
}

# Stack bottom as a share of the core height: the multipliers sit below it.
set stack_base [expr {$core_y + int(0.30 * $core_height)}]
set column_width [expr {$core_width / $slice_count}]

# Register groups of a slice, bottom to top: pattern, part (0 = I, 1 = Q), first bit, bits
set groups {
  {window_q  0 0 6}  {window_q  1 6 6}
  {coef_i_q  0 0 8}  {coef_q_q  1 0 8}
  {tap_i     0 0 18} {tap_q     1 0 18}
}

set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]

# Sites taken by cells that are already placed (taps and endcaps)
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc site_free {taken y x width} {
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    lassign $span low high
    if {$x < $high && $x + $width > $low} {
      return 0
    }
  }
  return 1
}

set placed 0
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set before $placed
  set centre [expr {$core_x + int(($slice + 0.5) * $column_width)}]
  set row_offset 0
  foreach {first second} $groups {
    set height 0
    foreach group [list $first $second] {
      lassign $group pattern part low bits
      set cells [get_cells -quiet "g_tap?$slice?.u_tap/${pattern}*"]
      foreach cell $cells {
        regexp {\[(\d+)\][^\[]*$} [get_full_name $cell] -> bit
        if {$bit < $low || $bit >= $low + $bits} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set width [[$inst getMaster] getWidth]
        set y [expr {$stack_base + ($row_offset + $bit - $low) * $row_height}]
        set y [expr {$core_y + (($y - $core_y) / $row_height) * $row_height}]
        if {$part == 0} {
          set x [expr {$centre - $width}]
        } else {
          set x $centre
        }
        set x [expr {$core_x + (($x - $core_x) / $site_width) * $site_width}]
        while {![site_free $taken $y $x $width]} {
          set x [expr {$x + ($part == 0 ? -$site_width : $site_width)}]
        }
        dict lappend taken $y [list $x [expr {$x + $width}]]
        set row [lindex $rows [expr {($y - $core_y) / $row_height}]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        odb::dbIntProperty_create $inst slot_x $x
        odb::dbIntProperty_create $inst slot_y $y
        incr placed
      }
      set height [expr {max($height, $bits)}]
    }
    incr row_offset $height
  }
  if {$placed - $before != $row_offset * 2} {
    utl::error FLW 912 "Slice $slice has [expr {$placed - $before}] of [expr {$row_offset * 2}] datapath registers."
  }
}
utl::info FLW 911 "Datapath placement: $placed registers in $slice_count tap slices."
