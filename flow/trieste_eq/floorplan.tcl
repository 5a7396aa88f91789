source [file dirname [info script]]/plan.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# NOTCH
# The carrier-recovery partition's corner stays empty on every layer: no
# rows, a placement blockage and an obstruction on M1 to M9.
lassign $::plan(notch) notch_x notch_y notch_right notch_top
set notch_box [list [to_dbu $notch_x] [to_dbu $notch_y] [to_dbu $notch_right] [to_dbu $notch_top]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$notch_box
}

# Rows also end at the notch's west edge for four rows below it. The top's
# M5 straps stop half a micron short of the notch's obstruction, so the rail
# on the notch's south edge had no via to them. It was fed along M1 and M2
# from the notch's west edge, 200 um away, and dropped 7.8%.
set notch_guard [to_dbu [expr { 4 * $::plan(row) }]]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if { [$row_box yMax] <= [lindex $notch_box 1] - $notch_guard || [$row_box xMax] <= [lindex $notch_box 0] } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr { ([lindex $notch_box 0] - [lindex $origin 0]) / $spacing }]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

# TILES
# One orientation. Tile j goes to the jth cell of the grid, so the two tiles
# of a lane sit side by side in one row.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "eq_tile" } {
    continue
  }
  if { ![regexp {g_tile\\?\[(\d+)} [$inst getName] -> index] } {
    utl::error FLW 910 "Tile [$inst getName] has no index."
  }
  lassign [lindex $::plan(tile_cells) $index] row column
  $inst setOrient R0
  $inst setLocation [to_dbu $::plan(column_x,$column)] [to_dbu $::plan(row_y,$row)]
  $inst setPlacementStatus FIRM
}

# SRAMS
# The capture SRAMs face the west edge unturned. The coefficient SRAMs stand
# back to back with their pins facing west and east.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "fakeram_256x64" } {
    regexp {g_capture_mem\\?\[(\d+)} [$inst getName] -> index
    $inst setOrient $::plan(capture_orient)
    $inst setLocation [to_dbu $::plan(capture_x)] [to_dbu $::plan(capture_y,$index)]
    $inst setPlacementStatus FIRM
  } elseif { $master eq "fakeram7_128x64" } {
    regexp {g_coef_mem\\?\[(\d+)} [$inst getName] -> index
    $inst setOrient $::plan(coefficient_orient,$index)
    $inst setLocation [to_dbu $::plan(coefficient_x,$index)] [to_dbu $::plan(coefficient_y,$index)]
    $inst setPlacementStatus FIRM
  }
}

# PINS
# A pin is drawn on the track nearest its place, on M4 for a vertical edge
# and on M5 for a horizontal one, and faces the edge given.
proc place_port { name edge position } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 911 "Port $name not found."
  }
  set pitch 0.048
  set offset 0.012
  set half_width 0.012
  set length 0.288
  set track [expr { round(($position - $offset) / $pitch) * $pitch + $offset }]
  switch $edge {
    west { set layer M4; set box [list 0 [expr { $track - $half_width }] $length [expr { $track + $half_width }]] }
    south { set layer M5; set box [list [expr { $track - $half_width }] 0 [expr { $track + $half_width }] $length] }
    notch_west {
      set x [lindex $::plan(notch) 0]
      set layer M4
      set box [list [expr { $x - $length }] [expr { $track - $half_width }] $x [expr { $track + $half_width }]]
    }
    notch_south {
      set y [lindex $::plan(notch) 1]
      set layer M5
      set box [list [expr { $track - $half_width }] [expr { $y - $length }] [expr { $track + $half_width }] $y]
    }
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  set dbu_box {}
  foreach value $box {
    lappend dbu_box [to_dbu $value]
  }
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] {*}$dbu_box
  $pin setPlacementStatus FIRM
}

# Samples enter level with the write-data pins of the capture SRAM that
# stores them, so each input register sits between its pin and the SRAM.
set capture [[ord::get_db] findMaster fakeram_256x64]
for { set bit 0 } { $bit < 192 } { incr bit } {
  set memory [expr { $bit / 64 }]
  set pin_box [[lindex [[$capture findMTerm "wd_in\[[expr { $bit % 64 }]\]"] getMPins] 0] getBBox]
  set y [expr { $::plan(capture_y,$memory) + ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu }]
  place_port "in_data\[$bit\]" west $y
}
set pin_box [[lindex [[$capture findMTerm ce_in] getMPins] 0] getBBox]
place_port in_valid west [expr { $::plan(capture_y,1) + [$pin_box yMax] / double($dbu) + 1.0 }]

# Clock and compute reset in the middle of the south edge.
place_port clk south $::plan(clock_x)
place_port rst_n south [expr { $::plan(clock_x) + 2.0 }]

# AHB-Lite under the west half, its clock in the middle of the group.
set ahb_ports {hresetn hsel}
for { set bit 0 } { $bit < 16 } { incr bit } { lappend ahb_ports "haddr\[$bit\]" }
lappend ahb_ports {htrans[0]} {htrans[1]} hwrite {hsize[0]} {hsize[1]} {hsize[2]} hready
for { set bit 0 } { $bit < 32 } { incr bit } { lappend ahb_ports "hwdata\[$bit\]" "hrdata\[$bit\]" }
lappend ahb_ports hreadyout hresp irq
set ahb_ports [linsert $ahb_ports [expr { [llength $ahb_ports] / 2 }] hclk]
lassign $::plan(ahb_span) start end
set step [expr { ($end - $start) / ([llength $ahb_ports] - 1) }]
foreach port $ahb_ports {
  place_port $port south $start
  set start [expr { $start + $step }]
}

# Scan under the east half.
set scan_ports {scan_en test_mode}
for { set chain 0 } { $chain < 21 } { incr chain } { lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]" }
lassign $::plan(scan_span) start end
set step [expr { ($end - $start) / ([llength $scan_ports] - 1) }]
foreach port $scan_ports {
  place_port $port south $start
  set start [expr { $start + $step }]
}

# Equalized output on the two notch edges. Row 0's tiles use the south edge
# of the notch in column order, rows 1 and 2 its west edge level with their
# tiles. Bits of tile j are out_data[64*(j%2)+16*(j/2) +: 16].
lassign $::plan(notch) notch_x notch_y notch_right
place_port out_valid notch_south [expr { $notch_x + 1.0 }]
set start [expr { $notch_x + 3.0 }]
set step [expr { ($notch_right - 3.0 - $start) / 63.0 }]
foreach tile {0 1 2 3} {
  set base [expr { 64 * ($tile % 2) + 16 * ($tile / 2) }]
  for { set bit 0 } { $bit < 16 } { incr bit } {
    place_port "out_data\[[expr { $base + $bit }]\]" notch_south $start
    set start [expr { $start + $step }]
  }
}
foreach tile {4 5 6 7} {
  lassign [lindex $::plan(tile_cells) $tile] row column
  set base [expr { 64 * ($tile % 2) + 16 * ($tile / 2) }]
  set half [expr { $::plan(tile_h) / 2.0 }]
  set start [expr { $::plan(row_y,$row) + $column * $half + 1.0 }]
  set step [expr { ($half - 2.0) / 15.0 }]
  for { set bit 0 } { $bit < 16 } { incr bit } {
    place_port "out_data\[[expr { $base + $bit }]\]" notch_west $start
    set start [expr { $start + $step }]
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 912 "Ports without a place: $unplaced"
}
