// Adder tree that reduces the tap products to the rounded and saturated filter output.
module eq_tile_sum
  import eq_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  reset,
  input  logic [3:1]            stage_valid,           // valid of the M1, M2 and A results
  input  logic [NTAP-1:0][13:0] product_ii,            // coefficient part times sample part
  input  logic [NTAP-1:0][13:0] product_qq,
  input  logic [NTAP-1:0][13:0] product_iq,
  input  logic [NTAP-1:0][13:0] product_qi,
  output logic [7:0]            y_i_q,
  output logic [7:0]            y_q_q
);

  localparam int NGROUP = 2;                           // M2 groups, each reduced to a pair
  localparam int GROUP = (NTAP + NGROUP - 1) / NGROUP;

  logic [NGROUP-1:0][17:0] group_sum_i_q;
  logic [NGROUP-1:0][17:0] group_carry_i_q;
  logic [NGROUP-1:0][17:0] group_sum_q_q;
  logic [NGROUP-1:0][17:0] group_carry_q_q;

  logic [17:0] sum_i_q;
  logic [17:0] carry_i_q;
  logic [17:0] sum_q_q;
  logic [17:0] carry_q_q;

  function automatic logic [7:0] saturate(input logic [12:0] rounded);
    if (rounded[12:7] == {6{rounded[12]}})
      saturate = rounded[7:0];
    else
      saturate = {rounded[12], {7{~rounded[12]}}};
  endfunction

  // M2 GROUP REDUCTION

  logic [NGROUP-1:0][17:0] group_sum_i;
  logic [NGROUP-1:0][17:0] group_carry_i;
  logic [NGROUP-1:0][17:0] group_sum_q;
  logic [NGROUP-1:0][17:0] group_carry_q;
  logic group_clk;

  for (genvar g = 0; g < NGROUP; g++) begin : g_group
    localparam int FIRST = GROUP * g;
    localparam int COUNT = (NTAP - FIRST < GROUP) ? NTAP - FIRST : GROUP;

    logic [2*COUNT-1:0][17:0] terms_i;
    logic [2*COUNT-1:0][17:0] terms_q;

    // Terms enter with the sign bit inverted instead of extended, and the subtracted
    // product enters inverted. The offsets this leaves are removed by the A stage.
    for (genvar n = 0; n < COUNT; n++) begin : g_term
      assign terms_i[2*n] = {4'd0, ~product_ii[FIRST+n][13], product_ii[FIRST+n][12:0]};
      assign terms_i[2*n+1] = {4'd0, product_qq[FIRST+n][13], ~product_qq[FIRST+n][12:0]};
      assign terms_q[2*n] = {4'd0, ~product_iq[FIRST+n][13], product_iq[FIRST+n][12:0]};
      assign terms_q[2*n+1] = {4'd0, ~product_qi[FIRST+n][13], product_qi[FIRST+n][12:0]};
    end

    eq_tile_compress #(
      .TERMS (2 * COUNT),
      .WIDTH (18)
    ) u_compress_i (
      .terms (terms_i),
      .sum   (group_sum_i[g]),
      .carry (group_carry_i[g])
    );

    eq_tile_compress #(
      .TERMS (2 * COUNT),
      .WIDTH (18)
    ) u_compress_q (
      .terms (terms_q),
      .sum   (group_sum_q[g]),
      .carry (group_carry_q[g])
    );
  end

  eq_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_sum_i_q <= group_sum_i;
    group_carry_i_q <= group_carry_i;
    group_sum_q_q <= group_sum_q;
    group_carry_q_q <= group_carry_q;
  end

  // A CARRY-SAVE PAIR

  logic [2*NGROUP:0][17:0] tree_i;
  logic [2*NGROUP:0][17:0] tree_q;
  logic [17:0] sum_i;
  logic [17:0] carry_i;
  logic [17:0] sum_q;
  logic [17:0] carry_q;
  logic tree_clk;

  // One more term holds the rounding constant of the output and the offsets of the
  // inverted bits: 2^13 for each product and +1 for each subtracted product.
  localparam logic [17:0] OFFSET_I = 18'(16 - NTAP * (2 * 8192 - 1));
  localparam logic [17:0] OFFSET_Q = 18'(16 - NTAP * 2 * 8192);

  assign tree_i[2*NGROUP] = OFFSET_I;
  assign tree_q[2*NGROUP] = OFFSET_Q;

  for (genvar g = 0; g < NGROUP; g++) begin : g_tree
    assign tree_i[2*g] = group_sum_i_q[g];
    assign tree_i[2*g+1] = group_carry_i_q[g];
    assign tree_q[2*g] = group_sum_q_q[g];
    assign tree_q[2*g+1] = group_carry_q_q[g];
  end

  eq_tile_compress #(
    .TERMS (2 * NGROUP + 1),
    .WIDTH (18)
  ) u_tree_i (
    .terms (tree_i),
    .sum   (sum_i),
    .carry (carry_i)
  );

  eq_tile_compress #(
    .TERMS (2 * NGROUP + 1),
    .WIDTH (18)
  ) u_tree_q (
    .terms (tree_q),
    .sum   (sum_q),
    .carry (carry_q)
  );

  eq_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    sum_i_q <= sum_i;
    carry_i_q <= carry_i;
    sum_q_q <= sum_q;
    carry_q_q <= carry_q;
  end

  // Y FINAL ADD AND SATURATION

  logic output_clk;

  eq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_valid[3] | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      y_i_q <= '0;
      y_q_q <= '0;
    end else begin
      y_i_q <= saturate(13'((sum_i_q + carry_i_q) >> 5));
      y_q_q <= saturate(13'((sum_q_q + carry_q_q) >> 5));
    end
  end

endmodule
