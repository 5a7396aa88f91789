# TILE VIEWS
# One corner is loaded in this session (CORNERS on the command line). The
# constraints are read without port drivers, because write_timing_model would
# add the driver's delay to every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# CI writes early views from the placed database, which has no parasitics.
set stage 6_final
if {[info exists ::env(VIEWS_STAGE)]} {
  set stage $::env(VIEWS_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

# write_timing_model drops the SDC's output load but keeps the wire models
# reduced with it, which put 10 fF in every output arc (12.5 ps at FF on a
# coefficient read-back output). The load is cleared and the SPEF read again.
set_load 0 [all_outputs]
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

# The model's setup and hold values are scalars, read at one edge on each
# input. On run clean_grt they were read at an ideal edge, while the top
# brought edges of up to 1,076 ps to the tile's pins (cfg_r_mma0[4] of
# g_tile[6]) and flat timing missed setup by 90.4 ps into a scan input that
# the tile's Liberty passed. Each input other than the clock now carries the
# standard cells' limit, TILE_PIN_SLEW, as max_transition, so that the top's
# repair holds its nets into the tile to it and sign-off checks it. The
# setup views (slow, typical) are read at that edge, the latest that the
# top may bring; the fast view, which holds the hold checks, at an ideal
# edge, the earliest.
set corner [lindex $::env(CORNERS) 0]
set tile_pin_slew 320
set data_inputs {}
set data_names [dict create]
foreach port [all_inputs] {
  if { [get_full_name $port] ne "clk" } {
    lappend data_inputs $port
    dict set data_names [get_full_name $port] 1
  }
}
if { $corner eq "fast" } {
  set_input_transition 0 $data_inputs
} else {
  set_input_transition $tile_pin_slew $data_inputs
}
set lib_file $::env(VIEWS_DIR)/eq_tile_$corner.lib
write_timing_model -library_name eq_tile_$corner $lib_file

# write_timing_model writes no pin limits: max_transition goes in after the
# direction of each data input pin (the clock and the supply pins left out).
set stream [open $lib_file r]
set text [read $stream]
close $stream
set limited 0
set out {}
set pin ""
foreach line [split $text "\n"] {
  lappend out $line
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> name] } {
    set pin $name
  } elseif { [regexp {^(\s*)direction : input;} $line -> indent] && $pin ne "" } {
    if { [dict exists $data_names $pin] } {
      lappend out "${indent}max_transition : $tile_pin_slew;"
      incr limited
    }
    set pin ""
  } else {
    set pin ""
  }
}
if { $limited != [llength $data_inputs] } {
  utl::error FLW 988 "max_transition on $limited Liberty pins, against [llength $data_inputs] data inputs."
}
set stream [open $lib_file w]
puts -nonewline $stream [join $out "\n"]
close $stream
utl::info FLW 988 "$lib_file: $limited inputs limited to $tile_pin_slew ps, read at [expr { $corner eq "fast" ? 0 : $tile_pin_slew }] ps."
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/eq_tile.lef
}
