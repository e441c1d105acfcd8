`timescale 1ns/1ps

module svc_tb_command (
  input  logic clk,
  input  longint cycle,
  input  logic tready,
  output logic tvalid,
  output logic [63:0] tdata,
  output logic tlast
);

  localparam int WAIT_LIMIT = 2000000;

  int failures;
  bit abort;
  real period;
  longint taken_edge;
  longint offered_edge;

  initial begin
    failures = 0;
    abort = 0;
    period = 1.0;
    taken_edge = -1;
    offered_edge = -1;
    tvalid = 0;
    tdata = '0;
    tlast = 0;
  end

  function automatic logic [63:0] word(input logic [7:0] opcode, input logic [3:0] mask, input logic [7:0] address, input logic [31:0] data);
    return {opcode, mask, 4'h0, address, 8'h00, data};
  endfunction

  // called at a falling edge with the word offered
  task automatic wait_taken();
    longint waited;
    waited = 0;
    forever begin
      #(period / 4);
      if (abort) begin
        tvalid = 0;
        return;
      end
      if (tready) begin
        taken_edge = cycle;
        @(posedge clk);
        #(period / 4);
        tvalid = 0;
        tlast = 0;
        return;
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        $display("BENCH FAIL command %h not taken in %0d cycles", tdata, WAIT_LIMIT);
        failures++;
        abort = 1;
        tvalid = 0;
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic offer(input logic [63:0] data, input logic last);
    tvalid = 1;
    tdata = data;
    tlast = last;
    offered_edge = cycle;
  endtask

  task automatic send(input logic [63:0] data, input logic last);
    if (abort)
      return;
    @(negedge clk);
    offer(data, last);
    wait_taken();
  endtask

  task automatic idle(input longint cycles);
    for (longint i = 0; i < cycles && !abort; i++)
      @(posedge clk);
  endtask

  task automatic top_write(input logic [7:0] address, input logic [31:0] data, input logic last);
    send(word(8'h01, 4'h0, address, data), last);
  endtask

  task automatic clear(input logic [5:0] causes);
    send(word(8'h05, 4'h0, 8'h00, {26'd0, causes}), 1);
  endtask

endmodule
