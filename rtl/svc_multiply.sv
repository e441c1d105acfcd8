module svc_multiply #(
  parameter int A_WIDTH = 20,
  parameter int B_WIDTH = 20
) (
  input  logic clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;

  logic [WIDTH-1:0] booth [DIGITS+1];
  logic [WIDTH-1:0] bias;
  logic [WIDTH-1:0] rows [DIGITS+2];
  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;
  logic [WIDTH-1:0] partial [2];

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
    .sum(sum),
    .carry(carry)
  );

  // stage 1 holds the carry-save pair, stage 2 adds it
  always_ff @(posedge clk) begin
    partial[0] <= sum;
    partial[1] <= carry;
  end

  always_ff @(posedge clk) begin
    product <= partial[0] + partial[1];
  end

endmodule
