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

  localparam int LOW = B_WIDTH / 2;
  localparam int HIGH = B_WIDTH - LOW;

  logic signed [A_WIDTH+LOW:0] low_product;
  logic signed [A_WIDTH+HIGH-1:0] high_product;
  logic signed [OUT_WIDTH-1:0] addend_delayed;
  logic signed [OUT_WIDTH-1:0] total;

  always_ff @(posedge clk) begin
    low_product <= a * $signed({1'b0, b[LOW-1:0]});
    high_product <= a * $signed(b[B_WIDTH-1:LOW]);
    addend_delayed <= addend;
  end

  // the product alone and with the addend, from shared partial products
  assign total = (OUT_WIDTH'(high_product) <<< LOW) + OUT_WIDTH'(low_product);

  always_ff @(posedge clk) begin
    product <= total;
    sum <= total + addend_delayed;
  end

endmodule
