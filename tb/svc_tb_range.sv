`timescale 1ns/1ps

module svc_tb_range (
  input  logic clk,
  input  logic tready,
  output logic tvalid,
  output logic [31:0] tdata,
  output logic reset_n
);

  localparam int ENTRIES = 16384;
  localparam int WAIT_LIMIT = 100000;

  // {end marker, gap, sample}
  logic [40:0] samples [0:ENTRIES-1];
  int count;
  int next;
  int taken;
  int failures;
  bit abort;
  real period;

  // range reset in front of one sample
  int reset_index;
  bit reset_gate;
  int reset_quiet;
  int reset_length;
  int reset_done;

  initial begin
    count = 0;
    next = 0;
    taken = 0;
    failures = 0;
    abort = 0;
    period = 4.0;
    reset_index = -1;
    reset_gate = 1;
    reset_quiet = 200;
    reset_length = 8;
    reset_done = 0;
    tvalid = 0;
    tdata = '0;
    reset_n = 0;
    for (int i = 0; i < ENTRIES; i++)
      samples[i] = {1'b1, 40'd0};
  end

  task automatic fail(input string message);
    $display("BENCH FAIL range at %0t: %s", $time, message);
    failures++;
  endtask

  task automatic load(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      count = 0;
      return;
    end
    $fclose(file);
    $readmemh(path, samples);
    count = 0;
    while (count < ENTRIES && !samples[count][40])
      count++;
  endtask

  task automatic set_reset(input logic level);
    @(negedge clk);
    reset_n = level;
  endtask

  // offer one sample after its gap, return after the rising edge that takes it
  task automatic send_one(input logic [31:0] sample, input int gap);
    @(negedge clk);
    tvalid = 0;
    repeat (gap) begin
      @(negedge clk);
      if (abort)
        return;
    end
    tvalid = 1;
    tdata = sample;
    wait_taken(sample);
  endtask

  // called at a falling edge with the sample offered
  task automatic wait_taken(input logic [31:0] sample);
    int waited;
    waited = 0;
    forever begin
      #(period / 4);
      if (abort) begin
        tvalid = 0;
        return;
      end
      if (tready) begin
        if (!reset_n)
          fail("range sample taken while range_rst_n is low");
        @(posedge clk);
        taken++;
        #(period / 4);
        tvalid = 0;
        return;
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("sample %h not taken in %0d cycles", sample, WAIT_LIMIT));
        abort = 1;
        tvalid = 0;
        return;
      end
      @(negedge clk);
    end
  endtask

  // range reset while the sample waits, offered from inside the reset on
  task automatic reset_in_front(input logic [31:0] sample);
    @(negedge clk);
    tvalid = 0;

    // the samples taken so far must have left the FIFO, since the reset would drop them from the case
    repeat (reset_quiet)
      @(negedge clk);
    reset_n = 0;
    repeat (3)
      @(negedge clk);
    tvalid = 1;
    tdata = sample;
    repeat (reset_length - 3) begin
      #(period / 4);
      if (tready)
        fail("range_tready high while range_rst_n is low");
      @(negedge clk);
    end
    reset_n = 1;
    reset_done++;
    $display("range reset at %0.1f ns in front of sample %0d, which is offered from inside the reset on", $realtime, next);
  endtask

  task automatic send_until(input int target);
    if (target > count) begin
      fail($sformatf("commands ask for %0d samples, range.hex holds %0d", target, count));
      target = count;
    end
    while (next < target && !abort) begin
      if (reset_index >= 0 && next >= reset_index && reset_gate && next % 8 != 0 && reset_done == 0) begin
        reset_in_front(samples[next][31:0]);
        wait_taken(samples[next][31:0]);
      end else begin
        send_one(samples[next][31:0], int'(samples[next][39:32]));
      end
      if (!abort)
        next++;
    end
  endtask

endmodule
