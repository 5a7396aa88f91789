// Trieste-EQ slice: eight equalizer tiles, their feeders, memories and control.
module trieste_eq
  import eq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [191:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0]  scan_in,         // 20:16 feed the own chains stitched later
  // verilator lint_on UNUSEDSIGNAL
  output logic [20:0]  scan_out
);

  // RESET

  logic reset_n;

  eq_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reset_n)
  );

  // INPUT AND FEEDERS

  logic sample_valid;
  logic [191:0] sample_data;
  logic [12*(TAPS+7)-1:0] extended_x;
  logic [12*(TAPS+7)-1:0] extended_y;

  eq_input u_input (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .extended_x   (extended_x),
    .extended_y   (extended_y)
  );

  logic [3:0] window_valid;
  logic [3:0][WIN_BITS-1:0] window_x;
  logic [3:0][WIN_BITS-1:0] window_y;

  for (genvar k = 0; k < 4; k++) begin : g_feeder
    eq_feeder #(
      .LANE (k)
    ) u_feeder (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .sample_valid (sample_valid),
      .extended_x   (extended_x),
      .extended_y   (extended_y),
      .window_valid (window_valid[k]),
      .window_x     (window_x[k]),
      .window_y     (window_y[k])
    );
  end

  // CAPTURE

  logic capture_arm;
  logic capture_read;
  logic [1:0] capture_memory;
  logic [7:0] capture_row;
  logic capture_data_valid;
  logic [63:0] capture_rdata;
  logic capture_busy;
  logic capture_done;
  logic capture_event;
  logic [2:0] capture_enable;
  logic capture_write;
  logic [7:0] capture_address;
  logic [2:0][63:0] capture_memory_rdata;

  eq_capture u_capture (
    .clk              (clk),
    .rst_n            (reset_n),
    .arm              (capture_arm),
    .sample_valid     (sample_valid),
    .host_read        (capture_read),
    .host_memory      (capture_memory),
    .host_row         (capture_row),
    .memory_enable    (capture_enable),
    .memory_write     (capture_write),
    .memory_address   (capture_address),
    .memory_read_data (capture_memory_rdata),
    .host_data_valid  (capture_data_valid),
    .host_read_data   (capture_rdata),
    .capture_busy     (capture_busy),
    .capture_done     (capture_done),
    .capture_event    (capture_event)
  );

  for (genvar m = 0; m < 3; m++) begin : g_capture_mem
    eq_capture_mem u_capture_mem (
      .clk        (clk),
      .enable     (capture_enable[m]),
      .write      (capture_write),
      .address    (capture_address),
      .write_data (sample_data[64*m +: 64]),
      .read_data  (capture_memory_rdata[m])
    );
  end

  // AHB-LITE SLAVE AND CROSSING

  logic request_load;
  logic request_write;
  logic [15:2] request_address;
  logic wdata_load;
  logic [31:0] request_wdata;
  logic request_raise;
  logic request_drop;
  logic request_free;
  logic response_arrived;
  logic [31:0] response_data;
  logic response_error;
  logic compute_in_reset;
  logic irq_level;
  logic host_valid;
  logic host_write;
  logic [15:2] host_address;
  logic [31:0] host_wdata;
  logic host_respond;
  logic host_error;
  logic [31:0] host_rdata;

  eq_ahb_slave u_ahb_slave (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .request_load     (request_load),
    .request_write    (request_write),
    .request_address  (request_address),
    .wdata_load       (wdata_load),
    .request_wdata    (request_wdata),
    .request_raise    (request_raise),
    .request_drop     (request_drop),
    .request_free     (request_free),
    .response_arrived (response_arrived),
    .response_data    (response_data),
    .response_error   (response_error),
    .compute_in_reset (compute_in_reset)
  );

  eq_crossing u_crossing (
    .scan_en          (scan_en),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .request_load     (request_load),
    .request_write    (request_write),
    .request_address  (request_address),
    .wdata_load       (wdata_load),
    .request_wdata    (request_wdata),
    .request_raise    (request_raise),
    .request_drop     (request_drop),
    .request_free     (request_free),
    .response_arrived (response_arrived),
    .response_data    (response_data),
    .response_error   (response_error),
    .compute_in_reset (compute_in_reset),
    .irq_level        (irq_level),
    .irq              (irq),
    .clk              (clk),
    .rst_n            (reset_n),
    .host_valid       (host_valid),
    .host_write       (host_write),
    .host_address     (host_address),
    .host_wdata       (host_wdata),
    .host_respond     (host_respond),
    .host_error       (host_error),
    .host_rdata       (host_rdata)
  );

  // REGISTERS AND SEQUENCER

  logic [2:0] phase;
  logic busy;
  logic operation_done;
  logic command_start;
  logic command_step;
  logic command_stop;
  logic command_snapshot;
  logic command_reload;
  logic command_seed;
  logic [1:0] command_slot;
  logic [2:0] active_mu;
  logic [7:0] active_hold;
  logic [15:0] active_r_cma;
  logic [15:0] active_r_mma0;
  logic [15:0] active_r_mma1;
  logic [15:0] active_r_mma2;
  logic [31:0] dur_x_next;
  logic [31:0] dur_all_next;
  logic coef_request;
  logic coef_write;
  logic [7:0] coef_address;
  logic [63:0] coef_wdata;
  logic coef_grant;
  logic coef_done;
  logic [63:0] coef_rdata;

  eq_regs u_regs (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .host_valid         (host_valid),
    .host_write         (host_write),
    .host_address       (host_address),
    .host_wdata         (host_wdata),
    .host_respond       (host_respond),
    .host_error         (host_error),
    .host_rdata         (host_rdata),
    .phase              (phase),
    .busy               (busy),
    .operation_done     (operation_done),
    .command_start      (command_start),
    .command_step       (command_step),
    .command_stop       (command_stop),
    .command_snapshot   (command_snapshot),
    .command_reload     (command_reload),
    .command_seed       (command_seed),
    .command_slot       (command_slot),
    .active_mu          (active_mu),
    .active_hold        (active_hold),
    .active_r_cma       (active_r_cma),
    .active_r_mma0      (active_r_mma0),
    .active_r_mma1      (active_r_mma1),
    .active_r_mma2      (active_r_mma2),
    .dur_x_next         (dur_x_next),
    .dur_all_next       (dur_all_next),
    .coef_request       (coef_request),
    .coef_write         (coef_write),
    .coef_address       (coef_address),
    .coef_wdata         (coef_wdata),
    .coef_grant         (coef_grant),
    .coef_done          (coef_done),
    .coef_rdata         (coef_rdata),
    .capture_busy       (capture_busy),
    .capture_done       (capture_done),
    .capture_event      (capture_event),
    .capture_arm        (capture_arm),
    .capture_read       (capture_read),
    .capture_memory     (capture_memory),
    .capture_row        (capture_row),
    .capture_data_valid (capture_data_valid),
    .capture_rdata      (capture_rdata),
    .irq_level          (irq_level)
  );

  logic [1:0] coef_enable;
  logic coef_memory_write;
  logic [6:0] coef_memory_address;
  logic [63:0] coef_memory_wdata;
  logic [1:0][63:0] coef_memory_rdata;
  logic [7:0][63:0] tile_coef_rdata;
  logic tile_rst_n;
  logic [7:0] tile_adapt;
  logic tile_mma;
  logic [2:0] tile_mu;
  logic [15:0] tile_r_cma;
  logic [15:0] tile_r_mma0;
  logic [15:0] tile_r_mma1;
  logic [15:0] tile_r_mma2;
  logic [7:0] tile_coef_sel;
  logic tile_coef_we;
  logic [2:0] tile_coef_addr;
  logic [63:0] tile_coef_wdata;

  eq_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .command_start    (command_start),
    .command_step     (command_step),
    .command_stop     (command_stop),
    .command_snapshot (command_snapshot),
    .command_reload   (command_reload),
    .command_seed     (command_seed),
    .command_slot     (command_slot),
    .dur_x_next       (dur_x_next),
    .dur_all_next     (dur_all_next),
    .active_mu        (active_mu),
    .active_hold      (active_hold),
    .active_r_cma     (active_r_cma),
    .active_r_mma0    (active_r_mma0),
    .active_r_mma1    (active_r_mma1),
    .active_r_mma2    (active_r_mma2),
    .phase            (phase),
    .busy             (busy),
    .operation_done   (operation_done),
    .host_request     (coef_request),
    .host_write       (coef_write),
    .host_address     (coef_address),
    .host_wdata       (coef_wdata),
    .host_grant       (coef_grant),
    .host_done        (coef_done),
    .host_rdata       (coef_rdata),
    .memory_enable    (coef_enable),
    .memory_write     (coef_memory_write),
    .memory_address   (coef_memory_address),
    .memory_wdata     (coef_memory_wdata),
    .memory_rdata     (coef_memory_rdata),
    .tile_coef_rdata  (tile_coef_rdata),
    .tile_rst_n       (tile_rst_n),
    .tile_adapt       (tile_adapt),
    .tile_mma         (tile_mma),
    .tile_mu          (tile_mu),
    .tile_r_cma       (tile_r_cma),
    .tile_r_mma0      (tile_r_mma0),
    .tile_r_mma1      (tile_r_mma1),
    .tile_r_mma2      (tile_r_mma2),
    .tile_coef_sel    (tile_coef_sel),
    .tile_coef_we     (tile_coef_we),
    .tile_coef_addr   (tile_coef_addr),
    .tile_coef_wdata  (tile_coef_wdata)
  );

  for (genvar i = 0; i < 2; i++) begin : g_coef_mem
    eq_coef_mem u_coef_mem (
      .clk        (clk),
      .enable     (coef_enable[i]),
      .write      (coef_memory_write),
      .address    (coef_memory_address),
      .write_data (coef_memory_wdata),
      .read_data  (coef_memory_rdata[i])
    );
  end

  // TILES

  logic [7:0] tile_valid;
  logic [7:0][15:0] tile_data;

  // Tile 2k+p is lane k, output polarization p. win_x carries its own polarization.
  for (genvar j = 0; j < 8; j++) begin : g_tile
    localparam int LANE = j / 2;
    localparam bit CROSSED = (j % 2 == 1);

    eq_tile u_tile (
      .clk        (clk),
      .rst_n      (tile_rst_n),
      .win_valid  (window_valid[LANE]),
      .win_x      (CROSSED ? window_y[LANE] : window_x[LANE]),
      .win_y      (CROSSED ? window_x[LANE] : window_y[LANE]),
      .cfg_adapt  (tile_adapt[j]),
      .cfg_mma    (tile_mma),
      .cfg_mu     (tile_mu),
      .cfg_r_cma  (tile_r_cma),
      .cfg_r_mma0 (tile_r_mma0),
      .cfg_r_mma1 (tile_r_mma1),
      .cfg_r_mma2 (tile_r_mma2),
      .coef_sel   (tile_coef_sel[j]),
      .coef_we    (tile_coef_we),
      .coef_addr  (tile_coef_addr),
      .coef_wdata (tile_coef_wdata),
      .coef_rdata (tile_coef_rdata[j]),
      .y_valid    (tile_valid[j]),
      .y_data     (tile_data[j]),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_in    (scan_in[2*j +: 2]),
      .scan_out   (scan_out[2*j +: 2])
    );
  end

  assign scan_out[20:16] = '0;

  // OUTPUT

  eq_output u_output (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .tile_valid (tile_valid),
    .tile_data  (tile_data),
    .out_valid  (out_valid),
    .out_data   (out_data)
  );

endmodule
