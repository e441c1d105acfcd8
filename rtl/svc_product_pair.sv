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

  logic [WIDTH-1:0] booth [DIGITS+1];
  logic [WIDTH-1:0] bias;
  logic [WIDTH-1:0] rows [DIGITS+2];
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;

  svc_booth_rows #(.A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH), .WIDTH(WIDTH)) u_rows (
    .a(a),
    .b(b),
    .rows(booth),
    .bias(bias)
  );

  always_comb begin
    for (int row = 0; row <= DIGITS; row++) begin
      rows[row] = booth[row];
    end
    rows[DIGITS+1] = bias;
  end

  svc_carry_save #(.WIDTH(WIDTH), .COUNT(DIGITS + 2)) u_tree (
    .rows(rows),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  // the addend joins a copy of the two product rows, so both results end in one two-operand add
  logic [WIDTH-1:0] product_rows [2];
  logic [WIDTH-1:0] sum_rows [2];

  always_comb begin
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;
    x = tree_sum;
    y = tree_carry;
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
