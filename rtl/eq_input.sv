// West-edge input register and the sample history of both polarizations.
module eq_input
  import eq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [191:0]            in_data,
  output logic                    sample_valid,
  output logic [191:0]            sample_data,
  output logic [12*(TAPS+7)-1:0]  extended_x,   // history then samples 0 to 7
  output logic [12*(TAPS+7)-1:0]  extended_y
);

  localparam int HISTORY_BITS = 12 * (TAPS - 1);

  // INPUT REGISTER

  always_ff @(posedge clk) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    sample_data <= in_data;
  end

  // HISTORY

  logic history_enable;
  logic history_clk;
  logic [HISTORY_BITS-1:0] history_x;
  logic [HISTORY_BITS-1:0] history_y;

  assign history_enable = sample_valid | !rst_n;

  eq_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (!rst_n) begin
      history_x <= '0;
      history_y <= '0;
    end else begin
      history_x <= sample_data[95 -: HISTORY_BITS];
      history_y <= sample_data[191 -: HISTORY_BITS];
    end
  end

  assign extended_x = {sample_data[95:0], history_x};
  assign extended_y = {sample_data[191:96], history_y};

endmodule
