source flow/common/sdc_helpers.tcl

set mode [sdc_mode]

# CLOCK
set period [dict get {func 1000 shift 10000 flow 1000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

ocv_derates 5

# MODE
# Scan shift enable is held by mode. The flow leaves it free so that it
# repairs hold on the shift paths too. test_mode drives no logic in the tile.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# PORT ELECTRICAL
port_drivers BUFx4_ASAP7_75t_L Y [all_inputs]
set_load 10 [all_outputs]

# INPUTS FROM THE TOP
set window_ports [get_ports {win_valid win_x[*] win_y[*]}]
set config_ports [get_ports {rst_n cfg_*}]
set bus_ports [get_ports {coef_sel coef_we coef_addr[*] coef_wdata[*]}]
input_budget clk 200 0 [concat $window_ports $config_ports $bus_ports]

# OUTPUTS TO THE TOP
set result_ports [get_ports {y_valid y_data[*] coef_rdata[*]}]
output_budget clk 700 0 $result_ports

# SCAN
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$mode eq "shift"} {
  input_budget clk 4000 0 $scan_inputs
  output_budget clk 4000 0 $scan_outputs
} else {
  input_budget clk 200 0 $scan_inputs
  output_budget clk 700 0 $scan_outputs
}
