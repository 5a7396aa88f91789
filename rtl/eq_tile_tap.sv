// Tap slice of the tile, holding one complex tap with its window samples, products and gradient.
module eq_tile_tap #(
  parameter int DELAY = 8                              // window stages from W to G
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset,
  input  logic               window_load,              // window port valid
  input  logic [11:0]        window,                   // Q in [11:6], I in [5:0]
  input  logic [DELAY:0]     stage_valid,              // bit k is the valid of stage W+k
  input  logic signed [3:0]  error_i,                  // E4 result, registered here
  input  logic signed [3:0]  error_q,
  input  logic               update,
  input  logic [2:0]         mu,                       // step size port, registered here
  input  logic               write,                    // a bus write reaches this tap
  input  logic [17:0]        write_mask_i,
  input  logic [17:0]        write_mask_q,
  input  logic [17:0]        write_data_i,
  input  logic [17:0]        write_data_q,
  output logic signed [13:0] product_ii_q,             // coefficient part times sample part
  output logic signed [13:0] product_qq_q,
  output logic signed [13:0] product_iq_q,
  output logic signed [13:0] product_qi_q,
  output logic signed [17:0] tap_i_q,
  output logic signed [17:0] tap_q_q
);

  logic [11:0] window_q;
  logic [11:0] sample [0:DELAY];                       // window register, then the delay stages

  logic signed [7:0] coef_i_q;
  logic signed [7:0] coef_q_q;

  logic signed [3:0] error_i_q;                        // copy of the E4 register
  logic signed [3:0] error_q_q;

  logic signed [10:0] gradient_i_q;
  logic signed [10:0] gradient_q_q;

  logic [2:0] mu_q;                                    // copy of the tile input register
  logic tap_changed_q;

  // COEFFICIENT ROUNDING AND SATURATING ACCUMULATE

  function automatic logic signed [7:0] coefficient(input logic [8:0] tap_high);
    logic [8:0] rounded;
    rounded = {tap_high[8], tap_high[8:1]} + {8'd0, tap_high[0]};
    if (rounded[8:7] == 2'b01)
      coefficient = 8'sd127;
    else
      coefficient = rounded[7:0];
  endfunction

  function automatic logic signed [17:0] accumulate(input logic signed [17:0] tap,
                                                    input logic signed [10:0] gradient,
                                                    input logic [2:0] shift);
    logic signed [17:0] step;
    logic signed [18:0] sum;
    step = 18'(gradient) <<< shift;
    sum = 19'(tap) + 19'(step);
    if (sum[18] != sum[17])
      accumulate = {sum[18], {17{~sum[18]}}};
    else
      accumulate = sum[17:0];
  endfunction

  // WINDOW REGISTER AND DELAY LINE

  logic window_clk;
  logic [DELAY:1] delay_clk;

  eq_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_q <= window;
  end

  assign sample[0] = window_q;

  for (genvar k = 1; k <= DELAY; k++) begin : g_delay
    logic [11:0] sample_q;

    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[k-1]),
      .test_enable (scan_en),
      .gated_clk   (delay_clk[k])
    );

    always_ff @(posedge delay_clk[k]) begin
      sample_q <= sample[k-1];
    end

    assign sample[k] = sample_q;
  end

  // M1 PRODUCTS

  logic signed [5:0] window_part_i;
  logic signed [5:0] window_part_q;

  assign window_part_i = window_q[5:0];
  assign window_part_q = window_q[11:6];

  // The four real products are held apart and combined in the adder tree. The products
  // load on the same gated clock as the first delay stage.
  always_ff @(posedge delay_clk[1]) begin
    product_ii_q <= 14'(coef_i_q) * 14'(window_part_i);
    product_qq_q <= 14'(coef_q_q) * 14'(window_part_q);
    product_iq_q <= 14'(coef_i_q) * 14'(window_part_q);
    product_qi_q <= 14'(coef_q_q) * 14'(window_part_i);
  end

  // G GRADIENT

  // The error loads on the same gated clock as the last delay stage.
  always_ff @(posedge delay_clk[DELAY]) begin
    error_i_q <= error_i;
    error_q_q <= error_q;
  end

  logic signed [5:0] delayed_i;
  logic signed [5:0] delayed_q;
  logic gradient_clk;

  assign delayed_i = sample[DELAY][5:0];
  assign delayed_q = sample[DELAY][11:6];

  eq_clock_gate u_gradient_gate (
    .clk         (clk),
    .enable      (stage_valid[DELAY]),
    .test_enable (scan_en),
    .gated_clk   (gradient_clk)
  );

  always_ff @(posedge gradient_clk) begin
    gradient_i_q <= 11'(error_i_q) * 11'(delayed_i) + 11'(error_q_q) * 11'(delayed_q);
    gradient_q_q <= 11'(error_q_q) * 11'(delayed_i) - 11'(error_i_q) * 11'(delayed_q);
  end

  // U ACCUMULATOR

  logic tap_clk;

  // Each slice holds its own copy of the step size input register, so the shift that
  // starts the U stage sees no buffer tree.
  always_ff @(posedge clk) begin
    if (reset)
      mu_q <= '0;
    else
      mu_q <= mu;
  end

  eq_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (update | write | reset),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (reset) begin
      tap_i_q <= '0;
      tap_q_q <= '0;
    end else if (update) begin
      tap_i_q <= accumulate(tap_i_q, gradient_i_q, mu_q);
      tap_q_q <= accumulate(tap_q_q, gradient_q_q, mu_q);
    end else begin
      tap_i_q <= (tap_i_q & ~write_mask_i) | (write_data_i & write_mask_i);
      tap_q_q <= (tap_q_q & ~write_mask_q) | (write_data_q & write_mask_q);
    end
  end

  // C COEFFICIENT

  logic coef_clk;

  always_ff @(posedge clk) begin
    if (reset)
      tap_changed_q <= 1'b0;
    else
      tap_changed_q <= update | write;
  end

  eq_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (tap_changed_q | reset),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    if (reset) begin
      coef_i_q <= '0;
      coef_q_q <= '0;
    end else begin
      coef_i_q <= coefficient(tap_i_q[17:9]);
      coef_q_q <= coefficient(tap_q_q[17:9]);
    end
  end

endmodule
