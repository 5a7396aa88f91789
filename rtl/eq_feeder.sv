// Window register of one lane for both polarizations.
module eq_feeder
  import eq_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    sample_valid,
  input  logic [12*(TAPS+7)-1:0]  extended_x,
  input  logic [12*(TAPS+7)-1:0]  extended_y,
  output logic                    window_valid,
  output logic [WIN_BITS-1:0]     window_x,
  output logic [WIN_BITS-1:0]     window_y
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      window_valid <= 1'b0;
    else
      window_valid <= sample_valid;
  end

  // WINDOWS

  logic window_clk;

  eq_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // Element i is sample 2*LANE-i, which sits at 2*LANE-i+TAPS-1 in the extended vector.
  always_ff @(posedge window_clk) begin
    for (int i = 0; i < TAPS; i++) begin
      window_x[12*i +: 12] <= extended_x[12*(2*LANE-i+TAPS-1) +: 12];
      window_y[12*i +: 12] <= extended_y[12*(2*LANE-i+TAPS-1) +: 12];
    end
  end

endmodule
