module svc_product_pair #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int OUT_WIDTH = 32
) (
  input  logic clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  input  logic signed [OUT_WIDTH-1:0] addend,
  output logic signed [OUT_WIDTH-1:0] product,
  output logic signed [OUT_WIDTH-1:0] sum
);

  localparam int WIDTH = OUT_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 2;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  function automatic logic [WIDTH-1:0] bias();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(1) << (A_WIDTH + 1 + 2 * digit));
    end
    return total;
  endfunction

  // radix-4 booth rows, each biased to be non-negative
  logic [B_WIDTH+1:0] extended;
  logic [WIDTH-1:0] rows [ROWS];

  assign extended = {b[B_WIDTH-1], b, 1'b0};

  always_comb begin
    logic [WIDTH-1:0] negatives;
    negatives = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [2:0] code;
      logic [A_WIDTH+1:0] magnitude;
      logic [A_WIDTH+1:0] term;
      code = extended[2*digit +: 3];
      case (code)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = (A_WIDTH+2)'(a);
        3'b011, 3'b100: magnitude = (A_WIDTH+2)'(a) <<< 1;
        default: magnitude = '0;
      endcase
      term = code[2] ? ~magnitude : magnitude;
      rows[digit] = WIDTH'({~term[A_WIDTH+1], term[A_WIDTH:0]}) << (2 * digit);
      negatives[2*digit] = code[2];
    end
    rows[DIGITS] = negatives;
    rows[DIGITS+1] = bias();
  end

  // carry-save tree
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [WIDTH-1:0] partial [COUNT];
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

  // the addend joins a copy of the two product rows, so both results end in one two-operand add
  logic [WIDTH-1:0] product_rows [2];
  logic [WIDTH-1:0] sum_rows [2];

  always_comb begin
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;
    x = g_level[LEVELS].partial[0];
    y = g_level[LEVELS].partial[1];
    z = addend;
    product_rows[0] = x;
    product_rows[1] = y;
    sum_rows[0] = x ^ y ^ z;
    sum_rows[1] = ((x & y) | (x & z) | (y & z)) << 1;
  end

  logic [WIDTH-1:0] product_saved [2];
  logic [WIDTH-1:0] sum_saved [2];

  always_ff @(posedge clk) begin
    product_saved <= product_rows;
    sum_saved <= sum_rows;
  end

  always_ff @(posedge clk) begin
    product <= product_saved[0] + product_saved[1];
    sum <= sum_saved[0] + sum_saved[1];
  end

endmodule
