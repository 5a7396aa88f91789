// Phase control, coefficient-bus operations and the distribution registers towards the tiles.
module eq_sequencer
  import eq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // commands at a commit
  input  logic              command_start,
  input  logic              command_step,
  input  logic              command_stop,
  input  logic              command_snapshot,
  input  logic              command_reload,
  input  logic              command_seed,
  input  logic [1:0]        command_slot,
  input  logic [31:0]       dur_x_next,
  input  logic [31:0]       dur_all_next,
  input  logic [2:0]        active_mu,
  input  logic [7:0]        active_hold,
  input  logic [15:0]       active_r_cma,
  input  logic [15:0]       active_r_mma0,
  input  logic [15:0]       active_r_mma1,
  input  logic [15:0]       active_r_mma2,
  output logic [2:0]        phase,
  output logic              busy,
  output logic              operation_done,

  // host port to the coefficient memory
  input  logic              host_request,
  input  logic              host_write,
  input  logic [7:0]        host_address,
  input  logic [63:0]       host_wdata,
  output logic              host_grant,
  output logic              host_done,
  output logic [63:0]       host_rdata,

  // coefficient memory macros, address bit 7 selects the macro
  output logic [1:0]        memory_enable,
  output logic              memory_write,
  output logic [6:0]        memory_address,
  output logic [63:0]       memory_wdata,
  input  logic [1:0][63:0]  memory_rdata,

  // tiles
  input  logic [7:0][63:0]  tile_coef_rdata,
  output logic              tile_rst_n,
  output logic [7:0]        tile_adapt,
  output logic              tile_mma,
  output logic [2:0]        tile_mu,
  output logic [15:0]       tile_r_cma,
  output logic [15:0]       tile_r_mma0,
  output logic [15:0]       tile_r_mma1,
  output logic [15:0]       tile_r_mma2,
  output logic [7:0]        tile_coef_sel,
  output logic              tile_coef_we,
  output logic [2:0]        tile_coef_addr,
  output logic [63:0]       tile_coef_wdata
);

  localparam int LOAD_LENGTH = 2 * WPT + 4;
  localparam int SNAPSHOT_LENGTH = 8 * WPT + 4;
  localparam int SEED_LENGTH = 8 * WPT + 18;
  localparam int LANE_PERIOD = 2 * WPT + 4;
  localparam int INDEX_BITS = $clog2(SEED_LENGTH);
  localparam int LANE_BITS = $clog2(LANE_PERIOD);

  localparam logic [INDEX_BITS-1:0] LOAD_LAST = INDEX_BITS'(LOAD_LENGTH - 1);
  localparam logic [INDEX_BITS-1:0] SNAPSHOT_LAST = INDEX_BITS'(SNAPSHOT_LENGTH - 1);
  localparam logic [INDEX_BITS-1:0] SEED_LAST = INDEX_BITS'(SEED_LENGTH - 1);
  localparam logic [INDEX_BITS-1:0] LOAD_READS = INDEX_BITS'(2 * WPT);
  localparam logic [INDEX_BITS-1:0] LOAD_WRITES_END = INDEX_BITS'(2 * WPT + 2);
  localparam logic [INDEX_BITS-1:0] SNAPSHOT_READS = INDEX_BITS'(8 * WPT);
  localparam logic [LANE_BITS-1:0] LANE_LAST = LANE_BITS'(LANE_PERIOD - 1);
  localparam logic [LANE_BITS-1:0] LANE_READS = LANE_BITS'(WPT);
  localparam logic [LANE_BITS-1:0] LANE_LAST_WORD = LANE_BITS'(WPT + 3);
  localparam logic [2:0] WORD_LAST = 3'(WPT - 1);
  localparam logic [7:0] STARTUP_BASE = 8'(32 * WPT);
  localparam logic [7:0] SLOT_WORDS = 8'(8 * WPT);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_LOAD = 3'd1;
  localparam logic [2:0] PHASE_CMA_X = 3'd2;
  localparam logic [2:0] PHASE_SEED = 3'd3;
  localparam logic [2:0] PHASE_CMA_ALL = 3'd4;
  localparam logic [2:0] PHASE_MMA = 3'd5;

  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_SNAPSHOT = 2'd1;
  localparam logic [1:0] OP_SEED = 2'd2;

  // PHASES

  logic [2:0] phase_next;
  logic [31:0] remaining;
  logic timed;
  logic expired;
  logic command_operation;
  logic last_cycle;
  logic continuing;
  logic seed_entry;

  assign command_operation = command_start | command_reload | command_snapshot | command_seed;
  assign continuing = busy & !last_cycle;
  assign timed = (phase == PHASE_CMA_X) | (phase == PHASE_CMA_ALL);
  assign expired = timed & (remaining == 32'd1);

  // Every transition moves to the next phase code, except START and STOP. A timed phase that
  // expires while an operation runs waits for the cycle after the operation.
  always_comb begin
    phase_next = phase;
    if (command_start)
      phase_next = PHASE_LOAD;
    else if (command_stop)
      phase_next = PHASE_IDLE;
    else if (command_step & timed)
      phase_next = phase + 3'd1;
    else if (operation_done & ((phase == PHASE_LOAD) | (phase == PHASE_SEED)))
      phase_next = phase + 3'd1;
    else if (expired & !command_operation & !continuing)
      phase_next = phase + 3'd1;
  end

  assign seed_entry = (phase_next == PHASE_SEED) & (phase != PHASE_SEED);

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= PHASE_IDLE;
    else
      phase <= phase_next;
  end

  // remaining holds at 1 while an expired phase waits, and 0 never ends.
  always_ff @(posedge clk) begin
    if ((phase_next == PHASE_CMA_X) & (phase != PHASE_CMA_X))
      remaining <= dur_x_next;
    else if ((phase_next == PHASE_CMA_ALL) & (phase != PHASE_CMA_ALL))
      remaining <= dur_all_next;
    else if (timed & (remaining > 32'd1))
      remaining <= remaining - 32'd1;
  end

  // OPERATION CONTROL

  logic start;
  logic start_load;
  logic start_snapshot;
  logic start_seed;
  logic [1:0] operation;
  logic [INDEX_BITS-1:0] index;
  logic busy_next;
  logic [2:0] lane;
  logic [LANE_BITS-1:0] lane_cycle;
  logic lane_wrap;

  assign start_load = command_start | command_reload;
  assign start_snapshot = command_snapshot;
  assign start_seed = command_seed | seed_entry;
  assign start = command_operation | seed_entry;
  assign busy_next = start | continuing;
  assign operation_done = busy & last_cycle;

  always_comb begin
    case (operation)
      OP_LOAD:     last_cycle = (index == LOAD_LAST);
      OP_SNAPSHOT: last_cycle = (index == SNAPSHOT_LAST);
      default:     last_cycle = (index == SEED_LAST);
    endcase
  end

  assign lane_wrap = (lane_cycle == LANE_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= busy_next;
  end

  always_ff @(posedge clk) begin
    if (start_load)
      operation <= OP_LOAD;
    else if (start_snapshot)
      operation <= OP_SNAPSHOT;
    else if (start_seed)
      operation <= OP_SEED;
    if (start) begin
      index <= '0;
      lane <= '0;
      lane_cycle <= '0;
    end else begin
      index <= index + 1'b1;
      if (lane_wrap) begin
        lane <= lane + 3'd1;
        lane_cycle <= '0;
      end else begin
        lane_cycle <= lane_cycle + 1'b1;
      end
    end
  end

  // SCHEDULE OF THE NEXT CYCLE

  // Each decode looks at the current index for a running operation, and start enters only
  // at the last gate, which keeps the commit decision off the long paths.
  logic load_running;
  logic snapshot_running;
  logic seed_running;
  logic load_memory_read;
  logic load_bus_write;
  logic load_bus_first;
  logic snapshot_bus_read;
  logic snapshot_memory_write;
  logic seed_bus_read;
  logic seed_bus_write;
  logic seed_read_first;
  logic seed_write_first;
  logic [2:0] seed_word;

  assign load_running = continuing & (operation == OP_LOAD);
  assign snapshot_running = continuing & (operation == OP_SNAPSHOT);
  assign seed_running = continuing & (operation == OP_SEED) & !lane[2];

  assign load_memory_read = start_load | (load_running & (index < LOAD_READS - 1'b1));
  assign load_bus_write = load_running & (index >= INDEX_BITS'(1)) & (index < LOAD_WRITES_END - 1'b1);
  assign load_bus_first = load_running & (index == INDEX_BITS'(1));
  assign snapshot_bus_read = start_snapshot | (snapshot_running & (index < SNAPSHOT_READS - 1'b1));
  assign snapshot_memory_write = snapshot_running & (index >= INDEX_BITS'(3));
  assign seed_read_first = seed_running & lane_wrap & (lane != 3'd3);
  assign seed_bus_read = start_seed | seed_read_first | (seed_running & (lane_cycle < LANE_READS - 1'b1));
  assign seed_write_first = seed_running & (lane_cycle == LANE_LAST_WORD);
  assign seed_bus_write = seed_running & (lane_cycle >= LANE_LAST_WORD) & !lane_wrap;
  assign seed_word = 3'(lane_cycle - LANE_LAST_WORD);

  // COEFFICIENT MEMORY PORT

  logic memory_enable_q;
  logic memory_write_q;
  logic memory_host_q;
  logic [7:0] memory_address_q;
  logic memory_select;
  logic [63:0] memory_read_word;
  logic [63:0] read_q;

  // The host waits for the first cycle in which no operation runs.
  assign host_grant = host_request & !busy_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable_q <= 1'b0;
      memory_host_q <= 1'b0;
      host_done <= 1'b0;
    end else begin
      memory_enable_q <= load_memory_read | snapshot_memory_write | host_grant;
      memory_host_q <= host_grant;
      host_done <= memory_enable_q & memory_host_q;
    end
  end

  // A snapshot starts one word below its slot because every write increments the address.
  always_ff @(posedge clk) begin
    memory_write_q <= snapshot_memory_write | (host_grant & host_write);
    if (start_load)
      memory_address_q <= STARTUP_BASE;
    else if (start_snapshot)
      memory_address_q <= SLOT_WORDS * 8'(command_slot) - 8'd1;
    else if (load_memory_read | snapshot_memory_write)
      memory_address_q <= memory_address_q + 8'd1;
    else if (host_grant)
      memory_address_q <= host_address;
    if (memory_enable_q)
      memory_select <= memory_address_q[7];
  end

  assign memory_enable[0] = memory_enable_q & !memory_address_q[7];
  assign memory_enable[1] = memory_enable_q & memory_address_q[7];
  assign memory_write = memory_write_q;
  assign memory_address = memory_address_q[6:0];
  assign memory_wdata = memory_host_q ? host_wdata : read_q;
  assign memory_read_word = memory_select ? memory_rdata[1] : memory_rdata[0];
  assign host_rdata = memory_read_word;

  // READ REGISTER

  logic [63:0] read_any;

  always_comb begin
    read_any = '0;
    for (int j = 0; j < 8; j++)
      read_any = read_any | tile_coef_rdata[j];
  end

  always_ff @(posedge clk) begin
    read_q <= read_any;
  end

  // SEED BUFFER

  logic [WPT*64-1:0] seed_buffer;
  logic seed_busy;

  assign seed_busy = busy & (operation == OP_SEED);

  for (genvar w = 0; w < WPT; w++) begin : g_seed_word
    logic word_enable;
    logic word_clk;
    logic [63:0] word_q;

    assign word_enable = seed_busy & (lane_cycle == LANE_BITS'(w + 4));

    eq_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= read_q;
    end

    assign seed_buffer[64*w +: 64] = word_q;
  end

  // SEED TRANSFORM

  localparam int D = SEED_CENTRE;

  function automatic logic [17:0] negate(input logic [17:0] value);
    return (value == 18'h20000) ? 18'h1FFFF : 18'(-value);
  endfunction

  logic [WPT*64-1:0] seed_source;
  logic [WPT*64-1:0] seeded;

  // The last word of a lane arrives in the read register in the cycle that issues the first
  // seeded word, so it bypasses the buffer then.
  always_comb begin
    seed_source = seed_buffer;
    if (lane_cycle == LANE_LAST_WORD)
      seed_source[64*(WPT-1) +: 64] = read_q;
  end

  // Taps above D have no mirror inside the window and stay zero.
  always_comb begin
    seeded = '0;
    for (int n = 0; n <= D; n++) begin
      seeded[36*n +: 18] = seed_source[36*(D-n) +: 18];
      seeded[36*n+18 +: 18] = negate(seed_source[36*(D-n)+18 +: 18]);
      seeded[36*(TAPS+n) +: 18] = negate(seed_source[36*(TAPS+D-n) +: 18]);
      seeded[36*(TAPS+n)+18 +: 18] = seed_source[36*(TAPS+D-n)+18 +: 18];
    end
  end

  // COEFFICIENT BUS

  logic [7:0] bus_sel;
  logic bus_we;
  logic [2:0] bus_addr;
  logic [63:0] bus_wdata;
  logic [7:0] bus_sel_next;
  logic [2:0] bus_addr_next;
  logic bus_issue;
  logic bus_write;
  logic bus_data_clk;

  assign bus_issue = load_bus_write | snapshot_bus_read | seed_bus_read | seed_bus_write;
  assign bus_write = load_bus_write | seed_bus_write;

  logic [2:0] lane_shift;

  assign lane_shift = {lane[1:0], 1'b0};

  // Words advance through a tile and then to the next tile, which covers the snapshot's
  // eight tiles and the load's step from the X tiles to the Y tiles.
  always_comb begin
    if (bus_addr == WORD_LAST) begin
      bus_sel_next = bus_sel << 1;
      bus_addr_next = '0;
    end else begin
      bus_sel_next = bus_sel;
      bus_addr_next = bus_addr + 3'd1;
    end
    if (load_bus_first) begin
      bus_sel_next = 8'h55;
      bus_addr_next = '0;
    end
    if (seed_read_first) begin
      bus_sel_next = 8'h04 << lane_shift;
      bus_addr_next = '0;
    end
    if (seed_write_first) begin
      bus_sel_next = 8'h02 << lane_shift;
      bus_addr_next = '0;
    end
    if (start) begin
      bus_sel_next = 8'h01;
      bus_addr_next = '0;
    end
    if (!bus_issue)
      bus_sel_next = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_sel <= '0;
      bus_we <= 1'b0;
    end else begin
      bus_sel <= bus_sel_next;
      bus_we <= bus_write;
    end
  end

  always_ff @(posedge clk) begin
    bus_addr <= bus_addr_next;
  end

  eq_clock_gate u_bus_data_gate (
    .clk         (clk),
    .enable      (bus_write),
    .test_enable (scan_en),
    .gated_clk   (bus_data_clk)
  );

  always_ff @(posedge bus_data_clk) begin
    if (load_bus_write)
      bus_wdata <= memory_read_word;
    else
      bus_wdata <= seeded[64*seed_word +: 64];
  end

  // DISTRIBUTION REGISTERS

  logic [7:0] adapt;
  logic adapt_all;
  logic adapt_x;

  assign adapt_all = (phase == PHASE_CMA_ALL) | (phase == PHASE_MMA);
  assign adapt_x = (phase == PHASE_CMA_X);

  for (genvar j = 0; j < 8; j++) begin : g_adapt
    assign adapt[j] = (adapt_all | (adapt_x & (j % 2 == 0))) & !active_hold[j];
  end

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
    tile_adapt <= adapt;
    tile_mma <= (phase == PHASE_MMA);
    tile_mu <= active_mu;
    tile_r_cma <= active_r_cma;
    tile_r_mma0 <= active_r_mma0;
    tile_r_mma1 <= active_r_mma1;
    tile_r_mma2 <= active_r_mma2;
    tile_coef_sel <= bus_sel;
    tile_coef_we <= bus_we;
    tile_coef_addr <= bus_addr;
    tile_coef_wdata <= bus_wdata;
  end

endmodule
