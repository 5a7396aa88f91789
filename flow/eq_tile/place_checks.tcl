# PLACEMENT CHECKS
# The placed tile must have every name in its constraints matched, every
# endpoint constrained and every supply pin on the grid.
utl::teeStringBegin
read_sdc $::env(TILE_SDC)
set messages [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) STA-.*$} $messages line]} {
  utl::error FLW 930 "Constraints: $line"
}

if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
      -no_output_delay -multiple_clock -loops -generated_clocks]} {
  utl::error FLW 931 "Timing setup is incomplete, see check_setup above."
}

# Cells added by repair are joined to the supplies first.
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  utl::error FLW 932 "$open_supplies supply pins are not on the grid."
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 933 "The $net grid is not connected."
  }
}
utl::info FLW 934 "Placement checks passed."
