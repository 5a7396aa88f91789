source flow/common/sdc_helpers.tcl

set mode [sdc_mode]

# CLOCKS
set clk_period [dict get {func 1000 shift 10000 flow 1000} $mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set hclk_period [dict get {func 2500 shift 10000 flow 2500} $mode]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# DERATES
ocv_derates 5

# The SRAMs have a typical view only, so their delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# MODE
# The sign-off modes hold the scan controls. The flow leaves them free so that
# the shift paths get hold repair.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# PORT ELECTRICAL
port_drivers BUFx4_ASAP7_75t_L Y [all_inputs]
set_load 10 [all_outputs]

# SAMPLES AND EQUALIZED OUTPUT (clk)
set sample_ports [get_ports {in_valid in_data[*]}]
set output_ports [get_ports {out_valid out_data[*]}]
if {$mode eq "shift"} {
  input_budget clk 3000 0 $sample_ports
  output_budget clk 3000 0 $output_ports
} else {
  input_budget clk 350 0 $sample_ports
  output_budget clk 400 0 $output_ports
}

# AHB-LITE (hclk)
# hresetn is a synchronous reset and is timed with the other inputs.
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set ahb_budget [dict get {func 1250 shift 3000 flow 1250} $mode]
input_budget hclk $ahb_budget 0 $ahb_inputs
output_budget hclk $ahb_budget 0 $ahb_outputs

# COMPUTE RESET
# rst_n is asserted and released at any time. Outside test mode it reaches
# only the first flop of its synchronizer, which gets one compute period. In
# shift it is a synchronous input like the others. The flow keeps the hold
# check of shift on the first flop, so that repair buffers the path there.
set reset_first [get_cells u_reset_sync/stage1*]
if {$mode ne "shift"} {
  set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n] -to $reset_first
}
if {$mode eq "func"} {
  set_false_path -hold -from [get_ports rst_n] -to $reset_first
}

# The input delay gives the bound above an arrival to count from. In test
# mode the synchronizer is bypassed and rst_n is a synchronous reset of every
# compute register, so in shift it gets the 3 ns of the other ports.
set reset_budget [dict get {func 0 shift 3000 flow 0} $mode]
input_budget clk $reset_budget 0 [get_ports rst_n]

# SCAN
# Chains 0 to 19 shift on clk and chain 20 on hclk. Outside shift the scan
# ports get 30% of the clock period, as in shift.
set scan_budget [dict get {func 300 shift 3000 flow 300} $mode]
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend clk_scan_inputs [get_ports scan_in[$chain]]
  lappend clk_scan_outputs [get_ports scan_out[$chain]]
}
set hclk_scan_input [get_ports {scan_in[20]}]
set hclk_scan_output [get_ports {scan_out[20]}]
input_budget clk $scan_budget 0 $clk_scan_inputs
output_budget clk $scan_budget 0 $clk_scan_outputs
input_budget hclk $scan_budget 0 $hclk_scan_input
output_budget hclk $scan_budget 0 $hclk_scan_output

# scan_en and test_mode reach registers of both clocks, and each clock gets
# its own input delay. The flow keeps the functional periods, under which
# hclk's registers would see the 500 ps between unrelated edges, so there
# the controls are timed to clk alone.
set scan_controls [get_ports {scan_en test_mode}]
input_budget clk $scan_budget 0 $scan_controls
if {$mode eq "flow"} {
  # The scan controls change only in test, and shift times them to hclk.
  set_false_path -from $scan_controls -to [get_clocks hclk]

  # The sign-off modes hold the controls by case analysis (func) or time them
  # at the 10 ns shift period (shift). The flow leaves them free only for the
  # shift paths' hold repair, so their setup gets the shift period here too,
  # with the hold check kept on its own edge.
  set_multicycle_path -setup 10 -from $scan_controls
  set_multicycle_path -hold 9 -from $scan_controls
} else {
  set hclk_outside [at_mean_arrival hclk]
  set_input_delay {*}$hclk_outside -max $scan_budget -add_delay $scan_controls
  set_input_delay {*}$hclk_outside -min 0 -add_delay $scan_controls
}

# CROSSINGS BETWEEN clk AND hclk
# Each crossing gets one compute period on its data and no hold check,
# because its receiver samples it only after a two-flop synchronizer has
# passed the handshake that follows it.

# Held address and write data are taken once the request is synchronized.
set fabric_held [get_cells {u_crossing/held_write* u_crossing/held_address* u_crossing/held_wdata*}]
set compute_taken [get_cells {u_crossing/host_write* u_crossing/host_address* u_crossing/host_wdata*}]
set_max_delay -ignore_clock_latency 1000 -from $fabric_held -to $compute_taken
set_false_path -hold -from $fabric_held -to $compute_taken

# The held response is taken once the acknowledge is synchronized.
set compute_held [get_cells {u_crossing/response_data* u_crossing/response_error*}]
set fabric_taken [get_cells {u_ahb_slave/hrdata* u_ahb_slave/error_q*}]
set_max_delay -ignore_clock_latency 1000 -from $compute_held -to $fabric_taken
set_false_path -hold -from $compute_held -to $fabric_taken

# The request enters the compute domain through its synchronizer.
set request [get_cells {u_crossing/request$_*}]
set request_first [get_cells u_crossing/u_request_sync/stage1*]
set_max_delay -ignore_clock_latency 1000 -from $request -to $request_first
set_false_path -hold -from $request -to $request_first

# The acknowledge enters the fabric domain through its synchronizer.
set acknowledge [get_cells {u_crossing/acknowledge$_*}]
set acknowledge_first [get_cells u_crossing/u_acknowledge_sync/stage1*]
set_max_delay -ignore_clock_latency 1000 -from $acknowledge -to $acknowledge_first
set_false_path -hold -from $acknowledge -to $acknowledge_first

# The compute reset state enters the fabric domain through its synchronizer,
# from the reset synchronizer or, in test mode, straight from rst_n. The
# port's path keeps the shift budget in shift, which the bound would break.
set reset_state_first [get_cells u_crossing/u_compute_reset_sync/stage1*]
set reset_sources [get_cells u_reset_sync/stage2*]
if {$mode ne "shift"} {
  lappend reset_sources [get_ports rst_n]
}
set_max_delay -ignore_clock_latency 1000 -from $reset_sources -to $reset_state_first
set_false_path -hold -from $reset_sources -to $reset_state_first

# The interrupt level enters the fabric domain through its synchronizer.
set irq_level [get_cells u_regs/irq_level*]
set irq_first [get_cells u_crossing/u_irq_sync/stage1*]
set_max_delay -ignore_clock_latency 1000 -from $irq_level -to $irq_first
set_false_path -hold -from $irq_level -to $irq_first
