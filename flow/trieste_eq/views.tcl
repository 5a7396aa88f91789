# TOP VIEWS
# A Liberty session loads exactly one corner (CORNERS on the command line),
# because with several corners loaded the fast model gets the slow delays.
# Its constraints are the flow's, read without port drivers, since
# write_timing_model would add the driver's delay to every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set design $::env(DESIGN_NAME)

# MODE CONSTRAINTS
# With VIEWS_MODE set, the session writes that sign-off mode's constraints,
# port drivers included, and no model. The steps read only the flow's
# variables of the level, so the tile's mode files are written here as well.
if { [info exists ::env(VIEWS_MODE)] } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(VIEWS_DIR)/${design}_$::env(VIEWS_MODE).sdc
} else {

  # TIMING MODEL
  # The SPEF is read after the constraints. They time the design while their
  # 10 fF output load is set, and a port net reduced with parasitics at that
  # point keeps the load after write_timing_model sets it aside. Every
  # clock-to-output arc then counted the load twice (27 ps on out_data[0] at
  # the slow corner).
  set ::env(SDC_NO_DRIVERS) 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set corner [lindex $::env(CORNERS) 0]
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set liberty $::env(VIEWS_DIR)/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner $liberty

  # CLOCK-TO-OUTPUT ARCS
  # write_timing_model keeps only the latest clock-to-output and moves the
  # driver along its own load axis, which leaves out the port wire. Each
  # clocked output is therefore timed again at the port, for every load of
  # its axis and the constraints' 10 fF, and the model becomes a pair: this
  # file with the latest arrivals for max analysis and a min file with the
  # earliest. The axis is the output's total load, the pin's own wire
  # capacitance included. The arcs carry no derate, as the model's other
  # arcs, and the SPEF is read again after each load because a reduced port
  # net keeps the load it was reduced with.
  set file [open $liberty]
  set lines [split [read $file] \n]
  close $file
  set loads {10.0}
  set clocked_outputs {}
  set pin_capacitance {}
  set pin ""
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if { [regexp {^\s*bus\(} $line] } {
      set pin ""
    }
    if { [regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)} $line -> value] && $pin ne "" } {
      dict set pin_capacitance $pin $value
    }
    if { [regexp {^\s*timing_type\s*:\s*(rising|falling)_edge\s*;} $line] } {
      lappend clocked_outputs $pin
    }
    if { [regexp {^\s*index_1\("([^"]+)"\)} $line -> values] && $pin in $clocked_outputs } {
      foreach value [split $values ,] {
        lappend loads [expr { double([string trim $value]) }]
      }
    }
  }
  set clocked_outputs [lsort -unique $clocked_outputs]
  set loads [lsort -real -unique $loads]

  unset_timing_derate
  set timed {}
  foreach load $loads {
    set_load $load [get_ports $clocked_outputs]
    read_spef $::env(RESULTS_DIR)/6_final.spef
    foreach name $clocked_outputs {
      set port_pin [sta::find_pin $name]
      if { $port_pin eq "NULL" || $port_pin eq "" || ![dict exists $pin_capacitance $name] } {
        utl::error FLW 1011 "The clocked output $name has no pin in the timer or no capacitance in the model."
      }
      foreach side {max min} {
        foreach edge {rise fall} {
          dict set timed $name $side $load cell_$edge [get_property $port_pin arrival_${side}_$edge]
          dict set timed $name $side $load ${edge}_transition [get_property $port_pin slew_${side}_$edge]
        }
      }
    }
  }

  foreach side {max min} {
    set rewritten {}
    set group {}
    set depth 0
    set pin ""
    set arcs 0
    foreach line $lines {
      regexp {^\s*pin\("([^"]+)"\)} $line -> pin
      if { $side eq "min" && [regexp {^library \(} $line] } {
        set line "library (${design}_${corner}_min) \{"
      }
      if { $depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line] && $pin in $clocked_outputs } {
        set group [list $line]
        set depth 1
        continue
      }
      if { $depth == 0 } {
        lappend rewritten $line
        continue
      }
      lappend group $line
      incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
      if { $depth > 0 } {
        continue
      }
      if { ![regexp {timing_type\s*:\s*(rising|falling)_edge} [join $group \n]] } {
        lappend rewritten {*}$group
        continue
      }
      set capacitance [dict get $pin_capacitance $pin]
      set index [lmap load $loads { format %.5f [expr { $capacitance + $load }] }]
      set table ""
      foreach member $group {
        if { [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $member -> table] } {
          lappend rewritten $member
        } elseif { [regexp {^(\s*)index_1\(} $member -> lead] && $table ne "" } {
          lappend rewritten "${lead}index_1(\"[join $index {, }]\");"
        } elseif { [regexp {^(\s*)values\(} $member -> lead] && $table ne "" } {
          set values [lmap load $loads { format %.5f [dict get $timed $pin $side $load $table] }]
          lappend rewritten "${lead}values(\"[join $values ,]\");"
          set table ""
        } else {
          lappend rewritten $member
        }
      }
      incr arcs
    }
    set target [expr { $side eq "max" ? $liberty : "[file rootname $liberty]_min.lib" }]
    set file [open $target w]
    puts -nonewline $file [join $rewritten \n]
    close $file
    utl::info FLW 1012 "[file tail $target]: $arcs clock-to-output arcs of [llength $clocked_outputs] outputs\
      timed at the port on [llength $loads] loads."
  }

  # ABSTRACT
  if { $corner eq "slow" } {
    unset -nocomplain ::env(PLAN_MK)
    source [file dirname [info script]]/plan.tcl
    lassign $::plan(notch) notch_x notch_y
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set notch_box [lmap value $::plan(notch) { expr { round($value * $dbu) } }]

    # The plan's notch must be the one drawn in the layout.
    set drawn {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch_box } {
        lappend drawn [[$box getTechLayer] getName]
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
      if { $layer ni $drawn } {
        utl::error FLW 970 "The routed top has no obstruction over the notch $::plan(notch) on $layer."
      }
    }

    # The block's bounding box takes in the notch, so each occupied layer's
    # obstruction is redrawn as the L of the top's own area: the band under
    # the notch and the band west of it.
    set lef $::env(VIEWS_DIR)/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef.bloated
    set file [open $lef.bloated]
    set lines [split [read $file] \n]
    close $file
    file delete $lef.bloated
    set redrawn {}
    set in_obstructions 0
    foreach line $lines {
      if { $line eq "  OBS" } {
        set in_obstructions 1
      } elseif { $line eq "  END" } {
        set in_obstructions 0
      } elseif { $in_obstructions && [regexp {^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;} $line -> lead x0 y0 x1 y1] } {
        lappend redrawn "$lead$x0 $y0 $x1 [expr { min($y1, $notch_y) }] ;"
        if { $y1 > $notch_y } {
          lappend redrawn "$lead$x0 $notch_y [expr { min($x1, $notch_x) }] $y1 ;"
        }
        continue
      }
      lappend redrawn $line
    }
    set file [open $lef w]
    puts -nonewline $file [join $redrawn \n]
    close $file

    # NOTCH CHECK
    # No shape or via of the abstract may reach into the notch, and every
    # output pin must stand on one of its edges: M4 on the west edge, M5 on
    # the south edge. The written file is read back, not the database.
    lassign $notch_box box_x box_y box_right box_top
    set file [open $lef]
    set lines [split [read $file] \n]
    close $file
    set pin ""
    set layer ""
    set intruders 0
    set output_shapes 0
    set outputs {}
    set stray_pins {}
    foreach line $lines {
      if { [regexp {^  PIN (\S+)} $line -> pin] } {
        continue
      }
      if { [regexp {^  (END \S+|OBS)$} $line] } {
        set pin ""
      }
      regexp {^\s+LAYER (\S+) ;} $line -> layer
      if { [regexp {^\s+VIA\s+(\S+) (\S+) } $line -> x0 y0] } {
        set x1 $x0
        set y1 $y0
      } elseif { ![regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1] } {
        continue
      }
      lassign [lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $dbu) } }] x0 y0 x1 y1
      if { $x0 < $box_right && $x1 > $box_x && $y0 < $box_top && $y1 > $box_y } {
        incr intruders
        utl::warn FLW 971 "[expr { $pin eq {} ? {Obstruction} : "Pin $pin" }] on $layer reaches into the notch: $line"
      }
      if { [regexp {^out_(data\[\d+\]|valid)$} $pin] } {
        incr output_shapes
        dict set outputs $pin 1
        set on_west [expr { $layer eq "M4" && $x1 == $box_x && $y0 >= $box_y && $y1 <= $box_top }]
        set on_south [expr { $layer eq "M5" && $y1 == $box_y && $x0 >= $box_x && $x1 <= $box_right }]
        if { !$on_west && !$on_south } {
          lappend stray_pins $pin
        }
      }
    }
    if { $intruders > 0 || [llength $stray_pins] > 0 || [dict size $outputs] != 129 } {
      utl::error FLW 972 "Abstract of the top: $intruders shapes in the notch, [dict size $outputs] of 129 output\
        pins drawn, off the notch edges: [lsort -unique $stray_pins]"
    }
    utl::info FLW 973 "Abstract of the top: notch $::plan(notch) free on every layer, $output_shapes shapes\
      of [dict size $outputs] output pins on its edges."
  }
}
