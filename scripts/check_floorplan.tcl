source [file dirname [info script]]/../flow/common/scan.tcl

set odb_file $::env(CHECK_ODB)
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) \
  : "[file dirname $odb_file]/1_2_yosys.v"}]
set config [file dirname [info script]]/../flow/eq_tile/config.mk

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# FLOW SETTINGS
set file [open $config]
set settings [read $file]
close $file
foreach {name expected} {CORE_UTILIZATION 58 MAX_ROUTING_LAYER M5} {
  if {![regexp -line "^export $name = (.*)$" $settings -> value] || $value ne $expected} {
    fail "$name is not $expected in the flow settings"
  }
}

# UTILIZATION
# The placed tile may differ from the start by what placement repair adds or removes.
set tolerance 2.0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_WELLTAP}} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%% of a %.1f x %.1f um core" $utilization \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
if {abs($utilization - 58.0) > $tolerance} {
  fail [format "utilization %.1f%% is not 58 +- %.1f%%" $utilization $tolerance]
}

# KEEP-OUTS
# Cells stay inside the core, and nothing is drawn above M5.
set top_level [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getRoutingLevel] > $top_level} {
    fail "an obstruction lies above M5"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [$box getTechLayer]
      } elseif {[$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getTopLayer]
      } else {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        fail "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}

# PIN SIDES
# Inputs and the clock on the south edge, outputs on the north edge, on M5 at most.
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set side [expr {[$port getIoType] eq "OUTPUT" ? [$die yMax] : [$die yMin]}]
  set pins [$port getBPins]
  if {![llength $pins]} {
    fail "[$port getName] is not placed"
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if {[$box yMin] != $side && [$box yMax] != $side} {
        fail "[$port getName] is not on its edge"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "[$port getName] is above M5"
      }
    }
  }
}

# SCAN
# Every flop outside the synchronizers is a scan flop on one of two chains,
# which are traced from the scan inputs through buffers.
proc through_buffers {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend loads [list pin $term]
      }
    }
    foreach port [$net getBTerms] {
      lappend loads [list port $port]
    }
  }
  return $loads
}

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

if {![file readable $netlist]} {
  fail "cannot read the synthesized netlist $netlist"
  set exempt {}
} else {
  set exempt [module_instance_paths $netlist eq_tile {eq_sync eq_reset_sync}]
}
set on_chain [dict create]
set chains 0
foreach index {0 1} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$index\] is missing or open"
    continue
  }
  set net [$port getNet]
  set length 0
  while {1} {
    set next ""
    foreach entry [through_buffers $net] {
      lassign $entry kind load
      if {$kind eq "port"} {
        if {[$load getName] eq "scan_out\[$index\]"} {
          set next end
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next eq "end"} {
      incr chains
      break
    }
    if {$next eq "" || [dict exists $on_chain [$next getName]]} {
      fail "chain $index breaks after $length flops"
      break
    }
    dict set on_chain [$next getName] $index
    if {[clock_source $next] ne "clk"} {
      fail "[$next getName] on chain $index is not clocked by clk"
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  puts "scan chain $index: $length flops"
}
if {$chains != 2} {
  fail "$chains of 2 scan chains reach their outputs"
}

set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_plain_flop $master]} {
    continue
  }
  incr flops
  if {[inside_any [$inst getName] $exempt]} {
    continue
  }
  if {![is_scan_flop $master]} {
    fail "[$inst getName] is not a scan flop"
  } elseif {![dict exists $on_chain [$inst getName]]} {
    fail "[$inst getName] is on no chain"
  }
}
puts "flops $flops, on chains [dict size $on_chain], synchronizer instances [llength $exempt]"

# DATAPATH SLOTS
set scripted 0
foreach inst [$block getInsts] {
  set slot_x [odb::dbIntProperty_find $inst slot_x]
  if {$slot_x eq "NULL"} {
    continue
  }
  incr scripted
  lassign [$inst getLocation] x y
  set slot_y [[odb::dbIntProperty_find $inst slot_y] getValue]
  set distance [expr {hypot($x - [$slot_x getValue], $y - $slot_y) / $dbu}]
  if {$distance > 1.0} {
    fail [format "%s is %.2f um from its slot" [$inst getName] $distance]
  }
}
puts "scripted registers $scripted"
if {$scripted == 0} {
  fail "no scripted datapath registers"
}

if {$failures} {
  puts "CHECK FAILED: $failures problems"
  exit 1
}
puts "CHECK PASSED"
