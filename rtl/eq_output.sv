// Output register that collects the eight tile symbols.
module eq_output (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       tile_valid,
  input  logic [7:0][15:0] tile_data,
  output logic             out_valid,
  output logic [127:0]     out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= tile_valid[0];
  end

  // SYMBOL SLICES

  for (genvar j = 0; j < 8; j++) begin : g_slice
    localparam int BASE = 64 * (j % 2) + 16 * (j / 2);

    logic slice_enable;
    logic slice_clk;
    logic [15:0] slice_q;

    assign slice_enable = tile_valid[j] | !rst_n;

    eq_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (slice_enable),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (!rst_n)
        slice_q <= '0;
      else
        slice_q <= tile_data[j];
    end

    assign out_data[BASE +: 16] = slice_q;
  end

endmodule
