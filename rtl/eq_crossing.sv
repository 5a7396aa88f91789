// Request and acknowledge handshake with held data between the fabric and compute clocks.
module eq_crossing (
  input  logic        scan_en,

  // FABRIC SIDE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        request_load,       // hold write and address
  input  logic        request_write,
  input  logic [15:2] request_address,
  input  logic        wdata_load,         // hold write data
  input  logic [31:0] request_wdata,
  input  logic        request_raise,
  input  logic        request_drop,
  output logic        request_free,       // acknowledge seen low
  output logic        response_arrived,   // acknowledge seen high
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        compute_in_reset,
  input  logic        irq_level,
  output logic        irq,

  // COMPUTE SIDE
  input  logic        clk,
  input  logic        rst_n,
  output logic        host_valid,
  output logic        host_write,
  output logic [15:2] host_address,
  output logic [31:0] host_wdata,
  input  logic        host_respond,
  input  logic        host_error,
  input  logic [31:0] host_rdata
);

  // FABRIC HELD REQUEST

  logic held_write;
  logic [15:2] held_address;
  logic [31:0] held_wdata;
  logic address_enable;
  logic address_clk;
  logic wdata_enable;
  logic wdata_clk;

  assign address_enable = request_load & hresetn;
  assign wdata_enable = wdata_load & hresetn;

  eq_clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  eq_clock_gate u_wdata_gate (
    .clk         (hclk),
    .enable      (wdata_enable),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge address_clk) begin
    held_write <= request_write;
    held_address <= request_address;
  end

  always_ff @(posedge wdata_clk) begin
    held_wdata <= request_wdata;
  end

  // FABRIC REQUEST AND SYNCHRONIZERS

  logic request;
  logic acknowledge;
  logic acknowledge_sync;
  logic compute_running;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      request <= 1'b0;
    else
      request <= request_raise | (request & !request_drop);
  end

  eq_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Resets to "running", so an access in the first cycle after hresetn is not refused.
  eq_sync #(
    .RESET_VALUE (1'b1)
  ) u_compute_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (rst_n),
    .q     (compute_running)
  );

  eq_sync u_irq_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (irq_level),
    .q     (irq)
  );

  assign request_free = !acknowledge_sync;
  assign response_arrived = acknowledge_sync;
  assign compute_in_reset = !compute_running;

  // COMPUTE HANDSHAKE

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic request_sync;
  logic withdrawn;
  logic accept;
  logic answer;

  eq_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign accept = (state == IDLE) & request_sync & rst_n;

  // A request dropped by a fabric reset is still performed but never acknowledged, so a new
  // request cannot take its response.
  assign answer = (state == BUSY) & host_respond & request_sync & !withdrawn & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      withdrawn <= 1'b0;
      acknowledge <= 1'b0;
      host_valid <= 1'b0;
    end else begin
      host_valid <= accept;
      case (state)
        IDLE: begin
          withdrawn <= 1'b0;
          if (request_sync)
            state <= BUSY;
        end
        BUSY: begin
          if (!request_sync)
            withdrawn <= 1'b1;
          if (host_respond) begin
            if (answer) begin
              acknowledge <= 1'b1;
              state <= ACKNOWLEDGE;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // COMPUTE HELD REQUEST AND RESPONSE

  logic request_clk;
  logic response_clk;
  logic held_error;
  logic [31:0] held_rdata;

  eq_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    host_write <= held_write;
    host_address <= held_address;
    host_wdata <= held_wdata;
  end

  eq_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    held_error <= host_error;
    held_rdata <= host_rdata;
  end

  assign response_data = held_rdata;
  assign response_error = held_error;

endmodule
