module svc_register_slice #(
  parameter int WIDTH = 1
) (
  input  logic clk_core,
  input  logic rst_n,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic out_free;

  // out_ready is a port, so it only opens the output register, one gate ahead of the flops.
  // The spare entry takes the word that arrives while the output waits, so in_ready is a register.
  assign out_free = out_ready || !out_valid;
  assign in_ready = !spare_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (out_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
