// AHB-Lite slave on the fabric clock, with word accesses only.
module eq_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [15:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,           // bit 0 separates SEQ from NONSEQ only
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // crossing
  output logic        request_load,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic        wdata_load,
  output logic [31:0] request_wdata,
  output logic        request_raise,
  output logic        request_drop,
  input  logic        request_free,
  input  logic        response_arrived,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        compute_in_reset
);

  typedef enum logic [2:0] {
    READY,
    WRITE_DATA,
    WAIT_FREE,
    WAIT_RESPONSE,
    RESPONSE,
    ERROR
  } state_t;

  state_t state;
  logic error_q;          // response error, and the second ERROR cycle in READY
  logic accept;
  logic bad_transfer;
  logic waiting;
  logic response_enable;
  logic response_clk;

  // ADDRESS PHASE

  assign accept = hreadyout & hsel & hready & htrans[1];
  assign bad_transfer = (hsize != 3'd2) | (haddr[1:0] != 2'b00) | compute_in_reset;
  assign request_load = accept & !bad_transfer;
  assign request_write = hwrite;
  assign request_address = haddr[15:2];
  assign wdata_load = (state == WRITE_DATA);
  assign request_wdata = hwdata;

  // HANDSHAKE

  assign waiting = (state == WRITE_DATA) | (state == WAIT_FREE) | (state == WAIT_RESPONSE);
  assign request_drop = (state == WAIT_RESPONSE) & (response_arrived | compute_in_reset);

  always_comb begin
    request_raise = 1'b0;
    if (!compute_in_reset) begin
      if (accept & !bad_transfer & !hwrite)
        request_raise = request_free;
      else if ((state == WRITE_DATA) | (state == WAIT_FREE))
        request_raise = request_free;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= READY;
      error_q <= 1'b0;
    end else begin
      if (accept) begin
        error_q <= bad_transfer;
        if (bad_transfer)
          state <= ERROR;
        else if (hwrite)
          state <= WRITE_DATA;
        else if (request_free)
          state <= WAIT_RESPONSE;
        else
          state <= WAIT_FREE;
      end else if (waiting & compute_in_reset) begin
        error_q <= 1'b1;
        state <= ERROR;
      end else begin
        case (state)
          WRITE_DATA,
          WAIT_FREE: begin
            if (request_free)
              state <= WAIT_RESPONSE;
            else
              state <= WAIT_FREE;
          end
          WAIT_RESPONSE: begin
            if (response_arrived) begin
              error_q <= response_error;
              state <= RESPONSE;
            end
          end
          RESPONSE,
          ERROR: begin
            state <= READY;
          end
          default: begin
            error_q <= 1'b0;
          end
        endcase
      end
    end
  end

  // RESPONSE

  assign response_enable = (state == WAIT_RESPONSE) & response_arrived & hresetn;

  eq_clock_gate u_response_gate (
    .clk         (hclk),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    hrdata <= response_data;
  end

  // An ERROR takes a cycle with hreadyout low (ERROR, or RESPONSE with error_q) and then
  // a cycle in READY with error_q still set.
  assign hreadyout = (state == READY) | ((state == RESPONSE) & !error_q);
  assign hresp = (state == ERROR) | (((state == RESPONSE) | (state == READY)) & error_q);

endmodule
