// Carry-save reduction of a set of terms to a sum and carry pair, modulo 2^WIDTH.
module eq_tile_compress #(
  parameter int TERMS = 3,
  parameter int WIDTH = 18
) (
  input  logic [TERMS-1:0][WIDTH-1:0] terms,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  // Terms left after a number of full-adder levels, each taking three terms to two.
  function automatic int count_after(input int levels);
    int count;
    count = TERMS;
    for (int l = 0; l < levels; l++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (count_after(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = count_after(l);

    logic [COUNT-1:0][WIDTH-1:0] row;

    if (l == 0) begin : g_input
      assign row = terms;
    end else begin : g_adders
      localparam int ABOVE = count_after(l - 1);
      localparam int TRIPLES = ABOVE / 3;

      for (genvar k = 0; k < TRIPLES; k++) begin : g_full_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[l-1].row[3*k];
        assign b = g_level[l-1].row[3*k+1];
        assign c = g_level[l-1].row[3*k+2];
        assign row[2*k] = a ^ b ^ c;
        assign row[2*k+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar k = 0; k < ABOVE % 3; k++) begin : g_pass
        assign row[2*TRIPLES+k] = g_level[l-1].row[3*TRIPLES+k];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];

  if (count_after(LEVELS) > 1) begin : g_carry
    assign carry = g_level[LEVELS].row[1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
