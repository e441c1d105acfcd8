module svc_product_sum #(
  parameter int A1_WIDTH = 16,
  parameter int B1_WIDTH = 16,
  parameter int A2_WIDTH = 2,
  parameter int B2_WIDTH = 2,
  parameter int C_WIDTH = 2,
  parameter int SHIFT1 = 0,
  parameter int SHIFT2 = 0,
  parameter int OUT_WIDTH = 32,
  parameter int DROP = 0
) (
  input  logic clk,
  input  logic signed [A1_WIDTH-1:0] a1,
  input  logic signed [B1_WIDTH-1:0] b1,
  input  logic signed [A2_WIDTH-1:0] a2,
  input  logic signed [B2_WIDTH-1:0] b2,
  input  logic signed [C_WIDTH-1:0] addend,
  output logic signed [OUT_WIDTH-DROP-1:0] sum
);

  localparam int WIDTH = OUT_WIDTH;
  localparam int DIGITS1 = (B1_WIDTH + 1) / 2;
  localparam int DIGITS2 = (B2_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS1 + DIGITS2 + 4;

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

  // the sign bits of every booth row are inverted, and this constant takes the inversion back
  function automatic logic [WIDTH-1:0] bias();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS1; digit++) begin
      total = total - (WIDTH'(1) << (A1_WIDTH + 1 + 2 * digit + SHIFT1));
    end
    for (int digit = 0; digit < DIGITS2; digit++) begin
      total = total - (WIDTH'(1) << (A2_WIDTH + 1 + 2 * digit + SHIFT2));
    end
    return total;
  endfunction

  // radix-4 booth rows of both products, the addend and the bias
  logic [B1_WIDTH+1:0] extended1;
  logic [B2_WIDTH+1:0] extended2;
  logic [WIDTH-1:0] rows [ROWS];

  assign extended1 = {b1[B1_WIDTH-1], b1, 1'b0};
  assign extended2 = {b2[B2_WIDTH-1], b2, 1'b0};

  always_comb begin
    logic [WIDTH-1:0] negatives1;
    logic [WIDTH-1:0] negatives2;
    negatives1 = '0;
    negatives2 = '0;
    for (int digit = 0; digit < DIGITS1; digit++) begin
      logic [2:0] code;
      logic [A1_WIDTH+1:0] magnitude;
      logic [A1_WIDTH+1:0] term;
      code = extended1[2*digit +: 3];
      case (code)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = (A1_WIDTH+2)'(a1);
        3'b011, 3'b100: magnitude = (A1_WIDTH+2)'(a1) <<< 1;
        default: magnitude = '0;
      endcase
      term = code[2] ? ~magnitude : magnitude;
      rows[digit] = WIDTH'({~term[A1_WIDTH+1], term[A1_WIDTH:0]}) << (2 * digit + SHIFT1);
      negatives1 = negatives1 | (WIDTH'(code[2]) << (2 * digit + SHIFT1));
    end
    for (int digit = 0; digit < DIGITS2; digit++) begin
      logic [2:0] code;
      logic [A2_WIDTH+1:0] magnitude;
      logic [A2_WIDTH+1:0] term;
      code = extended2[2*digit +: 3];
      case (code)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = (A2_WIDTH+2)'(a2);
        3'b011, 3'b100: magnitude = (A2_WIDTH+2)'(a2) <<< 1;
        default: magnitude = '0;
      endcase
      term = code[2] ? ~magnitude : magnitude;
      rows[DIGITS1+digit] = WIDTH'({~term[A2_WIDTH+1], term[A2_WIDTH:0]}) << (2 * digit + SHIFT2);
      negatives2 = negatives2 | (WIDTH'(code[2]) << (2 * digit + SHIFT2));
    end
    rows[DIGITS1+DIGITS2] = negatives1;
    rows[DIGITS1+DIGITS2+1] = negatives2;
    rows[DIGITS1+DIGITS2+2] = WIDTH'(addend);
    rows[DIGITS1+DIGITS2+3] = bias();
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

  // stage 1 holds the two carry-save rows, stage 2 adds them
  logic [WIDTH-1:0] saved [2];
  logic [WIDTH-1:0] total;

  always_ff @(posedge clk) begin
    saved[0] <= g_level[LEVELS].partial[0];
    saved[1] <= g_level[LEVELS].partial[1];
  end

  assign total = saved[0] + saved[1];

  always_ff @(posedge clk) begin
    sum <= (OUT_WIDTH-DROP)'(total >> DROP);
  end

endmodule
