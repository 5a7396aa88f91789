# The frozen top resets u_crossing/u_compute_reset_sync with hresetn to
# "running". The patched RTL holds its reset input high, so each stage
# follows the one before through either reset. On the frozen routed
# database every input of the synchronizer's cells that hresetn reaches,
# through buffers alone, is taken off hresetn and tied high by a tie cell of
# its own beside it, as the flow ties the constants of synthesis. Only the
# new cells are placed and only the changed nets are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_START_ODB)

set block [ord::get_db_block]
set sync $::env(ECO_SYNC)
set expected $::env(ECO_LOADS)

# HRESETN LOADS
# The port at the head of a chain of buffers that drives net, or "".
proc head_port { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL" } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set loads {}
foreach inst [$block getInsts] {
  if { ![string match $sync/* [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net ne "NULL" && [head_port $net] eq "hresetn" } {
      lappend loads $iterm
    }
  }
}
if { [llength $loads] != $expected } {
  utl::error FLW 1013 "ECO: [llength $loads] inputs of $sync on hresetn, expected $expected."
}

# TIE CELLS
lassign $::env(TIEHI_CELL_AND_PORT) tie_cell tie_port
set master [[ord::get_db] findMaster $tie_cell]
set placed [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    dict set placed [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

global_route -start_incremental
set count 0
set changed_nets {}
foreach iterm $loads {
  set inst [$iterm getInst]
  set name $sync/eco_tie_$count
  incr count
  set tie [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$tie findITerm $tie_port] connect $net
  lassign [$inst getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend changed_nets $old
  utl::info FLW 1015 "ECO: [$inst getName]/[[$iterm getMTerm] getName] taken off [$old getName] and tied high by $name."
}
global_connect
foreach iterm [$block getITerms] {
  if { [string match $sync/eco_tie_* [[$iterm getInst] getName]] && [$iterm getNet] eq "NULL" } {
    utl::error FLW 1016 "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected."
  }
}

# Every cell but the new ones is locked while they are legalized.
dict for { name state } $placed {
  [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
dict for { name state } $placed {
  [$block findInst $name] setPlacementStatus PLACED
}
check_placement -verbose
dict for { name state } $placed {
  set inst [$block findInst $name]
  if { [list {*}[$inst getLocation] [$inst getOrient]] ne $state } {
    utl::error FLW 1017 "ECO: $name moved in the legalization."
  }
}

# ROUTING
# In a new session the detailed router routes again every net that it
# reads with a wire, from its guides, the clock nets too. So every other
# net's wire is detached while the changed nets are routed, and its shapes
# stand in as obstructions; the wires are attached again afterwards and
# checked unchanged. The old nets lose the wires to the pins that left them.
set rerouted [dict create]
foreach net $changed_nets {
  dict set rerouted [$net getName] 1
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach iterm $loads {
  dict set rerouted [[$iterm getNet] getName] 1
}

# The boxes of a wire, each on its layer, and a checksum of them.
proc wire_boxes { wire } {
  set boxes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  while { [$itr getNextPath $path] } {
    while { [$itr getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend boxes [list [$box getTechLayer] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
            [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
        }
      } else {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

proc wire_checksum { boxes } {
  set sum 0
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    set sum [expr { ($sum * 31 + [$layer getNumber] * 7 + $x1 * 3 + $y1 * 5 + $x2 * 11 + $y2 * 13) % 2305843009213693951 }]
  }
  return [list [llength $boxes] $sum]
}

set held {}
set obstructions {}
set ruled {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" || [dict exists $rerouted [$net getName]] } {
    continue
  }
  # A net with a non-default rule asks for more than the LEF's spacing on
  # some layers, so its obstructions are wider there by the difference.
  set rule [$net getNonDefaultRule]
  set boxes [wire_boxes $wire]
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    set extra 0
    if { $rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL" } {
      set extra [expr { max(0, [[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]) }]
    }
    lappend obstructions [odb::dbObstruction_create $block $layer \
      [expr { $x1 - $extra }] [expr { $y1 - $extra }] [expr { $x2 + $extra }] [expr { $y2 + $extra }]]
  }
  if { $rule ne "NULL" } {
    lappend ruled [list [$net getName] $rule $boxes]
  }
  lappend held [list $net $wire [wire_checksum $boxes]]
  $wire detach
  $net clearGuides
}
utl::info FLW 1022 "ECO: [llength $held] wires held as [llength $obstructions] obstructions."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set moved 0
foreach entry $held {
  lassign $entry net wire checksum
  $wire attach $net
  if { [wire_checksum [wire_boxes $wire]] ne $checksum } {
    utl::warn FLW 1019 "ECO: the wire of [$net getName] changed."
    incr moved
  }
}
if { $moved > 0 } {
  utl::error FLW 1020 "ECO: $moved held wires changed."
}
if { ![design_is_routed] } {
  utl::error FLW 1018 "ECO: the design has unrouted nets."
}
utl::info FLW 1021 "ECO: [dict size $rerouted] nets routed, [llength $held] wires held unchanged."

# The sign-off's routing check holds nets with a non-default rule to the
# LEF's spacing, so the rule's own spacing to the new wires is checked here
# (the gap in x or y, whichever is larger).
set new_boxes {}
foreach name [dict keys $rerouted] {
  foreach box [wire_boxes [[$block findNet $name] getWire]] {
    lappend new_boxes [list $name {*}$box]
  }
}
set reach [list inf inf -inf -inf]
foreach new_box $new_boxes {
  lassign $new_box name layer x1 y1 x2 y2
  lassign $reach rx1 ry1 rx2 ry2
  set reach [list [expr { min($rx1, $x1 - 1000) }] [expr { min($ry1, $y1 - 1000) }] \
    [expr { max($rx2, $x2 + 1000) }] [expr { max($ry2, $y2 + 1000) }]]
}
lassign $reach rx1 ry1 rx2 ry2
set close 0
foreach entry $ruled {
  lassign $entry held_name rule boxes
  foreach box $boxes {
    lassign $box layer hx1 hy1 hx2 hy2
    if { $hx2 < $rx1 || $hx1 > $rx2 || $hy2 < $ry1 || $hy1 > $ry2 } {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if { $layer_rule eq "NULL" } {
      continue
    }
    set spacing [$layer_rule getSpacing]
    foreach new_box $new_boxes {
      lassign $new_box name new_layer x1 y1 x2 y2
      if { $new_layer ne $layer } {
        continue
      }
      set gap [expr { max(max($hx1, $x1) - min($hx2, $x2), max($hy1, $y1) - min($hy2, $y2)) }]
      if { $gap < $spacing } {
        utl::warn FLW 1023 "ECO: $name is $gap nm from $held_name on [$layer getName], whose rule asks for $spacing."
        incr close
      }
    }
  }
}
if { $close > 0 } {
  utl::error FLW 1024 "ECO: $close new wires closer to a held net than its rule allows."
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

write_db $::env(RESULTS_DIR)/5_2_route.odb
