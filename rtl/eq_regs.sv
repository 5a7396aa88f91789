// Compute-side register file, cycle counter, commit control and host access unit.
module eq_regs
  import eq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // host access from the crossing
  input  logic        host_valid,
  input  logic        host_write,
  input  logic [15:2] host_address,
  input  logic [31:0] host_wdata,
  output logic        host_respond,
  output logic        host_error,
  output logic [31:0] host_rdata,

  // sequencer
  input  logic [2:0]  phase,
  input  logic        busy,
  input  logic        operation_done,
  output logic        command_start,
  output logic        command_step,
  output logic        command_stop,
  output logic        command_snapshot,
  output logic        command_reload,
  output logic        command_seed,
  output logic [1:0]  command_slot,
  output logic [2:0]  active_mu,
  output logic [7:0]  active_hold,
  output logic [15:0] active_r_cma,
  output logic [15:0] active_r_mma0,
  output logic [15:0] active_r_mma1,
  output logic [15:0] active_r_mma2,
  output logic [31:0] dur_x_next,       // active value in the next cycle
  output logic [31:0] dur_all_next,

  // coefficient memory host port
  output logic        coef_request,
  output logic        coef_write,
  output logic [7:0]  coef_address,
  output logic [63:0] coef_wdata,
  input  logic        coef_grant,
  input  logic        coef_done,
  input  logic [63:0] coef_rdata,

  // capture
  input  logic        capture_busy,
  input  logic        capture_done,
  input  logic        capture_event,
  output logic        capture_arm,
  output logic        capture_read,
  output logic [1:0]  capture_memory,
  output logic [7:0]  capture_row,
  input  logic        capture_data_valid,
  input  logic [63:0] capture_rdata,

  output logic        irq_level
);

  localparam logic [31:0] ID_VALUE = 32'h5445_0000 + 32'(TAPS * 256 + WPT);

  localparam logic [4:0] REG_ID          = 5'd0;
  localparam logic [4:0] REG_STATUS      = 5'd1;
  localparam logic [4:0] REG_COUNTER     = 5'd2;
  localparam logic [4:0] REG_EFFECTIVE   = 5'd3;
  localparam logic [4:0] REG_APPLY       = 5'd4;
  localparam logic [4:0] REG_COMMAND     = 5'd5;
  localparam logic [4:0] REG_PRESET      = 5'd6;
  localparam logic [4:0] REG_MU          = 5'd8;
  localparam logic [4:0] REG_HOLD        = 5'd9;
  localparam logic [4:0] REG_R_CMA       = 5'd10;
  localparam logic [4:0] REG_R_MMA0      = 5'd11;
  localparam logic [4:0] REG_R_MMA1      = 5'd12;
  localparam logic [4:0] REG_R_MMA2      = 5'd13;
  localparam logic [4:0] REG_DUR_X       = 5'd14;
  localparam logic [4:0] REG_DUR_ALL     = 5'd15;
  localparam logic [4:0] REG_IRQ_ENABLE  = 5'd16;
  localparam logic [4:0] REG_IRQ_STATUS  = 5'd17;

  localparam logic [3:0] CMD_START       = 4'd1;
  localparam logic [3:0] CMD_STEP        = 4'd2;
  localparam logic [3:0] CMD_STOP        = 4'd3;
  localparam logic [3:0] CMD_SNAPSHOT    = 4'd4;
  localparam logic [3:0] CMD_RELOAD      = 4'd5;
  localparam logic [3:0] CMD_SEED        = 4'd6;
  localparam logic [3:0] CMD_ARM         = 4'd7;
  localparam logic [3:0] CMD_SET_COUNTER = 4'd8;

  // ADDRESS DECODE

  logic [4:0] decode_index;
  logic decode_register;
  logic decode_coef;
  logic decode_capture;
  logic decode_error;

  assign decode_index = host_address[6:2];
  assign decode_register = (host_address[15:7] == '0) & (decode_index <= REG_IRQ_STATUS) & (decode_index != 5'd7);
  assign decode_coef = (host_address[15:11] == 5'b00100);
  assign decode_capture = (host_address[15:13] == 3'b010) & (host_address[12:11] != 2'b11);
  assign decode_error = !(decode_register | decode_coef | decode_capture) | (decode_capture & host_write);

  logic perform;
  logic [4:0] index_q;
  logic register_q;
  logic coef_q;
  logic capture_q;
  logic error_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      perform <= 1'b0;
    else
      perform <= host_valid;
  end

  // The host fields stay put between accesses, so the decode registers need no enable.
  always_ff @(posedge clk) begin
    index_q <= decode_index;
    register_q <= decode_register;
    coef_q <= decode_coef;
    capture_q <= decode_capture & !host_write;
    error_q <= decode_error;
  end

  logic register_write;
  logic [17:0] write_select;

  assign register_write = perform & register_q & host_write;

  for (genvar i = 0; i < 18; i++) begin : g_write_select
    assign write_select[i] = register_write & (index_q == 5'(i));
  end

  // HOST REGISTERS

  logic [31:0] apply;
  logic [31:0] counter_preset;
  logic [3:0] irq_enable;

  logic apply_enable;
  logic apply_clk;
  logic preset_enable;
  logic preset_clk;

  assign apply_enable = write_select[REG_APPLY] | !rst_n;
  assign preset_enable = write_select[REG_PRESET] | !rst_n;

  eq_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (apply_enable),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  eq_clock_gate u_preset_gate (
    .clk         (clk),
    .enable      (preset_enable),
    .test_enable (scan_en),
    .gated_clk   (preset_clk)
  );

  always_ff @(posedge apply_clk) begin
    if (!rst_n)
      apply <= '0;
    else
      apply <= host_wdata;
  end

  always_ff @(posedge preset_clk) begin
    if (!rst_n)
      counter_preset <= '0;
    else
      counter_preset <= host_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      irq_enable <= '0;
    else if (write_select[REG_IRQ_ENABLE])
      irq_enable <= host_wdata[3:0];
  end

  // SHADOW REGISTERS

  logic [2:0] pending_mu;
  logic [7:0] pending_hold;
  logic [15:0] pending_r_cma;
  logic [15:0] pending_r_mma0;
  logic [15:0] pending_r_mma1;
  logic [15:0] pending_r_mma2;
  logic [31:0] pending_dur_x;
  logic [31:0] pending_dur_all;
  logic [31:0] active_dur_x;
  logic [31:0] active_dur_all;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_mu <= '0;
      pending_hold <= '0;
    end else begin
      if (write_select[REG_MU])
        pending_mu <= host_wdata[2:0];
      if (write_select[REG_HOLD])
        pending_hold <= host_wdata[7:0];
    end
  end

  logic [5:0] wide_enable;
  logic [5:0] wide_clk;

  assign wide_enable[0] = write_select[REG_R_CMA] | !rst_n;
  assign wide_enable[1] = write_select[REG_R_MMA0] | !rst_n;
  assign wide_enable[2] = write_select[REG_R_MMA1] | !rst_n;
  assign wide_enable[3] = write_select[REG_R_MMA2] | !rst_n;
  assign wide_enable[4] = write_select[REG_DUR_X] | !rst_n;
  assign wide_enable[5] = write_select[REG_DUR_ALL] | !rst_n;

  for (genvar g = 0; g < 6; g++) begin : g_shadow_gate
    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      (wide_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (wide_clk[g])
    );
  end

  always_ff @(posedge wide_clk[0]) begin
    if (!rst_n)
      pending_r_cma <= '0;
    else
      pending_r_cma <= host_wdata[15:0];
  end

  always_ff @(posedge wide_clk[1]) begin
    if (!rst_n)
      pending_r_mma0 <= '0;
    else
      pending_r_mma0 <= host_wdata[15:0];
  end

  always_ff @(posedge wide_clk[2]) begin
    if (!rst_n)
      pending_r_mma1 <= '0;
    else
      pending_r_mma1 <= host_wdata[15:0];
  end

  always_ff @(posedge wide_clk[3]) begin
    if (!rst_n)
      pending_r_mma2 <= '0;
    else
      pending_r_mma2 <= host_wdata[15:0];
  end

  always_ff @(posedge wide_clk[4]) begin
    if (!rst_n)
      pending_dur_x <= '0;
    else
      pending_dur_x <= host_wdata;
  end

  always_ff @(posedge wide_clk[5]) begin
    if (!rst_n)
      pending_dur_all <= '0;
    else
      pending_dur_all <= host_wdata;
  end

  // COUNTER AND COMMIT

  // The commit of cycle A is decided in cycle A-1 and held in a register, because it fans out
  // to every active register and the sequencer. A COMMAND write is performed in the cycle
  // after its decode, or one cycle later when a SET_COUNTER commits in between.
  logic [31:0] counter;
  logic [31:0] counter_plus_one;
  logic apply_ahead;
  logic command_candidate;
  logic command_waiting;
  logic command_write;
  logic command_write_next;
  logic immediate;
  logic late;
  logic armed;
  logic armed_next;
  logic [31:0] armed_apply;
  logic [31:0] armed_apply_next;
  logic [5:0] armed_command;
  logic commit;
  logic commit_next;
  logic [5:0] commit_command;
  logic [3:0] command;
  logic operation_command;
  logic issue;
  logic set_counter;
  logic late_event;
  logic dropped_event;

  assign counter_plus_one = counter + 32'd1;
  assign command = commit_command[3:0];
  assign set_counter = commit & (command == CMD_SET_COUNTER);

  assign command_candidate = write_select[REG_COMMAND] | command_waiting;
  assign command_write_next = command_candidate & !set_counter;

  // A request is late when counter - APPLY lies in 1 to 2^31-1, and it commits at once when
  // that difference is 0 as well, so bit 31 of the difference alone decides.
  assign apply_ahead = 1'((counter_plus_one - apply) >> 31);

  // A COMMAND write in the cycle of an armed commit replaces the armed one.
  assign armed_next = command_write ? !immediate : (armed & !commit);
  assign armed_apply_next = command_write ? apply : armed_apply;
  assign commit_next = command_write_next ? !apply_ahead : (armed_next & (counter_plus_one == armed_apply_next));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_waiting <= 1'b0;
      command_write <= 1'b0;
      commit <= 1'b0;
      armed <= 1'b0;
    end else begin
      command_waiting <= command_candidate & set_counter;
      command_write <= command_write_next;
      commit <= commit_next;
      armed <= armed_next;
    end
  end

  always_ff @(posedge clk) begin
    immediate <= !apply_ahead;
    late <= !apply_ahead & (counter_plus_one != apply);
    if (command_write_next | command_write)
      commit_command <= host_wdata[5:0];
    else
      commit_command <= armed_command;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      counter <= '0;
    else if (set_counter)
      counter <= counter_preset;
    else
      counter <= counter_plus_one;
  end

  logic armed_enable;
  logic armed_clk;

  assign armed_enable = command_write | !rst_n;

  eq_clock_gate u_armed_gate (
    .clk         (clk),
    .enable      (armed_enable),
    .test_enable (scan_en),
    .gated_clk   (armed_clk)
  );

  always_ff @(posedge armed_clk) begin
    if (!rst_n) begin
      armed_apply <= '0;
      armed_command <= '0;
    end else begin
      armed_apply <= apply;
      armed_command <= host_wdata[5:0];
    end
  end

  // COMMANDS

  assign late_event = command_write & late;
  assign command_slot = commit_command[5:4];
  assign operation_command = (command >= CMD_START) & (command <= CMD_SEED);
  assign dropped_event = commit & operation_command & busy;
  assign issue = commit & !busy;

  assign command_start = issue & (command == CMD_START);
  assign command_step = issue & (command == CMD_STEP);
  assign command_stop = issue & (command == CMD_STOP);
  assign command_snapshot = issue & (command == CMD_SNAPSHOT);
  assign command_reload = issue & (command == CMD_RELOAD);
  assign command_seed = issue & (command == CMD_SEED);
  assign capture_arm = commit & (command == CMD_ARM);

  // ACTIVE REGISTERS

  logic [31:0] effective;
  logic active_enable;
  logic active_clk;

  assign active_enable = commit | !rst_n;

  eq_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      effective <= '0;
      active_mu <= '0;
      active_hold <= '0;
      active_r_cma <= '0;
      active_r_mma0 <= '0;
      active_r_mma1 <= '0;
      active_r_mma2 <= '0;
      active_dur_x <= '0;
      active_dur_all <= '0;
    end else begin
      effective <= counter;
      active_mu <= pending_mu;
      active_hold <= pending_hold;
      active_r_cma <= pending_r_cma;
      active_r_mma0 <= pending_r_mma0;
      active_r_mma1 <= pending_r_mma1;
      active_r_mma2 <= pending_r_mma2;
      active_dur_x <= pending_dur_x;
      active_dur_all <= pending_dur_all;
    end
  end

  assign dur_x_next = commit ? pending_dur_x : active_dur_x;
  assign dur_all_next = commit ? pending_dur_all : active_dur_all;

  // INTERRUPTS

  logic [3:0] irq_status;
  logic [3:0] irq_events;
  logic [3:0] irq_clear;

  assign irq_events = {capture_event, dropped_event, late_event, operation_done};
  assign irq_clear = write_select[REG_IRQ_STATUS] ? host_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // REGISTER READ

  logic [31:0] register_rdata;

  always_comb begin
    case (index_q)
      REG_ID:         register_rdata = ID_VALUE;
      REG_STATUS:     register_rdata = {25'd0, capture_done, capture_busy, armed, busy, phase};
      REG_COUNTER:    register_rdata = counter;
      REG_EFFECTIVE:  register_rdata = effective;
      REG_APPLY:      register_rdata = apply;
      REG_PRESET:     register_rdata = counter_preset;
      REG_MU:         register_rdata = {29'd0, pending_mu};
      REG_HOLD:       register_rdata = {24'd0, pending_hold};
      REG_R_CMA:      register_rdata = {16'd0, pending_r_cma};
      REG_R_MMA0:     register_rdata = {16'd0, pending_r_mma0};
      REG_R_MMA1:     register_rdata = {16'd0, pending_r_mma1};
      REG_R_MMA2:     register_rdata = {16'd0, pending_r_mma2};
      REG_DUR_X:      register_rdata = pending_dur_x;
      REG_DUR_ALL:    register_rdata = pending_dur_all;
      REG_IRQ_ENABLE: register_rdata = {28'd0, irq_enable};
      REG_IRQ_STATUS: register_rdata = {28'd0, irq_status};
      default:        register_rdata = '0;
    endcase
  end

  // COEFFICIENT MEMORY ACCESS

  logic [31:0] staging;
  logic staging_write;
  logic staging_clk;
  logic coef_start;

  // A low-half write only fills the staging register. Every other access takes a memory cycle.
  assign staging_write = perform & coef_q & host_write & !host_address[2];
  assign coef_start = perform & coef_q & !staging_write;

  eq_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_write),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= host_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      coef_request <= 1'b0;
    else if (coef_start)
      coef_request <= 1'b1;
    else if (coef_grant)
      coef_request <= 1'b0;
  end

  assign coef_write = host_write;
  assign coef_address = host_address[10:3];
  assign coef_wdata = {host_wdata, staging};

  // CAPTURE MEMORY ACCESS

  logic capture_refused;

  assign capture_refused = perform & capture_q & capture_busy;
  assign capture_read = perform & capture_q & !capture_busy;
  assign capture_memory = host_address[12:11];
  assign capture_row = host_address[10:3];

  // RESPONSE

  logic [63:0] memory_rdata;

  assign memory_rdata = coef_done ? coef_rdata : capture_rdata;
  assign host_error = perform & (error_q | capture_refused);
  assign host_respond = (perform & (register_q | error_q | capture_refused | staging_write)) | coef_done | capture_data_valid;

  logic [31:0] memory_half;

  assign memory_half = host_address[2] ? memory_rdata[63:32] : memory_rdata[31:0];
  assign host_rdata = perform ? register_rdata : memory_half;

endmodule
