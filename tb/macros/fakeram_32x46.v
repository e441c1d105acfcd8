module fakeram_32x46 (
  output reg [45:0] rd_out,
  input [4:0] addr_in,
  input we_in,
  input [45:0] wd_in,
  input clk,
  input ce_in
);

  reg [45:0] mem [0:31];

  // a write returns the old word, as the macro's read comes first
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
