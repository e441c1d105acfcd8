`timescale 1ps/1ps

module tb_test_control;

  logic clk_core = 1'b0;
  logic clk_range = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] slice_clock;
  logic top_west_clock;
  logic [3:0] top_mouth_clock;
  logic range_clock;

  int errors;
  int slice_pulses [4];
  int top_pulses;
  int mouth_pulses [4];
  int range_pulses;
  int last_group;

  svc_test_control u_test_control (
    .clk_core(clk_core),
    .clk_range(clk_range),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .slice_clock(slice_clock),
    .top_west_clock(top_west_clock),
    .top_mouth_clock(top_mouth_clock),
    .range_clock(range_clock)
  );

  for (genvar k = 0; k < 4; k++) begin : gen_count
    always @(posedge slice_clock[k]) begin
      slice_pulses[k]++;
      last_group = k;
    end
    always @(posedge top_mouth_clock[k]) begin
      mouth_pulses[k]++;
    end
  end

  always @(posedge top_west_clock) begin
    top_pulses++;
    last_group = 4;
  end

  always @(posedge range_clock) begin
    range_pulses++;
  end

  task automatic clear_counts();
    for (int k = 0; k < 4; k++) begin
      slice_pulses[k] = 0;
      mouth_pulses[k] = 0;
    end
    top_pulses = 0;
    range_pulses = 0;
    last_group = -1;
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL: %0t %s", $time, what);
      errors++;
    end
  endtask

  // one clk_core pulse of the given period, the clock resting low
  task automatic core_pulse(input int period);
    clk_core = 1'b1;
    #(period / 2);
    clk_core = 1'b0;
    #(period / 2);
  endtask

  task automatic range_pulse();
    clk_range = 1'b1;
    #2000;
    clk_range = 1'b0;
    #2000;
  endtask

  // each shift pulse must reach exactly the group of its phase
  task automatic shift_pulses(input int count, input string what);
    for (int n = 0; n < count; n++) begin
      last_group = -1;
      core_pulse(2000);
      check(last_group == n % 5, $sformatf("%s: shift pulse %0d reached group %0d", what, n, last_group));
    end
  endtask

  initial begin
    errors = 0;
    clear_counts();

    // functional mode: every gate open, range on clk_range
    repeat (3) core_pulse(1000);
    rst_n = 1'b1;
    clear_counts();
    repeat (10) core_pulse(1000);
    repeat (3) range_pulse();
    check(slice_pulses[0] == 10 && slice_pulses[3] == 10 && top_pulses == 10 && mouth_pulses[2] == 10, "func: a gate is closed");
    check(range_pulses == 3, "func: range clock is not clk_range");

    // shift: one group per pulse, slices 0 to 3 then the top
    scan_mode = 1'b1;
    #1000;
    scan_en = 1'b1;
    #1000;
    clear_counts();
    shift_pulses(20, "load");
    check(slice_pulses[1] == 4 && top_pulses == 4 && mouth_pulses[3] == 4, "shift: each group four pulses in twenty");
    check(range_pulses == 4, "shift: range clock is not the top group clock");
    range_pulse();
    check(range_pulses == 4, "shift: clk_range reaches the range domain");

    // capture: two at-speed pulses, every gate open, range on clk_range
    #1000;
    scan_en = 1'b0;
    #1000;
    clear_counts();
    core_pulse(1000);
    core_pulse(1000);
    check(slice_pulses[0] == 2 && slice_pulses[2] == 2 && top_pulses == 2, "capture: a gate is closed");
    check(range_pulses == 0, "capture: range domain on the top group clock");
    range_pulse();
    check(range_pulses == 1, "capture: range clock is not clk_range");

    // unload must start again with slice 0
    #1000;
    scan_en = 1'b1;
    #1000;
    shift_pulses(10, "unload after capture");

    // a shift pulse count that is not a multiple of five, then capture and shift again
    shift_pulses(3, "partial load");
    #1000;
    scan_en = 1'b0;
    #1000;
    core_pulse(1000);
    #1000;
    scan_en = 1'b1;
    #1000;
    shift_pulses(5, "shift after a partial load");

    // reset holds the phase at 0
    core_pulse(2000);
    core_pulse(2000);
    rst_n = 1'b0;
    core_pulse(2000);
    rst_n = 1'b1;
    shift_pulses(5, "shift after reset");

    if (errors == 0) begin
      $display("PASS: tb_test_control");
    end else begin
      $display("FAIL: tb_test_control, %0d errors", errors);
    end
    $finish;
  end

endmodule
