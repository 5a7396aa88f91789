# CLOCK ESTIMATE AGAINST EXTRACTION, BY CLOCK DRIVER
# Run in the top's flow environment (make clock-estimate-top). Writes, for
# each driver of register clock pins of clk and hclk, its registers' mean
# late arrival at the slow corner (the measure of the tree's balance,
# flow/common/clock_balance.tcl), and each tile clock pin's late arrival, one
# line each: "<clock|tile> <driver or pin> <ps>".
#   CE_MODE grt: on CE_ODB, global routing as the balance does, read with the
#     level's layer values (rc.tcl) into CE_OUT.grt_signal, then with layer
#     values fitted to the top's clock wires alone (runs/top_rc_fit.txt,
#     scripts/rc_fit.py) into CE_OUT.grt_clock.
#   CE_MODE ext: on CE_ODB (detailed routed), extraction into CE_OUT.ext.
# scripts/clock_estimate_error.py compares the files.
foreach name {CE_MODE CE_ODB CE_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "clock_estimate_error: $name is not set"
    exit 2
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CE_ODB) 4_cts.sdc
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set here [file dirname [info script]]
source $here/../flow/trieste_eq/tile_view.tcl
tile_view_hold_derate
set_propagated_clock [all_clocks]
source $here/../flow/common/clock_balance.tcl

proc ce_dump { file } {
  set out [open $file w]
  set lines 0
  foreach clock {clk hclk} {
    dict for { driver mean } [clock_means $clock] {
      puts $out [format "%s %s %.2f" $clock [get_full_name $driver] $mean]
      incr lines
    }
  }
  foreach pin [get_pins g_tile*/clk] {
    puts $out [format "tile %s %.2f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    incr lines
  }
  close $out
  if { $lines == 0 } {
    puts "clock_estimate_error: no clock drivers"
    exit 1
  }
  puts "clock_estimate_error: $lines lines in $file"
}

if { $::env(CE_MODE) eq "grt" } {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  ce_dump $::env(CE_OUT).grt_signal
  # The clock fit of run top_eco (runs/top_rc_fit.txt), kohm/um and fF/um.
  foreach { layer resistance capacitance } {
    M2 2.969e-02 1.674e-01
    M3 3.129e-02 1.477e-01
    M4 1.804e-02 1.737e-01
    M5 1.899e-02 1.099e-01
    M6 1.187e-02 1.411e-01
    M7 1.250e-02 1.425e-01
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  estimate_parasitics -global_routing
  ce_dump $::env(CE_OUT).grt_clock
} elseif { $::env(CE_MODE) eq "ext" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(CE_OUT).spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  ce_dump $::env(CE_OUT).ext
  file delete $spef
} else {
  puts "clock_estimate_error: CE_MODE is grt or ext"
  exit 2
}
