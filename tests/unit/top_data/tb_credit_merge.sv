module tb_credit_merge;

  import svc_pkg::*;

  localparam int CYCLES = 20000;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic write_credit_valid = 1'b0;
  logic [1:0] write_credit_slice = '0;
  logic block_credit_valid = 1'b0;
  logic [1:0] block_credit_slice = '0;
  logic credit_valid;
  logic [1:0] credit_slice;
  logic credit_write;
  logic credit_block;

  svc_credit_merge dut (.*);

  always #0.5 clk_core = !clk_core;

  int errors = 0;
  int cycle = 0;
  int write_out [4];
  int block_out [4];
  int write_sent [4];
  int block_sent [4];
  int write_received [4];
  int block_received [4];

  // the engines return a credit only for one the slice has spent
  always @(posedge clk_core) begin
    int s;
    int b;
    cycle <= cycle + 1;
    write_credit_valid <= 1'b0;
    block_credit_valid <= 1'b0;
    if (rst_n && cycle < CYCLES) begin
      s = $urandom % 4;
      if (write_out[s] < WRITE_CREDITS && $urandom % 2 == 0) begin
        write_out[s]++;
        write_sent[s]++;
        write_credit_valid <= 1'b1;
        write_credit_slice <= 2'(s);
      end
      b = $urandom % 4;
      if (block_out[b] < BLOCK_CREDITS && $urandom % 3 == 0) begin
        block_out[b]++;
        block_sent[b]++;
        block_credit_valid <= 1'b1;
        block_credit_slice <= 2'(b);
      end
    end
    if (rst_n && credit_valid) begin
      if (!credit_write && !credit_block) begin
        $display("FAIL cycle %0d: empty credit flit", cycle);
        errors++;
      end
      if (credit_write) begin
        write_received[credit_slice]++;
        write_out[credit_slice]--;
        if (write_out[credit_slice] < 0) begin
          $display("FAIL cycle %0d: write credit for slice %0d never returned by the engine", cycle, credit_slice);
          errors++;
        end
      end
      if (credit_block) begin
        block_received[credit_slice]++;
        block_out[credit_slice]--;
        if (block_out[credit_slice] < 0) begin
          $display("FAIL cycle %0d: block credit for slice %0d never returned by the engine", cycle, credit_slice);
          errors++;
        end
      end
    end
  end

  initial begin
    repeat (5) @(posedge clk_core);
    rst_n <= 1'b1;
    while (cycle < CYCLES + 50) begin
      @(posedge clk_core);
    end
    for (int s = 0; s < 4; s++) begin
      if (write_received[s] != write_sent[s] || block_received[s] != block_sent[s]) begin
        $display("FAIL slice %0d: %0d of %0d write credits, %0d of %0d block credits", s, write_received[s], write_sent[s], block_received[s], block_sent[s]);
        errors++;
      end
    end
    $display("credit merge: %0d write and %0d block credits", write_sent[0] + write_sent[1] + write_sent[2] + write_sent[3], block_sent[0] + block_sent[1] + block_sent[2] + block_sent[3]);
    if (errors == 0) begin
      $display("PASS tb_credit_merge");
    end else begin
      $display("FAIL tb_credit_merge: %0d errors", errors);
    end
    $finish;
  end

endmodule
