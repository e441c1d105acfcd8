module svc_credit_merge (
  input  logic clk_core,
  input  logic rst_n,

  input  logic write_credit_valid,
  input  logic [1:0] write_credit_slice,
  input  logic block_credit_valid,
  input  logic [1:0] block_credit_slice,

  output logic credit_valid,
  output logic [1:0] credit_slice,
  output logic credit_write,
  output logic credit_block
);

  import svc_pkg::*;

  // pending credits per slice
  logic [3:0] write_pending [SLICES];
  logic [1:0] block_pending [SLICES];
  logic [1:0] turn;
  logic send_write;
  logic send_block;

  // each slice owns every fourth cycle, so a flit carries at most one credit of each kind
  assign send_write = write_pending[turn] != 0;
  assign send_block = block_pending[turn] != 0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        write_pending[s] <= '0;
        block_pending[s] <= '0;
      end
      turn <= '0;
      credit_valid <= 1'b0;
      credit_write <= 1'b0;
      credit_block <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        write_pending[s] <= write_pending[s] + 4'(write_credit_valid && write_credit_slice == 2'(s)) - 4'(send_write && turn == 2'(s));
        block_pending[s] <= block_pending[s] + 2'(block_credit_valid && block_credit_slice == 2'(s)) - 2'(send_block && turn == 2'(s));
      end
      turn <= turn + 2'd1;
      credit_valid <= send_write || send_block;
      credit_write <= send_write;
      credit_block <= send_block;
    end
  end

  always_ff @(posedge clk_core) begin
    credit_slice <= turn;
  end

endmodule
