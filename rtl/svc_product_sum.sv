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

  logic [WIDTH-1:0] booth1 [DIGITS1+1];
  logic [WIDTH-1:0] booth2 [DIGITS2+1];
  logic [WIDTH-1:0] bias1;
  logic [WIDTH-1:0] bias2;
  logic [WIDTH-1:0] rows [ROWS];
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;

  svc_booth_rows #(.A_WIDTH(A1_WIDTH), .B_WIDTH(B1_WIDTH), .WIDTH(WIDTH), .SHIFT(SHIFT1)) u_rows1 (
    .a(a1),
    .b(b1),
    .rows(booth1),
    .bias(bias1)
  );

  svc_booth_rows #(.A_WIDTH(A2_WIDTH), .B_WIDTH(B2_WIDTH), .WIDTH(WIDTH), .SHIFT(SHIFT2)) u_rows2 (
    .a(a2),
    .b(b2),
    .rows(booth2),
    .bias(bias2)
  );

  // digits of both products, their negation rows, the addend and one bias
  always_comb begin
    for (int digit = 0; digit < DIGITS1; digit++) begin
      rows[digit] = booth1[digit];
    end
    for (int digit = 0; digit < DIGITS2; digit++) begin
      rows[DIGITS1+digit] = booth2[digit];
    end
    rows[DIGITS1+DIGITS2] = booth1[DIGITS1];
    rows[DIGITS1+DIGITS2+1] = booth2[DIGITS2];
    rows[DIGITS1+DIGITS2+2] = WIDTH'(addend);
    rows[DIGITS1+DIGITS2+3] = bias1 + bias2;
  end

  svc_carry_save #(.WIDTH(WIDTH), .COUNT(ROWS)) u_tree (
    .rows(rows),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  // stage 1 holds the two carry-save rows, stage 2 adds them
  logic [WIDTH-1:0] saved [2];
  logic [WIDTH-1:0] total;

  always_ff @(posedge clk) begin
    saved[0] <= tree_sum;
    saved[1] <= tree_carry;
  end

  assign total = saved[0] + saved[1];

  always_ff @(posedge clk) begin
    sum <= (OUT_WIDTH-DROP)'(total >> DROP);
  end

endmodule
