// CMA or radius-directed MMA error of the tile output, rounded and saturated to four bits.
module eq_tile_error (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [6:4]        stage_valid,               // valid of the Y, E1 and E2 results
  input  logic [7:0]        y_i,
  input  logic [7:0]        y_q,
  input  logic              mma,
  input  logic [15:0]       r_cma,
  input  logic [15:0]       r_mma0,
  input  logic [15:0]       r_mma1,
  input  logic [15:0]       r_mma2,
  output logic signed [3:0] error_i,                   // loaded into the E4 registers of the slices
  output logic signed [3:0] error_q
);

  logic [14:0] square_i_q;                             // y_I^2
  logic [14:0] square_q_q;                             // y_Q^2
  logic [7:0] square_y_i_q;
  logic [7:0] square_y_q_q;

  logic [2:0][17:0] distance_q;                        // R - |y|^2 for the three candidate radii
  logic first_q;                                       // take the CMA or inner-ring distance
  logic second_q;                                      // else take the middle ring over the outer
  logic [7:0] distance_y_i_q;
  logic [7:0] distance_y_q_q;

  logic [25:0] product_sum_i_q;                        // y*d + 4096 as a carry-save pair
  logic [25:0] product_carry_i_q;
  logic [25:0] product_sum_q_q;
  logic [25:0] product_carry_q_q;

  function automatic logic signed [3:0] saturate(input logic [12:0] rounded);
    if (rounded[12:3] == {10{rounded[12]}})
      saturate = rounded[3:0];
    else
      saturate = {rounded[12], {3{~rounded[12]}}};
  endfunction

  // E1 SQUARES

  logic square_clk;

  eq_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  // A square is at most 2^14, so it is kept unsigned in 15 bits.
  always_ff @(posedge square_clk) begin
    square_i_q <= 15'(16'($signed(y_i)) * 16'($signed(y_i)));
    square_q_q <= 15'(16'($signed(y_q)) * 16'($signed(y_q)));
    square_y_i_q <= y_i;
    square_y_q_q <= y_q;
  end

  // E2 RING DECISION AND DISTANCES

  logic [17:0] square_i_wide;
  logic [17:0] square_q_wide;
  logic [17:0] twice_i;
  logic [17:0] twice_q;
  logic below_low;                                     // 2|y|^2 < R_MMA0 + R_MMA1
  logic below_high;                                    // 2|y|^2 < R_MMA1 + R_MMA2
  logic [15:0] radius_first;
  logic [2:0][17:0] distance;
  logic distance_clk;

  assign square_i_wide = {3'b000, square_i_q};
  assign square_q_wide = {3'b000, square_q_q};
  assign twice_i = {2'b00, square_i_q, 1'b0};
  assign twice_q = {2'b00, square_q_q, 1'b0};

  // The squares are added inside every comparison and difference, so each of them is a
  // single carry-save level and one carry chain.
  assign below_low = 1'((twice_i + twice_q - {2'b00, r_mma0} - {2'b00, r_mma1}) >> 17);
  assign below_high = 1'((twice_i + twice_q - {2'b00, r_mma1} - {2'b00, r_mma2}) >> 17);
  assign radius_first = mma ? r_mma0 : r_cma;
  assign distance[0] = {2'b00, radius_first} - square_i_wide - square_q_wide;
  assign distance[1] = {2'b00, r_mma1} - square_i_wide - square_q_wide;
  assign distance[2] = {2'b00, r_mma2} - square_i_wide - square_q_wide;

  eq_clock_gate u_distance_gate (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    distance_q <= distance;
    first_q <= ~mma | below_low;
    second_q <= below_high;
    distance_y_i_q <= square_y_i_q;
    distance_y_q_q <= square_y_q_q;
  end

  // E3 PARTIAL PRODUCTS

  logic [17:0] distance_chosen;
  logic [8:0][25:0] rows_i;
  logic [8:0][25:0] rows_q;
  logic [25:0] product_sum_i;
  logic [25:0] product_carry_i;
  logic [25:0] product_sum_q;
  logic [25:0] product_carry_q;
  logic product_clk;

  assign distance_chosen = first_q ? distance_q[0] : (second_q ? distance_q[1] : distance_q[2]);

  // One row for each bit of y, with the sign bit of the row inverted instead of extended.
  // The row of the sign bit of y takes the inverted distance. Its +1 goes into the last
  // row together with the rounding constant and the offsets of the inverted sign bits.
  for (genvar k = 0; k < 8; k++) begin : g_row
    logic [17:0] multiplicand;
    logic [17:0] row_i;
    logic [17:0] row_q;

    assign multiplicand = (k == 7) ? ~distance_chosen : distance_chosen;
    assign row_i = {~(distance_y_i_q[k] & multiplicand[17]), multiplicand[16:0] & {17{distance_y_i_q[k]}}};
    assign row_q = {~(distance_y_q_q[k] & multiplicand[17]), multiplicand[16:0] & {17{distance_y_q_q[k]}}};
    assign rows_i[k] = 26'(row_i) << k;
    assign rows_q[k] = 26'(row_q) << k;
  end

  localparam logic [25:0] PRODUCT_OFFSET = 26'(4096 - 255 * (1 << 17));

  assign rows_i[8] = PRODUCT_OFFSET | {18'd0, distance_y_i_q[7], 7'd0};
  assign rows_q[8] = PRODUCT_OFFSET | {18'd0, distance_y_q_q[7], 7'd0};

  eq_tile_compress #(
    .TERMS (9),
    .WIDTH (26)
  ) u_product_i (
    .terms (rows_i),
    .sum   (product_sum_i),
    .carry (product_carry_i)
  );

  eq_tile_compress #(
    .TERMS (9),
    .WIDTH (26)
  ) u_product_q (
    .terms (rows_q),
    .sum   (product_sum_q),
    .carry (product_carry_q)
  );

  eq_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_valid[6]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum_i_q <= product_sum_i;
    product_carry_i_q <= product_carry_i;
    product_sum_q_q <= product_sum_q;
    product_carry_q_q <= product_carry_q;
  end

  // E4 ROUND AND SATURATE

  // The E4 result is registered in every tap slice rather than here, so the G stage
  // starts from a local copy instead of a tile-wide buffer tree.
  logic [12:0] rounded_i;
  logic [12:0] rounded_q;

  assign rounded_i = 13'((product_sum_i_q + product_carry_i_q) >> 13);
  assign rounded_q = 13'((product_sum_q_q + product_carry_q_q) >> 13);
  assign error_i = saturate(rounded_i);
  assign error_q = saturate(rounded_q);

endmodule
