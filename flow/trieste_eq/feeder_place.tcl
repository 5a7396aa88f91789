source [file dirname [info script]]/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FEEDER PLACEMENT
# Global placement pulls the feeders towards the input registers on the west
# edge. Each feeder flop is moved under the two tile pins that it drives,
# together with the buffers or inverters between them, and the clock gate to the
# middle of its lane. Legalization then finds the nearest free sites.
proc tile_pins { net depth } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] eq "eq_tile" } {
      lappend pins $iterm
    } elseif { $depth > 0 && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pins {*}[tile_pins [$output getNet] [expr { $depth - 1 }]]
        }
      }
    }
  }
  return $pins
}

set moved 0
for { set lane 0 } { $lane < 4 } { incr lane } {
  lassign $::plan(feeder,$lane) left bottom right top
  set y [expr { round(($bottom + $top) / 2.0 * $dbu) }]
  set pattern "g_feeder?\\\[$lane?\\\]*"
  foreach inst [$block getInsts] {
    if { ![string match $pattern [$inst getName]] } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      $inst setLocation [expr { round(($left + $right) / 2.0 * $dbu) }] $y
      continue
    }
    if { ![string match SDF* $master] } {
      continue
    }
    set output [[$inst findITerm QN] getNet]
    if { $output == "NULL" } {
      continue
    }
    set pins [tile_pins $output 3]
    if { [llength $pins] == 0 } {
      continue
    }
    set sum 0
    foreach iterm $pins {
      set box [$iterm getBBox]
      set sum [expr { $sum + ([$box xMin] + [$box xMax]) / 2.0 }]
    }
    set x [expr { round($sum / [llength $pins]) }]
    $inst setLocation $x $y
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if { ![$iterm isOutputSignal] && [[$load getMaster] getName] ne "eq_tile" && $load ne $inst } {
        $load setLocation $x $y
      }
    }
    incr moved
  }
}
utl::info FLW 914 "Feeder placement: $moved flops moved under their tiles."
