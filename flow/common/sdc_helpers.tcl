source /opt/signoff/sdc.tcl

# The sign-off runs name the mode. The flow sets none and gets the functional
# clocks with the scan controls left free, so that shift paths get hold repair.
proc sdc_mode {} {
  if {[info exists ::SIGNOFF_MODE]} {
    return $::SIGNOFF_MODE
  }
  if {[info exists ::env(SIGNOFF_MODE)]} {
    return $::env(SIGNOFF_MODE)
  }
  return flow
}

proc ocv_derates {percent} {
  set early [expr {1.0 - $percent / 100.0}]
  set late [expr {1.0 + $percent / 100.0}]
  set_timing_derate -early -cell_delay $early
  set_timing_derate -late -cell_delay $late
  set_timing_derate -early -net_delay $early
  set_timing_derate -late -net_delay $late
}

# Delays count from the mean clock arrival at the block's registers.
proc input_budget {clock max min ports} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $max $ports
  set_input_delay {*}$outside -min $min $ports
}

proc output_budget {clock max min ports} {
  set outside [at_mean_arrival $clock]
  set_output_delay {*}$outside -max $max $ports
  set_output_delay {*}$outside -min $min $ports
}

# A crossing between clocks keeps a bound of one compute period on its data and
# no hold check, because the receiving side samples it only after a handshake.
proc crossing_bound {from to bound} {
  set_max_delay -ignore_clock_latency $bound -from $from -to $to
  set_false_path -hold -from $from -to $to
}

# Views for the top are written without a driving cell on the ports, because
# write_timing_model would add its delay to every arc.
proc port_drivers {cell pin ports} {
  if {[info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS)} {
    return
  }
  set_driving_cell -lib_cell $cell -pin $pin $ports
}
