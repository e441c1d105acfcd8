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

  localparam int LOW1 = B1_WIDTH / 2;
  localparam int HIGH1 = B1_WIDTH - LOW1;
  localparam int LOW2 = B2_WIDTH / 2;
  localparam int HIGH2 = B2_WIDTH - LOW2;

  logic signed [A1_WIDTH+LOW1:0] low_product1;
  logic signed [A1_WIDTH+HIGH1-1:0] high_product1;
  logic signed [A2_WIDTH+LOW2:0] low_product2;
  logic signed [A2_WIDTH+HIGH2-1:0] high_product2;
  logic signed [C_WIDTH-1:0] addend_delayed;

  // stage 1: half-width partial products
  always_ff @(posedge clk) begin
    low_product1 <= a1 * $signed({1'b0, b1[LOW1-1:0]});
    high_product1 <= a1 * $signed(b1[B1_WIDTH-1:LOW1]);
    low_product2 <= a2 * $signed({1'b0, b2[LOW2-1:0]});
    high_product2 <= a2 * $signed(b2[B2_WIDTH-1:LOW2]);
    addend_delayed <= addend;
  end

  // stage 2: one adder tree over the partial products and the addend, modulo 2^OUT_WIDTH
  always_ff @(posedge clk) begin
    sum <= (OUT_WIDTH-DROP)'(((OUT_WIDTH'(high_product1) <<< (LOW1 + SHIFT1))
      + (OUT_WIDTH'(low_product1) <<< SHIFT1)
      + (OUT_WIDTH'(high_product2) <<< (LOW2 + SHIFT2))
      + (OUT_WIDTH'(low_product2) <<< SHIFT2)
      + OUT_WIDTH'(addend_delayed)) >>> DROP);
  end

endmodule
