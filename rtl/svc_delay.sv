module svc_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  if (DEPTH == 0) begin : g_wire
    assign out = in;
  end else begin : g_registers
    logic [WIDTH-1:0] stages [DEPTH];

    always_ff @(posedge clk) begin
      stages[0] <= in;
      for (int i = 1; i < DEPTH; i++) begin
        stages[i] <= stages[i-1];
      end
    end

    assign out = stages[DEPTH-1];
  end

endmodule
