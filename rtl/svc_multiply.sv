module svc_multiply #(
  parameter int A_WIDTH = 20,
  parameter int B_WIDTH = 20
) (
  input  logic clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [A_WIDTH+LOW_WIDTH:0] low_product;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_product;

  // stage 1: two half-width partial products
  always_ff @(posedge clk) begin
    low_product <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
    high_product <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
  end

  // stage 2: weighted sum
  always_ff @(posedge clk) begin
    product <= (A_WIDTH+B_WIDTH)'(high_product) * (2 ** LOW_WIDTH) + (A_WIDTH+B_WIDTH)'(low_product);
  end

endmodule
