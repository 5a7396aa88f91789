`timescale 1ns/1ps

module trieste_eq_tb;
  import eq_pkg::TAPS;

  // SIZES AND ADDRESSES
  localparam int WPT = (72 * TAPS + 63) / 64;
  localparam logic [31:0] ID_VALUE = 32'h5445_0000 + 32'(TAPS * 256 + WPT);
  localparam int STARTUP_WORD = 32 * WPT;
  localparam int FREE_WORD = 34 * WPT;
  localparam int SCRATCH_WORD = 255;
  localparam int KEPT_WORD = SCRATCH_WORD - 8;  // above the words that random traffic writes
  localparam int MAX_LINES = 1 << 17;
  localparam int MAX_HOST_LINES = 1 << 14;
  localparam int HOST_START_CYCLE = 16;
  localparam real DRIVE_NS = 0.1;  // inputs driven from a rising edge change this long after it

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_COUNTER = 16'h0008;
  localparam logic [15:0] ADDR_EFFECTIVE = 16'h000C;
  localparam logic [15:0] ADDR_APPLY = 16'h0010;
  localparam logic [15:0] ADDR_COMMAND = 16'h0014;
  localparam logic [15:0] ADDR_PRESET = 16'h0018;
  localparam logic [15:0] ADDR_MU = 16'h0020;
  localparam logic [15:0] ADDR_HOLD = 16'h0024;
  localparam logic [15:0] ADDR_R_CMA = 16'h0028;
  localparam logic [15:0] ADDR_DUR_X = 16'h0038;
  localparam logic [15:0] ADDR_DUR_ALL = 16'h003C;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0040;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0044;
  localparam logic [15:0] ADDR_COEF = 16'h2000;
  localparam logic [15:0] ADDR_CAPTURE = 16'h4000;

  localparam logic [15:0] UNMAPPED [10] = '{16'h001C, 16'h0048, 16'h004C, 16'h0100, 16'h1FFC, 16'h2800, 16'h3FFC,
                                            16'h5800, 16'h8000, 16'hFFFC};
  localparam logic [15:0] READABLE [16] = '{16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0018, 16'h0020,
                                            16'h0024, 16'h0028, 16'h002C, 16'h0030, 16'h0034, 16'h0038, 16'h003C,
                                            16'h0040, 16'h0044};
  localparam logic [15:0] RESET_PROBES [12] = '{16'h0004, 16'h000C, 16'h0010, 16'h0020, 16'h0024, 16'h0028,
                                                16'h002C, 16'h0030, 16'h0034, 16'h0038, 16'h003C, 16'h0044};

  localparam logic [3:0] CMD_NOP = 4'd0;
  localparam logic [3:0] CMD_ARM = 4'd7;
  localparam logic [3:0] CMD_SET_COUNTER = 4'd8;

  typedef enum int {OKAY, ERROR, ABANDONED, HUNG} outcome_t;
  typedef enum int {TRAFFIC_IDLE, TRAFFIC_CASE, TRAFFIC_RANDOM} traffic_t;

  // DUT
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic in_valid = 0;
  logic [191:0] in_data = '0;
  wire out_valid;
  wire [127:0] out_data;
  logic hsel = 0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [20:0] scan_in = '0;
  wire [20:0] scan_out;

  assign hready = hreadyout;

  trieste_eq dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  real clk_period = 1.0;
  real hclk_period = 2.5;
  real hclk_offset = 0.37;
  int seed = 1;
  string test_name = "case";
  string case_root = "tests/cases";
  string case_name = "";
  string second_case = "";
  string reset_kind = "compute";

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic [191:0] random_samples();
    return {random32(), random32(), random32(), random32(), random32(), random32()};
  endfunction

  // RUN STATE
  int since_release = -1;  // rising edges with rst_n high, 0 at edge E
  int since_fall = 0;
  int cycle_now = -1;      // the cycle whose second half is running
  bit reset_acted = 0;
  int reset_epoch = 0;
  int hclk_count = 0;
  int fabric_reset_edges = 0;
  traffic_t traffic = TRAFFIC_IDLE;
  bit traffic_stop = 0;
  bit traffic_running = 0;
  bit traffic_irq_quiet = 0;
  int outcome_count [4] = '{0, 0, 0, 0};
  int irq_checks = 0;
  int failures = 0;
  int printed = 0;
  bit finished = 0;

  // VERDICT
  task automatic end_run();
    if (finished)
      return;
    finished = 1;
    $display("AHB transfers: %0d OKAY, %0d ERROR, %0d abandoned", outcome_count[OKAY], outcome_count[ERROR],
             outcome_count[ABANDONED]);
    if (irq_checks > 0)
      $display("irq checked after %0d reads of IRQ_STATUS", irq_checks);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d check(s) failed in test %s", failures, test_name);
    $finish;
  endtask

  function automatic void fail(input string check, input string detail);
    failures++;
    if (printed < 40)
      $display("BENCH FAIL %s: %s (%.3f ns, cycle %0d)", check, detail, $realtime, cycle_now);
    printed++;
  endfunction

  function automatic void note(input string text);
    $display("note: %s", text);
  endfunction

  // A failure ends the run a few cycles later so that the lines after it can be read.
  initial begin
    wait (failures > 0);
    repeat (12) @(posedge clk);
    end_run();
  end

  // CLOCKS
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period) == 0)
      clk_period = 1.0;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0)
      random_state = 32'h1;
    hclk_offset = 0.37 + 0.113 * real'(seed % 17);
    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        #(hclk_offset);
        forever #(hclk_period / 2) hclk = ~hclk;
      end
    join_none
  end

  // COMPUTE CYCLE NUMBERING
  always @(posedge clk) begin
    if (!rst_n) begin
      since_release = -1;
      since_fall++;
      if (since_fall == 1)
        reset_acted = 0;
      if (since_fall == 2)
        note_compute_reset();
      if (since_fall == 4)
        reset_acted = 1;
    end else begin
      since_fall = 0;
      since_release++;
    end
    if (since_release >= 0 && test_mode)
      cycle_now = since_release + 1;
    else
      cycle_now = since_release >= 1 ? since_release - 1 : -1;
  end

  always @(posedge hclk) begin
    hclk_count++;
    if (!hresetn)
      fabric_reset_edges++;
    else
      fabric_reset_edges = 0;
  end

  // REGISTER TRACKING
  logic [31:0] register_value [18];
  bit register_known [18];
  logic [3:0] irq_enable = '0;
  bit irq_enable_known = 1;
  bit irq_low_armed = 0;
  int irq_low_from = 0;
  int irq_register_writes = 0;

  function automatic logic [31:0] register_width(input logic [15:0] addr);
    case (addr)
      ADDR_APPLY, ADDR_PRESET, ADDR_DUR_X, ADDR_DUR_ALL: return 32'hFFFF_FFFF;
      ADDR_MU: return 32'h7;
      ADDR_HOLD: return 32'hFF;
      16'h0028, 16'h002C, 16'h0030, 16'h0034: return 32'hFFFF;
      ADDR_IRQ_ENABLE: return 32'hF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void note_compute_reset();
    for (int index = 0; index < 18; index++) begin
      register_value[index] = '0;
      register_known[index] = 1;
    end
    irq_enable = '0;
    irq_enable_known = 1;
    irq_low_armed = 1;
    irq_low_from = hclk_count + 8;
  endfunction

  function automatic void note_write_start(input logic [15:0] addr);
    if (addr == ADDR_IRQ_ENABLE || addr == ADDR_IRQ_STATUS)
      irq_register_writes++;
    if (addr == ADDR_IRQ_ENABLE) begin
      irq_enable_known = 0;
      irq_low_armed = 0;
    end
    if (addr < 16'h0048)
      register_known[addr[6:2]] = 0;
  endfunction

  function automatic void note_write_done(input logic [15:0] addr, input logic [31:0] data);
    if (addr < 16'h0048 && register_width(addr) != 0) begin
      register_value[addr[6:2]] = data & register_width(addr);
      register_known[addr[6:2]] = 1;
    end
    if (addr == ADDR_IRQ_ENABLE) begin
      irq_enable = data[3:0];
      irq_enable_known = 1;
      if (data[3:0] == 0) begin
        irq_low_armed = 1;
        irq_low_from = hclk_count + 8;
      end
    end
  endfunction

  // IRQ MONITORS
  always @(negedge hclk) begin
    if (fabric_reset_edges > 0 && irq)
      fail("irq_fabric_reset", "irq is high while the slave is in reset");
    if (hresetn && irq_low_armed && hclk_count >= irq_low_from && irq)
      fail("irq_low", $sformatf("irq is high with IRQ_ENABLE = 0x%0h", irq_enable));
  end

  task automatic check_irq_raised(input logic [31:0] status, input string where);
    int epoch;
    int writes;
    if (!irq_enable_known || (status[3:0] & irq_enable) == 0)
      return;
    epoch = reset_epoch;
    writes = irq_register_writes;
    fork
      begin
        automatic int start_epoch = epoch;
        automatic int start_writes = writes;
        automatic int waited = 0;
        automatic bit seen = 0;
        while (waited < 10 && !seen && reset_epoch == start_epoch && irq_register_writes == start_writes) begin
          @(negedge hclk);
          seen = irq;
          waited++;
        end
        irq_checks++;
        if (!seen && waited >= 10)
          fail("irq_raised", $sformatf("%s: IRQ_STATUS 0x%0h with IRQ_ENABLE 0x%0h but irq stayed low", where, status,
                                       irq_enable));
      end
    join_none
  endtask

  // AHB-LITE MASTER
  int addr_phases = 0;
  int last_address_waits = 0;

  task automatic bus_idle();
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    haddr = '0;
  endtask

  // Between transfers the bus sometimes carries a selected IDLE or BUSY, which must get a zero-wait OKAY.
  task automatic bus_idle_noise();
    logic [31:0] pick;
    bus_idle();
    pick = random32();
    if (pick[2:0] == 0) begin
      hsel = 1;
      htrans = pick[3] ? 2'b01 : 2'b00;
      haddr = pick[31:16] & 16'hFFFC;
      hwrite = pick[4];
    end
  endtask

  bit idle_response_due = 0;

  always @(negedge hclk) begin
    if (idle_response_due && hresetn && !(hreadyout && !hresp))
      fail("ahb_idle_response", $sformatf("IDLE or BUSY got hreadyout=%b hresp=%b", hreadyout, hresp));
    idle_response_due = hresetn && hsel && hready && !htrans[1];
  end

  // Transfers and their checks run in one master process, which keeps the generated code small.
  typedef enum int {EXPECT_ANY, EXPECT_OKAY, EXPECT_DATA, EXPECT_ERROR} expectation_t;

  bit bus_claimed = 0;
  bit bus_request = 0;
  bit request_write = 0;
  logic [15:0] request_addr = '0;
  logic [31:0] request_wdata = '0;
  logic [2:0] request_size = 3'd2;
  bit request_aligned = 0;
  int request_limit = 1000;
  expectation_t request_expect = EXPECT_ANY;
  logic [31:0] request_value = '0;
  logic [31:0] request_mask = '0;
  string request_check = "";
  logic [31:0] reply_data = '0;
  outcome_t reply_outcome = OKAY;

  task automatic bus_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, input bit aligned, input int wait_limit,
                              input expectation_t expectation, input logic [31:0] value, input logic [31:0] mask,
                              input string check, output logic [31:0] rdata, output outcome_t outcome);
    wait (!bus_claimed);
    bus_claimed = 1;
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_size = size;
    request_aligned = aligned;
    request_limit = wait_limit;
    request_expect = expectation;
    request_value = value;
    request_mask = mask;
    request_check = check;
    bus_request = 1;
    wait (!bus_request);
    rdata = reply_data;
    outcome = reply_outcome;
    bus_claimed = 0;
  endtask

  task automatic ahb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output outcome_t outcome,
                              input bit aligned = 0, input int wait_limit = 1000);
    bus_transfer(write, addr, wdata, size, aligned, wait_limit, EXPECT_ANY, '0, '0, "", rdata, outcome);
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data, output outcome_t outcome,
                          input bit aligned = 0, input int wait_limit = 1000);
    bus_transfer(0, addr, '0, 3'd2, aligned, wait_limit, EXPECT_ANY, '0, '0, "", data, outcome);
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data, output outcome_t outcome,
                           input bit aligned = 0, input int wait_limit = 1000);
    logic [31:0] unused;
    bus_transfer(1, addr, data, 3'd2, aligned, wait_limit, EXPECT_ANY, '0, '0, "", unused, outcome);
  endtask

  task automatic expect_read(input string check, input logic [15:0] addr, input logic [31:0] value,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    outcome_t outcome;
    bus_transfer(0, addr, '0, 3'd2, 0, 1000, EXPECT_DATA, value, mask, check, data, outcome);
  endtask

  task automatic expect_write(input string check, input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] data;
    outcome_t outcome;
    bus_transfer(1, addr, value, 3'd2, 0, 1000, EXPECT_OKAY, '0, '0, check, data, outcome);
  endtask

  task automatic expect_error(input string check, input bit write, input logic [15:0] addr,
                              input logic [2:0] size = 3'd2);
    logic [31:0] data;
    outcome_t outcome;
    bus_transfer(write, addr, random32(), size, 0, 1000, EXPECT_ERROR, '0, '0, check, data, outcome);
  endtask

  // Both domains out of reset long enough for an access to be served.
  function automatic bit bus_calm();
    return rst_n && hresetn && cycle_now >= HOST_START_CYCLE;
  endfunction

  initial begin : master
    bit first_error;
    bit ready;
    bit response;
    bit done;
    bit calm;
    int epoch;
    int waits;
    forever begin
      wait (bus_request);
      reply_data = '0;
      reply_outcome = HUNG;
      first_error = 0;
      done = 0;
      waits = 0;
      last_address_waits = 0;
      if (!request_aligned) begin
        @(posedge hclk);
        #(DRIVE_NS);
      end
      while (!hresetn) begin
        @(posedge hclk);
        #(DRIVE_NS);
      end
      calm = bus_calm();
      epoch = reset_epoch;

      // address phase
      hsel = 1;
      htrans = 2'b10;
      haddr = request_addr;
      hwrite = request_write;
      hsize = request_size;
      hwdata = random32();
      addr_phases++;
      if (request_write)
        note_write_start(request_addr);
      while (!done) begin
        @(negedge hclk);
        if (!hresetn) begin
          bus_idle();
          reply_outcome = ABANDONED;
          done = 1;
        end else if (hready) begin
          @(posedge hclk);
          #(DRIVE_NS);
          break;
        end else begin
          last_address_waits++;
          if (last_address_waits > request_limit) begin
            fail("ahb_wait_watchdog", $sformatf("address phase at 0x%04h not taken in %0d cycles", request_addr,
                                                request_limit));
            bus_idle();
            done = 1;
          end else begin
            @(posedge hclk);
            #(DRIVE_NS);
          end
        end
      end

      // data phase
      if (!done) begin
        bus_idle_noise();
        hwdata = request_write ? request_wdata : random32();
      end
      while (!done) begin
        @(negedge hclk);
        ready = hreadyout;
        response = hresp;
        if (ready) begin
          if (response && !first_error)
            fail("ahb_error_response", $sformatf("ERROR at 0x%04h ended without its first cycle", request_addr));
          if (!response && first_error)
            fail("ahb_error_response", $sformatf("ERROR at 0x%04h ended with hresp low", request_addr));
          reply_outcome = response ? ERROR : OKAY;
          reply_data = hrdata;
          @(posedge hclk);
          #(DRIVE_NS);
          done = 1;
        end else if (!hresetn) begin
          bus_idle();
          reply_outcome = ABANDONED;
          done = 1;
        end else begin
          if (response && first_error)
            fail("ahb_error_response", $sformatf("ERROR at 0x%04h held hreadyout low for two cycles", request_addr));
          if (!response && first_error)
            fail("ahb_error_response", $sformatf("ERROR at 0x%04h dropped hresp before its second cycle",
                                                 request_addr));
          first_error = response;
          waits++;
          if (waits > request_limit) begin
            fail("ahb_wait_watchdog", $sformatf("transfer at 0x%04h still waiting after %0d cycles", request_addr,
                                                request_limit));
            bus_idle();
            done = 1;
          end else begin
            @(posedge hclk);
            #(DRIVE_NS);
          end
        end
      end

      outcome_count[reply_outcome]++;

      // expected response
      if (request_write && reply_outcome == OKAY && calm && reset_epoch == epoch)
        note_write_done(request_addr, request_wdata);
      case (request_expect)
        EXPECT_OKAY, EXPECT_DATA: begin
          if (reply_outcome != OKAY)
            fail(request_check, $sformatf("%s 0x%04h ended with %s", request_write ? "write" : "read", request_addr,
                                          reply_outcome.name()));
          else if (request_expect == EXPECT_DATA && (reply_data & request_mask) != (request_value & request_mask))
            fail(request_check, $sformatf("read 0x%04h gave 0x%08h, expected 0x%08h mask 0x%08h", request_addr,
                                          reply_data, request_value, request_mask));
        end
        EXPECT_ERROR: begin
          if (reply_outcome != ERROR)
            fail(request_check, $sformatf("%s 0x%04h size %0d ended with %s, expected ERROR",
                                          request_write ? "write" : "read", request_addr, request_size,
                                          reply_outcome.name()));
        end
        default: ;
      endcase
      bus_request = 0;
    end
  end

  // Word a of the coefficient memory as two halves, low half first.
  task automatic write_coef(input string check, input int word, input logic [63:0] value);
    expect_write(check, ADDR_COEF + 16'(8 * word), value[31:0]);
    expect_write(check, ADDR_COEF + 16'(8 * word + 4), value[63:32]);
  endtask

  task automatic read_coef(input string check, input int word, output logic [63:0] value, output bit good);
    outcome_t low_outcome;
    outcome_t high_outcome;
    ahb_read(ADDR_COEF + 16'(8 * word), value[31:0], low_outcome);
    ahb_read(ADDR_COEF + 16'(8 * word + 4), value[63:32], high_outcome);
    good = low_outcome == OKAY && high_outcome == OKAY;
    if (!good)
      fail(check, $sformatf("coefficient word %0d read ended with %s/%s", word, low_outcome.name(),
                            high_outcome.name()));
  endtask

  // CASE FILES
  logic [195:0] stimulus [MAX_LINES];
  logic [131:0] expected [MAX_LINES];
  logic [95:0] program_lines [MAX_HOST_LINES];
  logic [31:0] length_word [1];
  int case_length = 0;
  string loaded_case = "";

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    loaded_case = name;
    case_length = 0;
    foreach (program_lines[line])
      program_lines[line] = {16'hFFFF, 80'h0};
    if (!file_exists({folder, "/length.hex"}) || !file_exists({folder, "/stim.hex"})
        || !file_exists({folder, "/expect.hex"}) || !file_exists({folder, "/host.hex"})) begin
      fail("case_files", {"missing files in ", folder});
      return;
    end
    length_word[0] = '0;
    $readmemh({folder, "/length.hex"}, length_word);
    if (length_word[0] == 0 || length_word[0] > MAX_LINES) begin
      fail("case_files", $sformatf("%s: length %0d out of range", name, length_word[0]));
      return;
    end
    case_length = int'(length_word[0]);
    stimulus[case_length - 1] = '1;
    expected[case_length - 1] = '1;
    $readmemh({folder, "/stim.hex"}, stimulus);
    $readmemh({folder, "/expect.hex"}, expected);
    $readmemh({folder, "/host.hex"}, program_lines);
    if (stimulus[case_length - 1][195:193] != 0 || expected[case_length - 1][131:129] != 0)
      fail("case_files", $sformatf("%s: stim.hex or expect.hex has fewer than %0d lines", name, case_length));
  endtask

  // INPUT DRIVER AND OUTPUT CHECKER
  int shown_after_mismatch = -1;
  bit zero_reported = 0;
  int first_valid_cycle = -1;
  longint valid_cycles = 0;

  always @(negedge clk) begin
    logic [128:0] got;
    logic [128:0] want;
    got = {out_valid, out_data};

    // zero after a compute reset
    if (!rst_n ? since_fall >= 4 : reset_acted && cycle_now <= 7) begin
      if (got != '0 && !zero_reported) begin
        fail("zero_after_reset", $sformatf("out_valid=%b out_data=%032h", out_valid, out_data));
        zero_reported = 1;
      end
    end else
      zero_reported = 0;

    if (traffic == TRAFFIC_CASE && cycle_now >= 0 && cycle_now < case_length) begin
      want = expected[cycle_now][128:0];
      if (shown_after_mismatch >= 0 && shown_after_mismatch < 8) begin
        $display("  cycle %0d expected %b %032h got %b %032h%s", cycle_now, want[128], want[127:0], got[128],
                 got[127:0], got == want ? "" : "  <- differs");
        shown_after_mismatch++;
      end else if (got != want && shown_after_mismatch < 0) begin
        fail("output_vectors", $sformatf("%s cycle %0d: expected valid=%b data=%032h, got valid=%b data=%032h",
                                         loaded_case, cycle_now, want[128], want[127:0], got[128], got[127:0]));
        shown_after_mismatch = 0;
      end
      if (out_valid && first_valid_cycle < 0)
        first_valid_cycle = cycle_now;
      if (out_valid)
        valid_cycles++;
      in_valid = stimulus[cycle_now][192];
      in_data = stimulus[cycle_now][191:0];
    end else if (traffic == TRAFFIC_RANDOM) begin
      in_valid = random_below(4) != 0;
      in_data = random_samples();
    end else begin
      in_valid = 0;
      in_data = random_samples();
    end
  end

  // RESETS
  task automatic compute_reset(input int low_cycles = 16);
    realtime start;
    int count;
    @(negedge clk);
    rst_n = 0;
    reset_epoch++;
    start = $realtime;
    count = 0;
    do begin
      @(negedge clk);
      count++;
    end while (count < low_cycles || $realtime - start < 8 * hclk_period - 0.001);
    rst_n = 1;
    reset_epoch++;
  endtask

  task automatic fabric_reset(input int low_cycles = 4);
    realtime start;
    int count;
    @(posedge hclk);
    #(DRIVE_NS);
    hresetn = 0;
    reset_epoch++;
    start = $realtime;
    count = 0;
    do begin
      @(posedge hclk);
      #(DRIVE_NS);
      count++;
    end while (count < low_cycles || $realtime - start < 8 * clk_period - 0.001);
    hresetn = 1;
    reset_epoch++;
  endtask

  // In test mode rst_n skips the synchronizer, so the period in which it rises is cycle 0. It is therefore
  // released just after a rising edge, and the driver on the falling edge that follows sends line 0.
  task automatic test_mode_reset(input int low_cycles = 16);
    realtime start;
    int count;
    @(negedge clk);
    test_mode = 1;
    rst_n = 0;
    reset_epoch++;
    start = $realtime;
    count = 0;
    do begin
      @(negedge clk);
      count++;
    end while (count < low_cycles || $realtime - start < 8 * hclk_period - 0.001);
    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1;
    reset_epoch++;
    cycle_now = 0;
  endtask

  // Both resets from time zero, then the fabric side first and the compute side a few cycles later.
  task automatic power_on();
    @(negedge clk);
    rst_n = 0;
    hresetn = 0;
    reset_epoch++;
    repeat (30) @(negedge clk);
    @(posedge hclk);
    #(DRIVE_NS);
    hresetn = 1;
    repeat (4) @(negedge clk);
    rst_n = 1;
    reset_epoch++;
  endtask

  // HOST PROGRAM
  int host_line = 0;
  bit host_running = 0;
  bit fabric_reset_planned = 0;
  bit startup_as_reads = 0;
  bit host_go = 0;

  task automatic run_host();
    host_go = 1;
    wait (!host_go);
  endtask

  initial begin : host
    logic [15:0] op;
    logic [15:0] addr;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] data;
    outcome_t outcome;
    int polls;
    forever begin
      wait (host_go);
      host_running = 1;
      for (host_line = 0; host_running && host_line < MAX_HOST_LINES; host_line++) begin
        {op, addr, value, mask} = program_lines[host_line];
        if (op == 16'h0001 && startup_as_reads && addr >= ADDR_COEF + 16'(8 * STARTUP_WORD)
            && addr < ADDR_COEF + 16'(8 * FREE_WORD)) begin
          op = 16'h0002;
          mask = 32'hFFFF_FFFF;
        end
        case (op)
          16'h0000: begin
            host_running = 0;
          end
          16'h0001: begin
            ahb_write(addr, value, outcome);
            if (outcome != OKAY)
              fail("host_write", $sformatf("%s line %0d: write 0x%04h ended with %s", loaded_case, host_line + 1,
                                           addr, outcome.name()));
          end
          16'h0002: begin
            ahb_read(addr, data, outcome);
            if (outcome != OKAY)
              fail("host_read", $sformatf("%s line %0d: read 0x%04h ended with %s", loaded_case, host_line + 1,
                                          addr, outcome.name()));
            else if ((data & mask) != (value & mask))
              fail("host_read", $sformatf("%s line %0d: read 0x%04h gave 0x%08h, expected 0x%08h mask 0x%08h",
                                          loaded_case, host_line + 1, addr, data, value, mask));
            else if (addr == ADDR_IRQ_STATUS)
              check_irq_raised(data, $sformatf("%s line %0d", loaded_case, host_line + 1));
          end
          16'h0003: begin
            if (fabric_reset_planned && longint'(value) - longint'(cycle_now) >= 1000) begin
              fabric_reset_planned = 0;
              fabric_reset_in_case();
            end
            wait (longint'(cycle_now) >= longint'(value));
          end
          16'h0004, 16'h0005: begin
            expect_error($sformatf("host_error_response %s line %0d", loaded_case, host_line + 1), op == 16'h0004,
                         addr, mask[31] ? mask[2:0] : 3'd2);
          end
          16'h0006: begin
            polls = 0;
            do begin
              ahb_read(addr, data, outcome);
              polls++;
              if (outcome != OKAY)
                fail("host_poll", $sformatf("%s line %0d: read 0x%04h ended with %s", loaded_case, host_line + 1,
                                            addr, outcome.name()));
            end while (outcome == OKAY && (data & mask) != (value & mask) && polls < 2000);
            if (outcome == OKAY && (data & mask) != (value & mask))
              fail("host_poll", $sformatf("%s line %0d: 0x%04h still 0x%08h after 2000 reads, want 0x%08h mask 0x%08h",
                                          loaded_case, host_line + 1, addr, data, value, mask));
            else if (outcome == OKAY && addr == ADDR_IRQ_STATUS)
              check_irq_raised(data, $sformatf("%s line %0d", loaded_case, host_line + 1));
          end
          default: begin
            fail("host_program", $sformatf("%s line %0d: op 0x%04h is not defined or END is missing", loaded_case,
                                           host_line + 1, op));
            host_running = 0;
          end
        endcase
      end
      if (host_running)
        fail("host_program", $sformatf("%s: no END", loaded_case));
      host_running = 0;
      host_go = 0;
    end
  end

  // Play the loaded case from the next cycle 0. The caller has just released rst_n.
  task automatic play_case(input bit convert_startup = 0);
    if (cycle_now > (test_mode ? 0 : -1) || rst_n == 0)
      fail("bench_sequence", "a case must start between the release of rst_n and cycle 0");
    startup_as_reads = convert_startup;
    shown_after_mismatch = -1;
    first_valid_cycle = -1;
    valid_cycles = 0;
    traffic = TRAFFIC_CASE;
    wait (cycle_now >= HOST_START_CYCLE && !traffic_running);
    run_host();
    if (cycle_now >= case_length)
      note($sformatf("%s: host program reached END in cycle %0d, after the last stimulus line", loaded_case,
                     cycle_now));
    wait (cycle_now >= case_length);
    traffic = TRAFFIC_IDLE;
    startup_as_reads = 0;
    $display("case %s: %0d cycles compared, %0d with out_valid, host program of %0d lines", loaded_case,
             case_length, valid_cycles, host_line);
  endtask

  // RANDOM TRAFFIC
  task automatic random_operation(input bit irq_quiet);
    logic [31:0] data;
    logic [31:0] counter;
    logic [15:0] addr;
    outcome_t outcome;
    int epoch;
    bit calm;
    int word;
    int choice;
    epoch = reset_epoch;
    calm = bus_calm();
    choice = random_below(12);
    case (choice)
      0, 1: begin
        addr = ADDR_MU + 16'(4 * random_below(8));
        data = (addr == ADDR_DUR_X || addr == ADDR_DUR_ALL) ? 32'(random_below(400)) : random32();
        ahb_write(addr, data, outcome);
      end
      2: begin
        ahb_read(ADDR_COUNTER, counter, outcome);
        if (outcome != OKAY)
          counter = 32'(cycle_now);
        ahb_write(ADDR_APPLY, counter + 32'd20 + 32'(random_below(300)), outcome);
        data = random32() & 32'h3F;
        if (data[3:0] == CMD_SET_COUNTER)
          data[3:0] = CMD_NOP;
        ahb_write(ADDR_COMMAND, data, outcome);
      end
      3: begin
        if (irq_quiet)
          ahb_read(ADDR_STATUS, data, outcome);
        else
          ahb_write(ADDR_IRQ_ENABLE, random32() & 32'hF, outcome);
      end
      4: begin
        if (irq_quiet)
          ahb_read(ADDR_EFFECTIVE, data, outcome);
        else
          ahb_write(ADDR_IRQ_STATUS, random32() & 32'hF, outcome);
      end
      5: begin
        word = FREE_WORD + random_below(SCRATCH_WORD - 16 - FREE_WORD);
        ahb_write(ADDR_COEF + 16'(8 * word), random32(), outcome);
        ahb_write(ADDR_COEF + 16'(8 * word + 4), random32(), outcome);
      end
      6: begin
        ahb_read(ADDR_ID, data, outcome);
        if (outcome == OKAY && data != ID_VALUE)
          fail("id_register", $sformatf("ID read 0x%08h", data));
      end
      7: ahb_read(READABLE[random_below(16)], data, outcome);
      8: ahb_read(ADDR_COEF + 16'(4 * random_below(512)), data, outcome);
      9: ahb_read(ADDR_CAPTURE + 16'(4 * random_below(3 * 512)), data, outcome);
      10: begin
        addr = random_below(2) == 0 ? 16'h0048 + 16'(4 * random_below(100)) : ADDR_ID + 16'(1 + random_below(3));
        ahb_transfer(random32() % 2 == 1, addr, random32(), 3'd2, data, outcome);
        if (calm && reset_epoch == epoch && bus_calm() && outcome != ERROR)
          fail("ahb_error_access", $sformatf("access to 0x%04h ended with %s", addr, outcome.name()));
        return;
      end
      default: repeat (1 + random_below(6)) @(posedge hclk);
    endcase
    if (choice != 9 && choice < 10 && calm && reset_epoch == epoch && bus_calm() && outcome != OKAY)
      fail("ahb_random_access", $sformatf("access ended with %s with both domains running", outcome.name()));
  endtask

  task automatic random_traffic();
    traffic_running = 1;
    while (!traffic_stop)
      random_operation(traffic_irq_quiet);
    traffic_running = 0;
  endtask

  task automatic start_traffic(input bit irq_quiet = 0);
    traffic_stop = 0;
    traffic_irq_quiet = irq_quiet;
    traffic_running = 1;
    fork
      random_traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    wait (!traffic_running);
  endtask

  // DIRECTED AHB CHECKS
  task automatic check_id();
    expect_read("id_register", ADDR_ID, ID_VALUE);
  endtask

  // A late NOP sets LATE at once. With every event enabled irq must follow.
  task automatic raise_late_irq();
    logic [31:0] counter;
    outcome_t outcome;
    expect_write("irq_setup", ADDR_IRQ_ENABLE, 32'hF);
    ahb_read(ADDR_COUNTER, counter, outcome);
    expect_write("irq_setup", ADDR_APPLY, counter - 32'd1000);
    expect_write("irq_setup", ADDR_COMMAND, {28'h0, CMD_NOP});
    expect_read("late_flag", ADDR_IRQ_STATUS, 32'h2, 32'h2);
    wait_irq(1, 12, "irq_raised");
  endtask

  task automatic wait_irq(input bit level, input int limit, input string check);
    int waited;
    waited = 0;
    while (irq != level && waited < limit) begin
      @(negedge hclk);
      waited++;
    end
    if (irq != level)
      fail(check, $sformatf("irq did not go %0d within %0d hclk cycles", level, limit));
  endtask

  task automatic directed_checks();
    logic [31:0] data;
    logic [31:0] effective_before;
    logic [63:0] word_value [6];
    logic [63:0] readback;
    logic [31:0] counter;
    outcome_t outcome;
    bit good;
    int words [6];
    int line_words [16];
    logic [63:0] line_values [16];
    check_id();

    // unused bits read as zero
    expect_write("register_width", ADDR_MU, 32'hFFFF_FFFF);
    expect_read("register_width", ADDR_MU, 32'h7);
    expect_write("register_width", ADDR_HOLD, 32'hFFFF_FFFF);
    expect_read("register_width", ADDR_HOLD, 32'hFF);
    for (int index = 0; index < 4; index++) begin
      expect_write("register_width", ADDR_R_CMA + 16'(4 * index), 32'hFFFF_FFFF);
      expect_read("register_width", ADDR_R_CMA + 16'(4 * index), 32'hFFFF);
    end
    expect_write("register_width", ADDR_DUR_X, 32'hDEAD_BEEF);
    expect_read("register_width", ADDR_DUR_X, 32'hDEAD_BEEF);
    expect_write("register_width", ADDR_DUR_ALL, 32'h8765_4321);
    expect_read("register_width", ADDR_DUR_ALL, 32'h8765_4321);
    expect_write("register_width", ADDR_IRQ_ENABLE, 32'hFFFF_FFF0);
    expect_read("register_width", ADDR_IRQ_ENABLE, 32'h0);
    expect_write("register_width", ADDR_APPLY, 32'hC001_D00D);
    expect_read("register_width", ADDR_APPLY, 32'hC001_D00D);
    expect_write("register_width", ADDR_PRESET, 32'h1234_5678);
    expect_read("register_width", ADDR_PRESET, 32'h1234_5678);

    // read-only registers ignore writes
    expect_write("read_only_write", ADDR_ID, 32'h0);
    check_id();
    ahb_read(ADDR_EFFECTIVE, effective_before, outcome);
    expect_write("read_only_write", ADDR_EFFECTIVE, ~effective_before);
    expect_write("read_only_write", ADDR_STATUS, 32'hFFFF_FFFF);
    expect_write("read_only_write", ADDR_COUNTER, 32'h0);
    expect_read("read_only_write", ADDR_EFFECTIVE, effective_before);

    // transfer size other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_error("bad_hsize", 0, ADDR_ID, 3'(size));
      expect_error("bad_hsize", 1, ADDR_PRESET, 3'(size));
      expect_error("bad_hsize", 1, ADDR_COEF + 16'(8 * SCRATCH_WORD), 3'(size));
    end
    expect_read("bad_hsize", ADDR_PRESET, 32'h1234_5678);

    // misaligned addresses
    for (int offset = 1; offset < 4; offset++) begin
      expect_error("misaligned", 0, ADDR_ID + 16'(offset));
      expect_error("misaligned", 1, ADDR_APPLY + 16'(offset));
      expect_error("misaligned", 0, ADDR_COEF + 16'(offset));
      expect_error("misaligned", 0, ADDR_CAPTURE + 16'(offset));
    end
    expect_read("misaligned", ADDR_APPLY, 32'hC001_D00D);

    // unmapped addresses
    foreach (UNMAPPED[index]) begin
      expect_error("unmapped", 0, UNMAPPED[index]);
      expect_error("unmapped", 1, UNMAPPED[index]);
    end
    expect_read("unmapped", ADDR_PRESET, 32'h1234_5678);

    // capture memory takes no writes
    expect_error("capture_write", 1, ADDR_CAPTURE);
    expect_error("capture_write", 1, ADDR_CAPTURE + 16'h0804);
    expect_error("capture_write", 1, ADDR_CAPTURE + 16'h17FC);

    // coefficient memory round trip
    words = '{FREE_WORD, FREE_WORD + 1, 230, 241, 254, SCRATCH_WORD};
    foreach (words[index]) begin
      word_value[index] = {random32(), random32()};
      write_coef("coef_round_trip", words[index], word_value[index]);
    end
    foreach (words[index]) begin
      read_coef("coef_round_trip", words[index], readback, good);
      if (good && readback != word_value[index])
        fail("coef_round_trip", $sformatf("word %0d read 0x%016h, wrote 0x%016h", words[index], readback,
                                          word_value[index]));
    end

    // a word of each macro and the words one address bit away
    foreach (line_words[index]) begin
      line_words[index] = (index < 8 ? 8'h55 : 8'hD5) ^ (index % 8 == 0 ? 8'h00 : 8'(1 << (index % 8 - 1)));
      line_values[index] = {random32(), random32()};
      write_coef("coef_address_lines", line_words[index], line_values[index]);
    end
    foreach (line_words[index]) begin
      read_coef("coef_address_lines", line_words[index], readback, good);
      if (good && readback != line_values[index])
        fail("coef_address_lines", $sformatf("word %0d read 0x%016h, wrote 0x%016h", line_words[index], readback,
                                             line_values[index]));
    end

    // The high half goes out with whatever low half was staged last.
    expect_write("coef_staging", ADDR_COEF + 16'(8 * words[0]), 32'hAAAA_0001);
    expect_write("coef_staging", ADDR_COEF + 16'(8 * words[1]), 32'hBBBB_0002);
    expect_write("coef_staging", ADDR_COEF + 16'(8 * words[0] + 4), 32'hCCCC_0003);
    read_coef("coef_staging", words[0], readback, good);
    if (good && readback != 64'hCCCC_0003_BBBB_0002)
      fail("coef_staging", $sformatf("word %0d read 0x%016h, expected 0xcccc0003bbbb0002", words[0], readback));
    read_coef("coef_staging", words[1], readback, good);
    if (good && readback != word_value[1])
      fail("coef_staging", $sformatf("word %0d changed to 0x%016h by a low-half write", words[1], readback));

    // capture memory is locked while a capture runs (no input is valid from here on)
    ahb_read(ADDR_COUNTER, counter, outcome);
    expect_write("capture_busy", ADDR_APPLY, counter - 32'd5000);
    expect_write("capture_busy", ADDR_COMMAND, {28'h0, CMD_ARM});
    expect_read("capture_busy", ADDR_STATUS, 32'h20, 32'h60);
    expect_error("capture_busy", 0, ADDR_CAPTURE + 16'h0008);
    expect_error("capture_busy", 0, ADDR_CAPTURE + 16'h1004);
    expect_write("irq_setup", ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // FABRIC RESET DURING A CASE
  // Placed in a long WAIT of the program, so the program keeps its timing and the outputs are still compared.
  task automatic fabric_reset_in_case();
    logic [31:0] data;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] readback;
    outcome_t outcome;
    int phases;
    int delay;
    int abandoned;
    bit good;
    note($sformatf("fabric reset during %s in cycle %0d", loaded_case, cycle_now));
    read_coef("fabric_reset", SCRATCH_WORD, old_word, good);

    // reset in the middle of a read
    delay = random_below(3);
    phases = addr_phases;
    abandoned = outcome_count[ABANDONED];
    fork
      begin
        for (int index = 0; index < 4; index++) begin
          ahb_read(ADDR_ID, data, outcome);
          if (outcome == OKAY && data != ID_VALUE)
            fail("fabric_reset", $sformatf("ID read 0x%08h around the reset", data));
          if (outcome == ERROR)
            fail("fabric_reset", "ID read ended with ERROR around a fabric reset");
        end
      end
      begin
        wait (addr_phases >= phases + 2);
        repeat (delay) @(posedge hclk);
        fabric_reset();
      end
    join
    if (outcome_count[ABANDONED] == abandoned)
      fail("fabric_reset", "the reset met no transfer in flight");

    // read in the first cycle after the reset
    fabric_reset();
    ahb_read(ADDR_APPLY, data, outcome, 1);
    check_first_cycle("read", outcome);
    if (outcome == OKAY && register_known[ADDR_APPLY[6:2]] && data != register_value[ADDR_APPLY[6:2]])
      fail("fabric_reset", $sformatf("APPLY read 0x%08h after the reset, 0x%08h before",
                                     data, register_value[ADDR_APPLY[6:2]]));

    // write in the first cycle after the reset
    new_word = {random32(), random32()};
    fabric_reset();
    ahb_write(ADDR_COEF + 16'(8 * SCRATCH_WORD), new_word[31:0], outcome, 1);
    check_first_cycle("write", outcome);
    expect_write("fabric_reset", ADDR_COEF + 16'(8 * SCRATCH_WORD + 4), new_word[63:32]);
    read_coef("fabric_reset", SCRATCH_WORD, readback, good);
    if (good && readback != new_word)
      fail("fabric_reset", $sformatf("scratch word read 0x%016h, wrote 0x%016h", readback, new_word));
    if (good)
      write_coef("fabric_reset", SCRATCH_WORD, old_word);
    check_id();
  endtask

  task automatic check_first_cycle(input string what, input outcome_t outcome);
    if (last_address_waits != 0)
      fail("first_cycle_access", $sformatf("%s after hresetn rose was not taken in the first cycle", what));
    if (outcome != OKAY)
      fail("first_cycle_access", $sformatf("%s after hresetn rose ended with %s", what, outcome.name()));
  endtask

  // TESTS
  task automatic test_case();
    load_case(case_name);
    power_on();
    play_case();
    check_id();
    if (case_name == "capture")
      directed_checks();
    if (second_case != "") begin
      load_case(second_case);
      power_on();
      play_case();
      check_id();
    end
  endtask

  task automatic test_workload();
    longint figure;
    int window;
    load_case(case_name);
    power_on();
    play_case();
    window = case_length - first_valid_cycle;
    if (first_valid_cycle < 0 || window < 1000) begin
      fail("throughput", $sformatf("only %0d cycles after the first output", window));
      return;
    end
    figure = 1000 * 8 * valid_cycles / window;
    $display("FIGURE symbols_per_kcycle %0d", figure);
    $display("FIGURE cycles %0d", case_length);
    if (figure < 8000)
      fail("throughput", $sformatf("%0d symbols per 1000 cycles, 8000 required", figure));
  endtask

  // rst_n alone in mid-traffic, first in test mode and then through the synchronizer, each time followed by a
  // replay of short_start from the new cycle 0
  task automatic test_reset_compute();
    logic [31:0] data;
    outcome_t outcome;
    int low_cycles;
    int errors_seen;
    realtime start;
    realtime longest;
    logic [63:0] kept [4];
    logic [63:0] readback;
    bit good;
    load_case("short_start");
    power_on();
    play_case();

    // free words that must survive both resets
    foreach (kept[index]) begin
      kept[index] = {random32(), random32()};
      write_coef("memory_kept", KEPT_WORD + index, kept[index]);
    end

    // test mode, replay from the cycle that ends at edge E
    traffic = TRAFFIC_RANDOM;
    start_traffic(1);
    repeat (100 + random_below(200)) @(negedge clk);
    load_case("short_start");
    note("rst_n in test mode");
    traffic_stop = 1;
    test_mode_reset(16 + random_below(16));
    play_case(1);

    traffic = TRAFFIC_RANDOM;
    raise_late_irq();
    start_traffic(1);
    repeat (100 + random_below(200)) @(negedge clk);

    // reset in mid-traffic, long enough for accesses inside it
    low_cycles = 120 + random_below(40);
    rst_n = 0;
    reset_epoch++;
    note($sformatf("rst_n low for %0d cycles", low_cycles));
    stop_traffic();
    wait_irq(0, 12, "irq_compute_reset");

    // Test mode ends only once the synchronizer output is low as well, so the domain stays in reset.
    wait (since_fall >= 4);
    @(negedge clk);
    test_mode = 0;

    // Every access must end with ERROR well before rst_n rises, not when the domain comes back.
    wait (since_fall >= 10);
    errors_seen = 0;
    longest = 0;
    while (since_fall < low_cycles - 60) begin
      start = $realtime;
      case (errors_seen % 4)
        0: ahb_read(ADDR_ID, data, outcome, 0, 20);
        1: ahb_write(ADDR_MU, random32(), outcome, 0, 20);
        2: ahb_read(ADDR_COEF + 16'(8 * STARTUP_WORD), data, outcome, 0, 20);
        default: ahb_write(ADDR_COEF + 16'(8 * SCRATCH_WORD + 4), random32(), outcome, 0, 20);
      endcase
      if (outcome != ERROR)
        fail("access_in_compute_reset", $sformatf("access %0d ended with %s", errors_seen, outcome.name()));
      if ($realtime - start > longest)
        longest = $realtime - start;
      errors_seen++;
    end
    note($sformatf("%0d accesses during the compute reset, the longest took %.1f ns", errors_seen, longest));
    wait (since_fall >= low_cycles);
    @(negedge clk);
    load_case("short_start");
    rst_n = 1;
    reset_epoch++;
    play_case(1);
    foreach (kept[index]) begin
      read_coef("memory_kept", KEPT_WORD + index, readback, good);
      if (good && readback != kept[index])
        fail("memory_kept", $sformatf("word %0d read 0x%016h after rst_n, held 0x%016h", KEPT_WORD + index,
                                      readback, kept[index]));
    end
    check_id();
    reset_first_sweep();
  endtask

  // hresetn alone while a case runs
  task automatic test_reset_fabric();
    load_case(case_name == "" ? "qpsk_startup" : case_name);
    power_on();
    fabric_reset_planned = 1;
    play_case();
    if (fabric_reset_planned)
      fail("fabric_reset", $sformatf("%s has no WAIT long enough to hold the fabric reset", loaded_case));
    check_id();
  endtask

  // Both resets at their minimum lengths, alone and together, from random states
  task automatic test_reset_min();
    logic [31:0] counter_before;
    logic [31:0] counter_after;
    outcome_t outcome;
    int kind;
    int first_before;
    int last_before;
    int first_after;
    longint elapsed;
    load_case("short_start");
    power_on();
    play_case();
    for (int round = 0; round < 6; round++) begin
      kind = (round + seed) % 3;
      traffic = TRAFFIC_RANDOM;
      expect_write("random_state", ADDR_PRESET, random32());
      if (kind == 1) begin
        raise_late_irq();
        first_before = cycle_now;
        ahb_read(ADDR_COUNTER, counter_before, outcome);
        last_before = cycle_now;
      end
      start_traffic(kind == 1);
      repeat (100 + random_below(200)) @(negedge clk);
      case (kind)
        0: begin
          note("minimum rst_n from a random state");
          traffic_stop = 1;
          compute_reset();
        end
        1: begin
          note("minimum hresetn from a random state");
          fabric_reset();
        end
        default: begin
          note("minimum rst_n and hresetn together from a random state");
          traffic_stop = 1;
          fork
            compute_reset();
            begin
              repeat (random_below(2)) @(posedge hclk);
              fabric_reset();
            end
          join
        end
      endcase
      if (kind == 1) begin
        // the compute side ran on through the fabric reset
        wait_irq(1, 12, "irq_after_fabric_reset");
        stop_traffic();
        expect_read("fabric_reset", ADDR_PRESET, register_value[ADDR_PRESET[6:2]]);
        first_after = cycle_now;
        ahb_read(ADDR_COUNTER, counter_after, outcome);
        elapsed = longint'(counter_after - counter_before);
        if (outcome != OKAY || elapsed < first_after - last_before || elapsed > cycle_now - first_before)
          fail("fabric_reset", $sformatf("COUNTER went from 0x%08h to 0x%08h (%s) across the fabric reset",
                                         counter_before, counter_after, outcome.name()));
        expect_write("fabric_reset", ADDR_IRQ_STATUS, 32'hF);
        expect_write("fabric_reset", ADDR_IRQ_ENABLE, 32'h0);
        traffic = TRAFFIC_IDLE;
      end else begin
        load_case("short_start");
        if (cycle_now >= 0) begin
          fail("bench_sequence", "reset released too early for the replay");
          return;
        end
        play_case(1);
      end
    end
    check_id();
    reset_first_sweep();
  endtask

  // A reset asserted in every cycle of a crossing transfer
  int register_probe = 0;

  task automatic apply_reset(input int offset);
    case (reset_kind)
      "compute": begin
        repeat (offset) @(negedge clk);
        compute_reset();
      end
      "fabric": begin
        repeat (offset) @(posedge hclk);
        fabric_reset();
        first_access_after_fabric_reset();
      end
      default: begin
        repeat (offset) @(negedge clk);
        fork
          compute_reset();
          begin
            fabric_reset();
            first_access_after_fabric_reset();
          end
        join
      end
    endcase
  endtask

  // The swept transfer was abandoned when hresetn fell, so the bus is free here.
  task automatic first_access_after_fabric_reset();
    logic [31:0] data;
    outcome_t outcome;
    ahb_read(ADDR_ID, data, outcome, 1, 200);
    if (last_address_waits != 0)
      fail("first_cycle_access", "read after hresetn rose was not taken in the first cycle");
    if (outcome == OKAY && data != ID_VALUE)
      fail("first_cycle_access", $sformatf("ID read 0x%08h after hresetn rose", data));
    if (outcome != OKAY && (reset_kind == "fabric" || outcome != ERROR))
      fail("first_cycle_access", $sformatf("read after hresetn rose ended with %s", outcome.name()));
  endtask

  task automatic measure_transfer(input int target, output int clk_span, output int hclk_span);
    logic [31:0] data;
    outcome_t outcome;
    realtime start;
    @(posedge hclk);
    #(DRIVE_NS);
    start = $realtime;
    case (target)
      0: ahb_write(ADDR_PRESET, random32(), outcome, 1);
      1: ahb_read(ADDR_PRESET, data, outcome, 1);
      2: ahb_write(ADDR_COEF + 16'(8 * SCRATCH_WORD + 4), random32(), outcome, 1);
      default: ahb_read(ADDR_COEF + 16'(8 * SCRATCH_WORD), data, outcome, 1);
    endcase
    if (outcome != OKAY)
      fail("reset_sweep", $sformatf("plain transfer %0d ended with %s", target, outcome.name()));
    clk_span = int'(($realtime - start) / clk_period) + 1;
    hclk_span = int'(($realtime - start) / hclk_period) + 1;
  endtask

  task automatic sweep_one(input int target, input int offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;
    logic [31:0] data;
    logic [31:0] readback;
    outcome_t outcome;
    outcome_t readback_outcome;
    int phases;
    int counter_before;
    bit good;
    bit compute_hit;
    compute_hit = reset_kind != "fabric";

    // random state, then a known old value
    random_operation(0);
    old_value = random32();
    old_word = {random32(), random32()};
    new_value = random32();
    new_word = {random32(), random32()};
    if (target < 2) begin
      expect_write("reset_sweep_setup", ADDR_PRESET, old_value);
      expect_read("reset_sweep_setup", ADDR_PRESET, old_value);
    end else begin
      write_coef("reset_sweep_setup", SCRATCH_WORD, old_word);
      if (target == 2)
        expect_write("reset_sweep_setup", ADDR_COEF + 16'(8 * SCRATCH_WORD), new_word[31:0]);
    end

    // the transfer and the reset
    phases = addr_phases;
    @(posedge hclk);
    #(DRIVE_NS);
    fork
      case (target)
        0: ahb_write(ADDR_PRESET, new_value, outcome, 1, 200);
        1: ahb_read(ADDR_PRESET, data, outcome, 1, 200);
        2: ahb_write(ADDR_COEF + 16'(8 * SCRATCH_WORD + 4), new_word[63:32], outcome, 1, 200);
        default: ahb_read(ADDR_COEF + 16'(8 * SCRATCH_WORD), data, outcome, 1, 200);
      endcase
      begin
        wait (addr_phases != phases);
        apply_reset(offset);
      end
    join
    if (outcome == HUNG)
      return;
    if (outcome == ABANDONED && reset_kind == "compute")
      fail("reset_sweep", "transfer abandoned without a fabric reset");
    if (outcome == ERROR && reset_kind == "fabric")
      fail("reset_sweep", $sformatf("transfer %0d ended with ERROR at offset %0d under a fabric reset", target,
                                    offset));
    if (outcome == OKAY && target == 1 && data != old_value)
      fail("reset_read_data", $sformatf("PRESET read 0x%08h with OKAY at offset %0d, held 0x%08h", data, offset,
                                        old_value));
    if (outcome == OKAY && target == 3 && data != old_word[31:0])
      fail("reset_read_data", $sformatf("coefficient read 0x%08h with OKAY at offset %0d, held 0x%08h", data,
                                        offset, old_word[31:0]));

    // read back once both domains run again
    wait (rst_n && hresetn && cycle_now >= HOST_START_CYCLE);
    if (target < 2) begin
      ahb_read(ADDR_PRESET, readback, readback_outcome);
      if (readback_outcome != OKAY)
        fail("reset_write_atomic", $sformatf("PRESET read back ended with %s", readback_outcome.name()));
      else if (compute_hit && readback != 0)
        fail("register_reset_value", $sformatf("PRESET 0x%08h after rst_n (offset %0d)", readback, offset));
      else if (!compute_hit && readback != old_value && readback != new_value)
        fail("reset_write_atomic", $sformatf("PRESET 0x%08h, neither 0x%08h nor 0x%08h (offset %0d)", readback,
                                             old_value, new_value, offset));
      else if (!compute_hit && target == 0 && outcome == OKAY && readback != new_value)
        fail("reset_write_atomic", $sformatf("PRESET write ended OKAY but reads 0x%08h (offset %0d)", readback,
                                             offset));
    end else begin
      read_coef("reset_write_atomic", SCRATCH_WORD, word, good);
      if (good && target == 2 && word != old_word && word != new_word)
        fail("reset_write_atomic", $sformatf("word 0x%016h, neither 0x%016h nor 0x%016h (offset %0d)", word,
                                             old_word, new_word, offset));
      else if (good && target == 2 && outcome == OKAY && word != new_word)
        fail("reset_write_atomic", $sformatf("write ended OKAY but word reads 0x%016h (offset %0d)", word, offset));
      else if (good && target == 3 && word != old_word)
        fail("memory_kept", $sformatf("word 0x%016h after the reset, held 0x%016h", word, old_word));
    end

    // reset values and the counter after a compute reset
    if (compute_hit) begin
      expect_read("register_reset_value", RESET_PROBES[register_probe], 32'h0);
      register_probe = (register_probe + 1) % 12;
      counter_before = cycle_now;
      ahb_read(ADDR_COUNTER, data, readback_outcome);
      if (readback_outcome != OKAY || int'(data) < counter_before || int'(data) > cycle_now)
        fail("counter_after_reset", $sformatf("COUNTER 0x%08h (%s) between cycles %0d and %0d", data,
                                              readback_outcome.name(), counter_before, cycle_now));
    end
  endtask

  task automatic test_reset_sweep();
    int clk_span;
    int hclk_span;
    int last_offset;
    int sweeps;
    power_on();
    traffic = TRAFFIC_RANDOM;
    wait (cycle_now >= HOST_START_CYCLE);
    sweeps = 0;
    for (int target = 0; target < 4; target++) begin
      measure_transfer(target, clk_span, hclk_span);
      last_offset = reset_kind == "fabric" ? hclk_span + 1 : clk_span + 2;
      note($sformatf("transfer %0d takes %0d clk or %0d hclk cycles, reset swept over offsets 0 to %0d", target,
                     clk_span, hclk_span, last_offset));
      for (int offset = 0; offset <= last_offset; offset++) begin
        sweep_one(target, offset);
        sweeps++;
        if (failures > 0)
          return;
      end
    end
    note($sformatf("%0d resets (%s) swept over transfers", sweeps, reset_kind));
  endtask

  // rst_n alone at its minimum length, then one access sampled at the n-th hclk edge after edge E+1. The slave sees
  // the release at the second or third such edge, so an access at edge 1 or 2 ends with ERROR, one at edge 3 may
  // end either way and a later one is served.
  localparam int RELEASE_SEEN_EDGE = 3;
  bit first_phases [int];

  task automatic first_access_round(input bit write, input int edge_index);
    logic [31:0] data;
    logic [2:0] value;
    outcome_t outcome;
    realtime fall;
    realtime last_edge;
    realtime release_time;
    string what;
    value = 3'(1 + random_below(7));
    if (write)
      what = "MU write";
    else
      what = "ID read";
    @(negedge clk);
    rst_n = 0;
    reset_epoch++;
    fall = $realtime;
    while ($realtime - fall < 15.5 * clk_period || $realtime - fall < 8 * hclk_period)
      @(negedge clk);

    // rst_n rises at the first falling clk edge after an hclk edge, so E+1 comes before the next hclk edge, which
    // is then edge 1. The master drives just after an hclk edge.
    @(posedge hclk);
    last_edge = $realtime;
    fork
      begin
        @(negedge clk);
        rst_n = 1;
        reset_epoch++;
        release_time = $realtime;
      end
      begin
        #(DRIVE_NS);
        repeat (edge_index - 1) begin
          @(posedge hclk);
          #(DRIVE_NS);
        end
        if (write)
          ahb_write(ADDR_MU, 32'(value), outcome, 1, 200);
        else
          ahb_read(ADDR_ID, data, outcome, 1, 200);
      end
    join
    if (release_time + 1.5 * clk_period >= last_edge + hclk_period)
      fail("bench_sequence", "E+1 does not come before the first hclk edge of the round");
    first_phases[int'(10.0 * (release_time - last_edge))] = 1;
    if (last_address_waits != 0)
      fail("bench_sequence", "address phase was not taken at once");
    if (edge_index < RELEASE_SEEN_EDGE && outcome != ERROR)
      fail("first_access_after_rst_n", $sformatf("%s at hclk edge %0d after E+1 ended with %s", what, edge_index,
                                                 outcome.name()));
    if (edge_index > RELEASE_SEEN_EDGE && outcome != OKAY)
      fail("first_access_after_rst_n", $sformatf("%s at hclk edge %0d after E+1 ended with %s", what, edge_index,
                                                 outcome.name()));
    if (!write && outcome == OKAY && data != ID_VALUE)
      fail("first_access_after_rst_n", $sformatf("ID read at hclk edge %0d after E+1 gave 0x%08h", edge_index,
                                                 data));
    wait (cycle_now >= HOST_START_CYCLE);
    if (write)
      expect_read("first_access_after_rst_n", ADDR_MU, outcome == OKAY ? 32'(value) : 32'h0);
    else
      check_id();
  endtask

  task automatic reset_first_sweep();
    traffic = TRAFFIC_IDLE;
    wait (rst_n && hresetn && cycle_now >= HOST_START_CYCLE);
    for (int edge_index = 1; edge_index <= RELEASE_SEEN_EDGE + 3; edge_index++) begin
      first_access_round(1, edge_index);
      first_access_round(0, edge_index);
      if (failures > 0)
        return;
    end
    note($sformatf("accesses at hclk edges 1 to %0d after rst_n, released at %0d phases against hclk",
                   RELEASE_SEEN_EDGE + 3, first_phases.num()));
  endtask

  // MAIN
  realtime watchdog_ns = 400_000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case2=%s", second_case));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("reset=%s", reset_kind));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    for (int index = 0; index < 18; index++) begin
      register_value[index] = '0;
      register_known[index] = 1;
    end
    fork
      begin
        #(watchdog_ns);
        fail("global_watchdog", $sformatf("test %s still running after %.0f ns", test_name, watchdog_ns));
        end_run();
      end
    join_none
    $display("test %s case %s seed %0d clk %.3f ns hclk %.3f ns offset %.3f ns", test_name, case_name, seed,
             clk_period, hclk_period, hclk_offset);
    case (test_name)
      "case": test_case();
      "workload": test_workload();
      "reset_compute": test_reset_compute();
      "reset_fabric": test_reset_fabric();
      "reset_min": test_reset_min();
      "reset_sweep": test_reset_sweep();
      default: begin
        if (case_name == "")
          fail("plusargs", {"unknown test ", test_name});
        else
          test_case();
      end
    endcase
    repeat (4) @(posedge clk);
    end_run();
  end

endmodule
