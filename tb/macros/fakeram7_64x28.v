module fakeram7_64x28 (
  output reg [27:0] rd_out,
  input [5:0] addr_in,
  input we_in,
  input [27:0] wd_in,
  input clk,
  input ce_in
);

  reg [27:0] mem [0:63];

  // a write returns the old word, as the macro's read comes first
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
