// Capture control of the three input capture memories and their host read port.
module eq_capture (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            arm,
  input  logic            sample_valid,
  input  logic            host_read,
  input  logic [1:0]      host_memory,
  input  logic [7:0]      host_row,
  output logic [2:0]      memory_enable,
  output logic            memory_write,
  output logic [7:0]      memory_address,
  input  logic [2:0][63:0] memory_read_data,
  output logic            host_data_valid,
  output logic [63:0]     host_read_data,
  output logic            capture_busy,
  output logic            capture_done,
  output logic            capture_event
);

  logic arm_q;
  logic running;
  logic [7:0] row;
  logic write;
  logic last_write;

  assign write = running & sample_valid;
  assign last_write = write & (row == 8'hFF);
  assign capture_event = last_write;

  // CAPTURE STATE

  // In the cycle after ARM the input register still holds the input of the commit cycle, so
  // writing starts one cycle after the busy flag rises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_q <= 1'b0;
      running <= 1'b0;
      capture_busy <= 1'b0;
      capture_done <= 1'b0;
      row <= '0;
    end else begin
      arm_q <= arm;
      running <= !arm & (arm_q | (running & !last_write));
      if (arm) begin
        capture_busy <= 1'b1;
        capture_done <= 1'b0;
        row <= '0;
      end else begin
        if (last_write) begin
          capture_busy <= 1'b0;
          capture_done <= 1'b1;
        end
        if (write)
          row <= row + 8'd1;
      end
    end
  end

  // HOST READ

  logic host_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_read_q <= 1'b0;
      host_data_valid <= 1'b0;
    end else begin
      host_read_q <= host_read;
      host_data_valid <= host_read_q;
    end
  end

  // host_memory and host_row are held by the crossing until the response.
  assign host_read_data = memory_read_data[host_memory];

  // MEMORY PORTS

  for (genvar m = 0; m < 3; m++) begin : g_enable
    assign memory_enable[m] = write | (host_read_q & (host_memory == 2'(m)));
  end

  assign memory_write = write;
  assign memory_address = write ? row : host_row;

endmodule
