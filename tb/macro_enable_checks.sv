`timescale 1ns/1ps

module macro_enable_checks;
  import eq_pkg::TAPS;

  localparam int NTAP = 2 * TAPS;
  localparam int WPT = (72 * TAPS + 63) / 64;
  localparam int STARTUP_WORD = 32 * WPT;
  localparam int CREDIT_CYCLES = 32;  // a read abandoned by hresetn may still be performed this late
  localparam int LOAD_WATCH = 6;      // cycles from the last startup read until the last LOAD write is back

  int capture_probes = 0;
  int coef_probes = 0;
  int capture_credit [3] = '{0, 0, 0};
  int capture_quiet [3] = '{0, 0, 0};
  int capture_reads = 0;
  bit coef_enable [2] = '{0, 0};
  logic [6:0] coef_address [2] = '{7'd0, 7'd0};
  bit coef_write = 0;
  logic [63:0] coef_wdata = '0;
  int load_reads = 0;
  bit load_dirty = 0;
  int load_watch = 0;
  int load_checks = 0;
  int window_probes [8][NTAP];
  bit window_rose [8][NTAP];
  bit window_armed = 0;                  // set once the first compute reset has acted
  logic [2:0] valid_edges = '0;          // in_valid at the last three rising edges, newest in bit 0
  int window_loads = 0;
  int window_closed_edges = 0;

  // PROBE REGISTRATION

  function automatic int path_index(input string path, input string name, input int count);
    for (int start = 0; start + name.len() <= path.len(); start++) begin
      if (path.substr(start, start + name.len() - 1) != name)
        continue;
      for (int index = start + name.len(); index < path.len(); index++) begin
        if (path[index] >= "0" && path[index] <= "9")
          return path[index] - "0" < count ? path[index] - "0" : -1;
        if (path[index] == ".")
          break;
      end
    end
    return -1;
  endfunction

  function automatic int register_probe(input string path, input bit capture);
    int memory;
    memory = capture ? path_index(path, "capture_mem", 3) : path_index(path, "coef_mem", 2);
    if (memory < 0)
      trieste_eq_tb.fail("macro_probe", {"no memory number in ", path});
    else if (capture)
      capture_probes++;
    else
      coef_probes++;
    return memory;
  endfunction

  function automatic bit window_known(input int tile, input int tap);
    return tile >= 0 && tile < 8 && tap >= 0 && tap < NTAP;
  endfunction

  function automatic void register_window_probe(input string path, input int tile, input int tap);
    if (!window_known(tile, tap))
      trieste_eq_tb.fail("window_probe", $sformatf("no tile and tap in %s (%0d, %0d)", path, tile, tap));
    else
      window_probes[tile][tap]++;
  endfunction

  initial begin
    #1;
    if (capture_probes != 3 || coef_probes != 2)
      trieste_eq_tb.fail("macro_probe", $sformatf("%0d capture and %0d coefficient macros probed, 3 and 2 expected",
                                                  capture_probes, coef_probes));
    for (int tile = 0; tile < 8; tile++)
      for (int tap = 0; tap < NTAP; tap++)
        if (window_probes[tile][tap] != 1)
          trieste_eq_tb.fail("window_probe", $sformatf("%0d probes on the window register of tile %0d tap %0d",
                                                       window_probes[tile][tap], tile, tap));
  end

  final
    $display("macro enables checked over %0d capture reads, %0d LOADs, %0d window loads and %0d edges without a window",
             capture_reads, load_checks, window_loads, window_closed_edges);

  // CAPTURE MEMORY ENABLES

  function automatic bit capture_read_of(input logic [15:0] addr, input int memory);
    return addr[15:13] == 3'b010 && addr[12:11] == 2'(memory);
  endfunction

  // Every address phase of a host read of capture memory m gives m one read enable.
  always @(trieste_eq_tb.addr_phases) begin
    for (int memory = 0; memory < 3; memory++)
      if (!trieste_eq_tb.request_write && capture_read_of(trieste_eq_tb.request_addr, memory))
        capture_credit[memory]++;
  end

  // An enable not used while its read is in flight, or soon after, lapses.
  always @(posedge trieste_eq_tb.clk) begin
    for (int memory = 0; memory < 3; memory++) begin
      if (trieste_eq_tb.bus_request && !trieste_eq_tb.request_write
          && capture_read_of(trieste_eq_tb.request_addr, memory))
        capture_quiet[memory] = 0;
      else if (capture_quiet[memory] < CREDIT_CYCLES)
        capture_quiet[memory]++;
      else
        capture_credit[memory] = 0;
    end
  end

  function automatic void capture_pins(input int memory, input bit enable, input bit write,
                                       input logic [7:0] address);
    if (memory < 0 || !trieste_eq_tb.reset_acted || !enable || write)
      return;
    if (capture_credit[memory] == 0) begin
      trieste_eq_tb.fail("capture_enable", $sformatf("capture memory %0d enabled for row %0d without a host read of it",
                                                     memory, address));
    end else begin
      capture_credit[memory]--;
      capture_reads++;
    end
  endfunction

  // COEFFICIENT READ REGISTER

  function automatic void coef_pins(input int memory, input bit enable, input bit write, input logic [6:0] address,
                                    input logic [63:0] wdata);
    if (memory < 0)
      return;
    coef_enable[memory] = enable;
    coef_address[memory] = address;
    coef_write = write;
    coef_wdata = wdata;
  endfunction

  function automatic bit startup_read(input int word);
    return coef_enable[word / 128] && !coef_enable[1 - word / 128] && !coef_write
           && coef_address[word / 128] == 7'(word % 128);
  endfunction

  // Outside host accesses the macros' write data is the top's read register. A LOAD issues no read, so the
  // register must stay zero from the first startup read until the last bus write has had time to come back.
  always @(negedge trieste_eq_tb.clk) begin
    bit next_read;
    if (!trieste_eq_tb.reset_acted) begin
      load_reads = 0;
      load_watch = 0;
    end else begin
      next_read = startup_read(STARTUP_WORD + load_reads);
      if (!next_read && load_reads > 0) begin
        load_reads = 0;
        next_read = startup_read(STARTUP_WORD);
      end

      if (load_watch > 0) begin
        if (!coef_enable[0] && !coef_enable[1] && coef_wdata != 0)
          trieste_eq_tb.fail("coef_read_register", $sformatf("read register 0x%016h during a LOAD", coef_wdata));
        load_watch--;
      end

      if (next_read) begin
        if (load_reads == 0)
          load_dirty = 0;
        if (coef_wdata != 0)
          load_dirty = 1;
        load_reads++;
        if (load_reads == 2 * WPT) begin
          if (load_dirty)
            trieste_eq_tb.fail("coef_read_register", "read register not zero during the startup reads of a LOAD");
          load_reads = 0;
          load_watch = LOAD_WATCH;
          load_checks++;
        end
      end
    end
  end

  // WINDOW REGISTER CLOCKS

  function automatic void window_clock_rose(input int tile, input int tap);
    if (window_known(tile, tap))
      window_rose[tile][tap] = 1;
  endfunction

  always @(posedge trieste_eq_tb.clk)
    valid_edges = {valid_edges[1:0], trieste_eq_tb.in_valid};

  // A window is valid at edge n only if in_valid was sampled high at edge n-2, through the input register and the
  // feeder's valid register, and a reset can only clear it. The rises of edge n are judged at the falling edge
  // after it, so the order of the processes at the rising edge does not matter.
  always @(negedge trieste_eq_tb.clk) begin
    if (trieste_eq_tb.reset_acted)
      window_armed = 1;
    for (int tile = 0; tile < 8; tile++)
      for (int tap = 0; tap < NTAP; tap++)
        if (window_rose[tile][tap]) begin
          window_rose[tile][tap] = 0;
          if (!window_armed)
            continue;
          if (!valid_edges[2])
            trieste_eq_tb.fail("window_enable",
                               $sformatf("window register of tile %0d tap %0d clocked without a valid window",
                                         tile, tap));
          else
            window_loads++;
        end
    if (window_armed && !valid_edges[2])
      window_closed_edges++;
  end

endmodule

// MACRO PROBES

module capture_memory_probe (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  int memory = -1;

  initial memory = trieste_eq_tb.u_macro_checks.register_probe($sformatf("%m"), 1);

  always @(posedge clk)
    trieste_eq_tb.u_macro_checks.capture_pins(memory, ce_in, we_in, addr_in);

endmodule

module coef_memory_probe (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [6:0]  addr_in,
  input logic [63:0] wd_in
);

  int memory = -1;

  initial memory = trieste_eq_tb.u_macro_checks.register_probe($sformatf("%m"), 0);

  always @(posedge clk)
    trieste_eq_tb.u_macro_checks.coef_pins(memory, ce_in, we_in, addr_in, wd_in);

endmodule

// WINDOW CLOCK PROBE

module window_clock_probe #(
  parameter int TILE = -1,  // from the instance path when not given
  parameter int TAP = -1
) (
  input logic gated_clk
);

  int tile = TILE;
  int tap = TAP;

  initial begin
    if (tile < 0)
      tile = trieste_eq_tb.u_macro_checks.path_index($sformatf("%m"), "g_tile", 8);
    if (tap < 0)
      tap = trieste_eq_tb.u_macro_checks.path_index($sformatf("%m"), "g_tap", 2 * eq_pkg::TAPS);
    trieste_eq_tb.u_macro_checks.register_window_probe($sformatf("%m"), tile, tap);
  end

  always @(posedge gated_clk)
    trieste_eq_tb.u_macro_checks.window_clock_rose(tile, tap);

endmodule

bind trieste_eq_tb macro_enable_checks u_macro_checks ();
bind fakeram_256x64 capture_memory_probe u_enable_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind fakeram7_128x64 coef_memory_probe u_enable_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in),
                                                       .wd_in(wd_in));
bind eq_tile_tap window_clock_probe u_window_probe (.gated_clk(window_clk));
