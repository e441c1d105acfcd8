module svc_carry_save #(
  parameter int WIDTH = 32,
  parameter int COUNT = 3
) (
  input  logic [WIDTH-1:0] rows [COUNT],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int rows_after(input int levels);
    int count;
    count = COUNT;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = COUNT;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // 3:2 compressors, level by level
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = rows_after(level);
    logic [WIDTH-1:0] partial [ROWS];
    if (level == 0) begin : g_input
      assign partial = rows;
    end else begin : g_compress
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int TRIPLES = PREVIOUS / 3;
      for (genvar group = 0; group < TRIPLES; group++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        assign x = g_level[level-1].partial[3*group];
        assign y = g_level[level-1].partial[3*group+1];
        assign z = g_level[level-1].partial[3*group+2];
        assign partial[2*group] = x ^ y ^ z;
        assign partial[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (genvar rest = 3 * TRIPLES; rest < PREVIOUS; rest++) begin : g_pass
        assign partial[2*TRIPLES + rest - 3*TRIPLES] = g_level[level-1].partial[rest];
      end
    end
  end

  if (COUNT == 1) begin : g_single
    assign sum = rows[0];
    assign carry = '0;
  end else begin : g_pair
    assign sum = g_level[LEVELS].partial[0];
    assign carry = g_level[LEVELS].partial[1];
  end

endmodule
