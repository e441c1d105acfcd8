`timescale 1ps/1ps

module tb_command_parser;

  import svc_pkg::*;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic init_done = 1'b0;
  logic cmd_tvalid = 1'b0;
  logic cmd_tready;
  logic [63:0] cmd_tdata = '0;
  logic cmd_tlast = 1'b0;
  logic cmd_irq;
  logic [5:0] cmd_status;
  logic [39:0] frame_base [0:3];
  logic [15:0] frame_pitch [0:3];
  logic [39:0] out_base;
  logic [15:0] out_pitch;
  logic [2:0] range_shift;
  logic control_valid;
  logic [3:0] control_mask;
  logic [1:0] control_kind;
  logic [7:0] control_address;
  logic [31:0] control_data;
  logic copy_request;
  logic copy_done = 1'b0;
  logic view_start;
  logic [3:0] view_mask;
  logic view_done = 1'b0;
  logic read_error = 1'b0;
  logic write_error = 1'b0;
  logic no_camera = 1'b0;
  logic rejected = 1'b0;

  logic [45:0] control_log [$];
  int copy_requests;
  int view_starts;
  int errors;
  int cycle;
  int ready_run;

  always #500 clk_core = !clk_core;

  svc_command_parser u_parser (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .init_done(init_done),
    .cmd_tvalid(cmd_tvalid),
    .cmd_tready(cmd_tready),
    .cmd_tdata(cmd_tdata),
    .cmd_tlast(cmd_tlast),
    .cmd_irq(cmd_irq),
    .cmd_status(cmd_status),
    .frame_base(frame_base),
    .frame_pitch(frame_pitch),
    .out_base(out_base),
    .out_pitch(out_pitch),
    .range_shift(range_shift),
    .control_valid(control_valid),
    .control_mask(control_mask),
    .control_kind(control_kind),
    .control_address(control_address),
    .control_data(control_data),
    .copy_request(copy_request),
    .copy_done(copy_done),
    .view_start(view_start),
    .view_mask(view_mask),
    .view_done(view_done),
    .read_error(read_error),
    .write_error(write_error),
    .no_camera(no_camera),
    .rejected(rejected)
  );

  // output monitor
  always @(posedge clk_core) begin
    cycle++;
    ready_run = cmd_tready ? ready_run + 1 : 0;
    if (ready_run > 2) begin
      $display("FAIL: %0t cmd_tready high for %0d cycles in a row", $time, ready_run);
      errors++;
    end
    if (control_valid) begin
      control_log.push_back({control_mask, control_kind, control_address, control_data});
    end
    if (copy_request) begin
      copy_requests++;
    end
    if (view_start) begin
      view_starts++;
    end
  end

  initial begin
    #1ms;
    $display("FAIL: tb_command_parser timed out");
    $finish;
  end

  function automatic logic [63:0] command(input logic [7:0] opcode, input logic [3:0] mask, input logic [7:0] address, input logic [31:0] data);
    return {opcode, mask, 4'd0, address, 8'd0, data};
  endfunction

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL: %0t %s", $time, what);
      errors++;
    end
  endtask

  task automatic step();
    @(posedge clk_core);
    #100;
  endtask

  // offer one word and return the cycles it waited; inputs change 100 ps after an edge
  task automatic send(input logic [63:0] word, input bit last, output int waited);
    cmd_tvalid = 1'b1;
    cmd_tdata = word;
    cmd_tlast = last;
    waited = 0;
    while (!cmd_tready) begin
      step();
      waited++;
    end
    step();
    cmd_tvalid = 1'b0;
  endtask

  task automatic put(input logic [63:0] word, input bit last);
    int waited;
    send(word, last, waited);
  endtask

  task automatic expect_control(input logic [3:0] mask, input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data);
    logic [45:0] entry;
    if (control_log.size() == 0) begin
      $display("FAIL: %0t no control word, expected kind %0d address %02x", $time, kind, address);
      errors++;
    end else begin
      entry = control_log.pop_front();
      check(entry == {mask, kind, address, data}, $sformatf("control word %012x, expected %012x", entry, {mask, kind, address, data}));
    end
  endtask

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    step();
    signal = 1'b0;
  endtask

  initial begin
    int waited;
    int start;
    errors = 0;
    cycle = 0;
    ready_run = 0;
    copy_requests = 0;
    view_starts = 0;

    // ready stays low in reset and until the grids are initialized
    repeat (5) step();
    check(cmd_tready == 1'b0, "cmd_tready high in reset");
    rst_n = 1'b1;
    repeat (20) step();
    check(cmd_tready == 1'b0, "cmd_tready high before initialization");
    check(range_shift == 3'd2 && cmd_status == 6'd0 && cmd_irq == 1'b0, "register reset values");
    init_done = 1'b1;
    step();
    if (!cmd_tready) begin
      step();
    end
    check(cmd_tready == 1'b1, "cmd_tready low after initialization");
    step();
    check(cmd_tready == 1'b0, "cmd_tready high in the cycle after an idle ready cycle");

    // top registers, a packet of back-to-back words
    // A gapless stream is taken in two of every three cycles, so seven words need at most 11.
    start = cycle;
    put(command(OP_TOP_WRITE, 4'd0, 8'h02, 32'h1234_567f), 1'b0);
    put(command(OP_TOP_WRITE, 4'd0, 8'h03, 32'h0000_00ab), 1'b0);
    put(command(OP_TOP_WRITE, 4'd0, 8'h0b, 32'h0000_0a00), 1'b0);
    put(command(OP_TOP_WRITE, 4'd0, 8'h0c, 32'h8000_0010), 1'b0);
    put(command(OP_TOP_WRITE, 4'd0, 8'h0d, 32'h0000_0001), 1'b0);
    put(command(OP_TOP_WRITE, 4'd0, 8'h0e, 32'h0000_0f00), 1'b0);
    put(command(OP_TOP_WRITE, 4'd0, 8'h10, 32'h0000_0005), 1'b1);
    check(cycle - start <= 11, $sformatf("seven back-to-back words took %0d cycles", cycle - start));
    repeat (2) step();
    check(frame_base[1] == 40'hab_1234_5670, "FRAME_BASE of camera 1, bits 3:0 ignored");
    check(frame_base[0] == 40'd0, "FRAME_BASE of camera 0 untouched");
    check(frame_pitch[3] == 16'h0a00, "FRAME_PITCH of camera 3");
    check(out_base == 40'h01_8000_0010 && out_pitch == 16'h0f00, "OUT_BASE and OUT_PITCH");
    check(range_shift == 3'd5, "RANGE_SHIFT");

    // slice and parameter writes go out in order
    put(command(OP_SLICE_WRITE, 4'b0101, SLICE_BOWL_K, 32'hdead_beef), 1'b0);
    put(command(OP_PARAM_WRITE, 4'b1000, 8'd63, 32'h0abc_def1), 1'b1);
    repeat (3) step();
    expect_control(4'b0101, CONTROL_REGISTER, SLICE_BOWL_K, 32'hdead_beef);
    expect_control(4'b1000, CONTROL_PARAM, 8'd63, 32'h0abc_def1);

    // a malformed word drops the rest of its packet, and the words before it stand
    put(command(OP_SLICE_WRITE, 4'b0001, 8'h01, 32'h1), 1'b0);
    put(command(OP_SLICE_WRITE, 4'b0001, 8'h14, 32'h2), 1'b0);
    put(command(OP_SLICE_WRITE, 4'b0001, 8'h02, 32'h3), 1'b0);
    put(command(OP_TOP_WRITE, 4'd0, 8'h10, 32'h1), 1'b1);
    put(command(OP_SLICE_WRITE, 4'b0010, 8'h05, 32'h4), 1'b1);
    repeat (3) step();
    expect_control(4'b0001, CONTROL_REGISTER, 8'h01, 32'h1);
    expect_control(4'b0010, CONTROL_REGISTER, 8'h05, 32'h4);
    check(control_log.size() == 0, "dropped words reached the control bus");
    check(range_shift == 3'd5, "a dropped top write took effect");
    check(cmd_status == 6'b001000 && cmd_irq == 1'b1, "MALFORMED and cmd_irq");

    // every malformed kind, each a packet of its own
    put(command(OP_IRQ_CLEAR, 4'd0, 8'd0, 32'h3f), 1'b1);
    repeat (2) step();
    check(cmd_status == 6'd0 && cmd_irq == 1'b0, "interrupt clear");
    put(64'h0600_0000_0000_0000, 1'b1);
    put(command(OP_TOP_WRITE, 4'd0, 8'h13, 32'h0), 1'b1);
    put(command(OP_PARAM_WRITE, 4'b0001, 8'd64, 32'h0), 1'b1);
    put(command(OP_VIEW_START, 4'b0000, 8'd0, 32'h0), 1'b1);
    put(command(OP_TOP_WRITE, 4'd0, 8'h00, 32'h0) | 64'h0001_0000_0000_0000, 1'b1);
    put(command(OP_TOP_WRITE, 4'd0, 8'h00, 32'h0) | 64'h0000_0001_0000_0000, 1'b1);
    put(64'h0000_0000_0000_0000, 1'b1);
    repeat (3) step();
    check(control_log.size() == 0 && copy_requests == 0, "a malformed word took effect");
    check(cmd_status == 6'b001000, "MALFORMED after each malformed kind");
    put(command(OP_IRQ_CLEAR, 4'd0, 8'd0, 32'h08), 1'b1);

    // view start: grid copy first, then the view start word and pulse
    put(command(OP_VIEW_START, 4'b1011, 8'd0, 32'd0), 1'b1);
    repeat (3) step();
    check(copy_requests == 1, "copy request");
    check(cmd_tready == 1'b0, "cmd_tready high while a view runs");
    repeat (20) step();
    pulse(copy_done);
    step();
    check(view_starts == 1 && view_mask == 4'b1011, "view start pulse and mask");
    expect_control(4'b1011, CONTROL_VIEW_START, 8'd0, 32'd0);

    // a configuration word waits for the view, an interrupt clear does not
    fork
      begin
        send(command(OP_SLICE_WRITE, 4'b0001, 8'h02, 32'h55), 1'b1, waited);
      end
      begin
        repeat (30) step();
        check(control_log.size() == 0, "configuration word taken while a view runs");
        pulse(view_done);
      end
    join
    check(waited >= 30, $sformatf("configuration word waited %0d cycles", waited));
    repeat (3) step();
    expect_control(4'b0001, CONTROL_REGISTER, 8'h02, 32'h55);
    check(cmd_status[CAUSE_VIEW_DONE] && cmd_irq, "VIEW_DONE and cmd_irq");

    put(command(OP_VIEW_START, 4'b0001, 8'd0, 32'd0), 1'b1);
    repeat (5) step();
    send(command(OP_IRQ_CLEAR, 4'd0, 8'd0, 32'h01), 1'b1, waited);
    check(waited == 2, $sformatf("interrupt clear waited %0d cycles while a view runs", waited));
    repeat (2) step();
    check(cmd_status == 6'd0 && cmd_irq == 1'b0, "VIEW_DONE clear while a view runs");

    // a new event in the cycle of the clear wins
    cmd_tvalid = 1'b1;
    cmd_tdata = command(OP_IRQ_CLEAR, 4'd0, 8'd0, 32'h02);
    cmd_tlast = 1'b1;
    while (!cmd_tready) step();
    step();
    cmd_tvalid = 1'b0;
    pulse(read_error);
    step();
    check(cmd_status[CAUSE_READ_ERROR] == 1'b1, "event lost to a simultaneous clear");
    pulse(copy_done);
    pulse(view_done);
    repeat (3) step();
    control_log.delete();

    // IRQ_ENABLE selects the causes of cmd_irq
    put(command(OP_IRQ_CLEAR, 4'd0, 8'd0, 32'h3f), 1'b1);
    put(command(OP_TOP_WRITE, 4'd0, 8'h12, 32'h04), 1'b1);
    repeat (2) step();
    pulse(rejected);
    pulse(no_camera);
    step();
    check(cmd_status == 6'b110000 && cmd_irq == 1'b0, "disabled causes raise cmd_irq");
    pulse(write_error);
    step();
    check(cmd_irq == 1'b1, "enabled cause does not raise cmd_irq");

    // a word right behind a view start waits for the view
    // Both phases of the idle cmd_tready are covered, because the view start is taken either fresh
    // or after waiting a cycle.
    for (int offset = 0; offset < 2; offset++) begin
      repeat (offset) step();
      fork
        begin
          put(command(OP_VIEW_START, 4'b0100, 8'd0, 32'd0), 1'b1);
          send(command(OP_SLICE_WRITE, 4'b0100, 8'h03, 32'h66), 1'b1, waited);
        end
        begin
          repeat (10) step();
          pulse(copy_done);
          repeat (10) step();
          check(control_log.size() == 1, "configuration word behind a view start taken while the view runs");
          pulse(view_done);
        end
      join
      repeat (3) step();
      expect_control(4'b0100, CONTROL_VIEW_START, 8'd0, 32'd0);
      expect_control(4'b0100, CONTROL_REGISTER, 8'h03, 32'h66);
    end

    // reset clears everything and drops ready
    rst_n = 1'b0;
    init_done = 1'b0;
    step();
    step();
    check(cmd_tready == 1'b0 && cmd_status == 6'd0 && cmd_irq == 1'b0 && range_shift == 3'd2, "reset");

    if (errors == 0) begin
      $display("PASS: tb_command_parser");
    end else begin
      $display("FAIL: tb_command_parser, %0d errors", errors);
    end
    $finish;
  end

endmodule
