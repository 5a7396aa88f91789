// Equalizer tile that computes one output symbol stream of the 2x2 adaptive filter with its own taps.
module eq_tile
  import eq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                win_valid,
  input  logic [WIN_BITS-1:0] win_x,
  input  logic [WIN_BITS-1:0] win_y,
  input  logic                cfg_adapt,
  input  logic                cfg_mma,
  input  logic [2:0]          cfg_mu,
  input  logic [15:0]         cfg_r_cma,
  input  logic [15:0]         cfg_r_mma0,
  input  logic [15:0]         cfg_r_mma1,
  input  logic [15:0]         cfg_r_mma2,
  input  logic                coef_sel,
  input  logic                coef_we,
  input  logic [2:0]          coef_addr,
  input  logic [63:0]         coef_wdata,
  output logic [63:0]         coef_rdata,
  output logic                y_valid,
  output logic [15:0]         y_data,
  input  logic                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                test_mode,
  input  logic [1:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]          scan_out
);

  localparam int DELAY = 8;                            // window stages from W to G
  localparam int WORDS = 8;                            // words reached by coef_addr

  // RESET AND INPUT REGISTERS

  logic reset_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = ~reset_n_q;

  logic cfg_adapt_q;
  logic cfg_mma_q;
  logic [15:0] cfg_r_cma_q;
  logic [15:0] cfg_r_mma0_q;
  logic [15:0] cfg_r_mma1_q;
  logic [15:0] cfg_r_mma2_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_adapt_q <= 1'b0;
      cfg_mma_q <= 1'b0;
      cfg_r_cma_q <= '0;
      cfg_r_mma0_q <= '0;
      cfg_r_mma1_q <= '0;
      cfg_r_mma2_q <= '0;
    end else begin
      cfg_adapt_q <= cfg_adapt;
      cfg_mma_q <= cfg_mma;
      cfg_r_cma_q <= cfg_r_cma;
      cfg_r_mma0_q <= cfg_r_mma0;
      cfg_r_mma1_q <= cfg_r_mma1;
      cfg_r_mma2_q <= cfg_r_mma2;
    end
  end

  logic bus_sel_q;
  logic bus_we_q;
  logic [2:0] bus_addr_q;
  logic [63:0] bus_wdata_q;
  logic bus_clk;

  always_ff @(posedge clk) begin
    if (reset)
      bus_sel_q <= 1'b0;
    else
      bus_sel_q <= coef_sel;
  end

  eq_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (coef_sel),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_we_q <= coef_we;
    bus_addr_q <= coef_addr;
    bus_wdata_q <= coef_wdata;
  end

  // STAGE VALID BITS

  logic [DELAY+1:0] stage_valid_q;                     // bit k for the window held in W k cycles ago

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid_q <= '0;
    else
      stage_valid_q <= {stage_valid_q[DELAY:0], win_valid};
  end

  // BUS DECODE AND UPDATE ENABLE

  logic bus_write;
  logic bus_read;
  logic update;
  logic [WPT-1:0] write_word;

  assign bus_write = bus_sel_q & bus_we_q;
  assign bus_read = bus_sel_q & ~bus_we_q;
  assign update = stage_valid_q[DELAY+1] & cfg_adapt_q & ~bus_sel_q;

  for (genvar w = 0; w < WPT; w++) begin : g_word
    assign write_word[w] = bus_write & (bus_addr_q == 3'(w));
  end

  // TAP SLICES

  logic [2*WIN_BITS-1:0] window_all;
  logic [NTAP-1:0][13:0] product_ii;
  logic [NTAP-1:0][13:0] product_qq;
  logic [NTAP-1:0][13:0] product_iq;
  logic [NTAP-1:0][13:0] product_qi;
  logic [WORDS*64-1:0] tap_vector;
  logic signed [3:0] error_i;
  logic signed [3:0] error_q;

  assign window_all = {win_y, win_x};
  assign tap_vector[WORDS*64-1:TAP_BITS] = '0;

  for (genvar j = 0; j < NTAP; j++) begin : g_tap
    logic [17:0] write_mask_i;
    logic [17:0] write_mask_q;
    logic [17:0] write_data_i;
    logic [17:0] write_data_q;

    for (genvar b = 0; b < 18; b++) begin : g_bit
      assign write_mask_i[b] = write_word[(36 * j + b) / 64];
      assign write_mask_q[b] = write_word[(36 * j + 18 + b) / 64];
      assign write_data_i[b] = bus_wdata_q[(36 * j + b) % 64];
      assign write_data_q[b] = bus_wdata_q[(36 * j + 18 + b) % 64];
    end

    eq_tile_tap #(
      .DELAY (DELAY)
    ) u_tap (
      .clk          (clk),
      .scan_en      (scan_en),
      .reset        (reset),
      .window_load  (win_valid),
      .window       (window_all[12*j +: 12]),
      .stage_valid  (stage_valid_q[DELAY:0]),
      .error_i      (error_i),
      .error_q      (error_q),
      .update       (update),
      .mu           (cfg_mu),
      .write        (write_word[(36 * j) / 64] | write_word[(36 * j + 35) / 64]),
      .write_mask_i (write_mask_i),
      .write_mask_q (write_mask_q),
      .write_data_i (write_data_i),
      .write_data_q (write_data_q),
      .product_ii_q (product_ii[j]),
      .product_qq_q (product_qq[j]),
      .product_iq_q (product_iq[j]),
      .product_qi_q (product_qi[j]),
      .tap_i_q      (tap_vector[36*j +: 18]),
      .tap_q_q      (tap_vector[36*j + 18 +: 18])
    );
  end

  // FILTER SUM AND ERROR

  logic [7:0] y_i;
  logic [7:0] y_q;

  eq_tile_sum u_sum (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (reset),
    .stage_valid (stage_valid_q[3:1]),
    .product_ii  (product_ii),
    .product_qq  (product_qq),
    .product_iq  (product_iq),
    .product_qi  (product_qi),
    .y_i_q       (y_i),
    .y_q_q       (y_q)
  );

  eq_tile_error u_error (
    .clk         (clk),
    .scan_en     (scan_en),
    .stage_valid (stage_valid_q[6:4]),
    .y_i         (y_i),
    .y_q         (y_q),
    .mma         (cfg_mma_q),
    .r_cma       (cfg_r_cma_q),
    .r_mma0      (cfg_r_mma0_q),
    .r_mma1      (cfg_r_mma1_q),
    .r_mma2      (cfg_r_mma2_q),
    .error_i     (error_i),
    .error_q     (error_q)
  );

  assign y_valid = stage_valid_q[4];
  assign y_data = {y_q, y_i};

  // COEFFICIENT READ

  logic read_done_q;
  logic rdata_clk;

  always_ff @(posedge clk) begin
    if (reset)
      read_done_q <= 1'b0;
    else
      read_done_q <= bus_read;
  end

  // The read register also opens in the cycle after a read to return to zero.
  eq_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (bus_read | read_done_q | reset),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reset)
      coef_rdata <= '0;
    else if (bus_read)
      coef_rdata <= tap_vector[64*bus_addr_q +: 64];
    else
      coef_rdata <= '0;
  end

  // SCAN

  assign scan_out = '0;

endmodule
