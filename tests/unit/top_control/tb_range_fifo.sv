`timescale 1ps/1ps

module tb_range_fifo;

  logic clk_core = 1'b0;
  logic clk_range = 1'b0;
  logic core_rst_n = 1'b0;
  logic range_rst_n = 1'b0;
  logic range_tvalid = 1'b0;
  logic range_tready;
  logic [31:0] range_tdata = '0;

  logic rst_n;
  logic range_reset_core_n;
  logic range_reset_n;
  logic [3:0] mouth_reset_n;
  logic [3:0] slice_reset_n;
  logic init_done;
  logic [8:0] init_count;
  logic sample_valid;
  logic [7:0] sample_sector;
  logic [15:0] sample_radius;
  logic sample_pop;
  logic pop_enable = 1'b0;

  int next_sequence;
  int last_popped;
  int epoch_sequence;
  int popped_since_epoch;
  int accepted_since_epoch;
  int pops;
  int errors;
  int first_cycle_takes;
  bit traffic;
  bit epoch_open;

  // core at 1 GHz, range at 250 MHz with edges at 2 + 4k ns
  always #500 clk_core = !clk_core;
  always #2000 clk_range = !clk_range;

  svc_reset_control u_reset_control (
    .top_clock(clk_core),
    .mouth_clock({4{clk_core}}),
    .range_clock(clk_range),
    .scan_mode(1'b0),
    .core_rst_n(core_rst_n),
    .range_rst_n(range_rst_n),
    .phase_reset_n(),
    .core_reset_n(rst_n),
    .range_reset_core_n(range_reset_core_n),
    .range_reset_n(range_reset_n),
    .mouth_reset_n(mouth_reset_n),
    .slice_reset_n(slice_reset_n)
  );

  svc_range_ingress u_range_ingress (
    .range_clock(clk_range),
    .range_reset_n(range_reset_n),
    .range_tvalid(range_tvalid),
    .range_tready(range_tready),
    .range_tdata(range_tdata),
    .clk_core(clk_core),
    .core_reset_n(rst_n),
    .range_reset_core_n(range_reset_core_n),
    .init_done(init_done),
    .sample_pop(sample_pop),
    .sample_valid(sample_valid),
    .sample_sector(sample_sector),
    .sample_radius(sample_radius)
  );

  // stands in for the grid initialization, 256 cycles after each core reset
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      init_count <= '0;
    end else if (init_count != 9'd256) begin
      init_count <= init_count + 9'd1;
    end
  end

  assign init_done = init_count == 9'd256;
  assign sample_pop = sample_valid && pop_enable;

  initial begin
    #200us;
    $display("FAIL: tb_range_fifo timed out");
    $finish;
  end

  // range side: offer numbered samples, every input changes 100 ps after an edge
  initial begin
    int gap;
    bit was_ready;
    next_sequence = 0;
    accepted_since_epoch = 0;
    was_ready = 1'b0;
    @(posedge clk_range);
    #100;
    forever begin
      if (traffic) begin
        range_tvalid = 1'b1;
        range_tdata = {8'(next_sequence) ^ 8'h5a, 8'hc3, 16'(next_sequence)};
      end else begin
        range_tvalid = 1'b0;
      end
      if (range_tvalid && range_tready) begin
        if (!was_ready) begin
          first_cycle_takes++;
        end
        next_sequence++;
        if (epoch_open) begin
          accepted_since_epoch++;
        end
      end
      was_ready = range_tready;
      @(posedge clk_range);
      #100;
      gap = $urandom_range(0, 3);
      if (gap == 3) begin
        range_tvalid = 1'b0;
        @(posedge clk_range);
        #100;
        was_ready = range_tready && was_ready;
      end
    end
  end

  // core side: pop at random and check order, no phantom and no repeat
  initial begin
    last_popped = -1;
    pops = 0;
    popped_since_epoch = 0;
    forever begin
      @(posedge clk_core);
      #100;
      pop_enable = $urandom_range(0, 3) != 0;
      if (sample_valid && pop_enable) begin
        if (sample_radius <= 16'(last_popped) && last_popped >= 0 || int'(sample_radius) >= next_sequence || sample_sector != (sample_radius[7:0] ^ 8'h5a)) begin
          if (errors < 10) begin
            $display("FAIL: %0t popped sample %0d after %0d, %0d offered so far", $time, sample_radius, last_popped, next_sequence);
          end
          errors++;
        end
        if (epoch_open && int'(sample_radius) < epoch_sequence) begin
          if (errors < 10) begin
            $display("FAIL: %0t stale sample %0d after the reset, first new one is %0d", $time, sample_radius, epoch_sequence);
          end
          errors++;
        end
        if (epoch_open) begin
          popped_since_epoch++;
        end
        last_popped = int'(sample_radius);
        pops++;
      end
    end
  end

  // range_tready must be low in reset and before the initialization, once the
  // synchronizers (four clk_range edges) have seen the cause
  int core_low_edges;
  int init_low_edges;

  always @(posedge clk_range) begin
    core_low_edges <= core_rst_n ? 0 : core_low_edges + 1;
    init_low_edges <= init_done ? 0 : init_low_edges + 1;
    if (range_tready && (!range_reset_n || core_low_edges >= 4 || init_low_edges >= 4)) begin
      if (errors < 10) begin
        $display("FAIL: %0t range_tready high in reset or before initialization", $time);
      end
      errors++;
    end
  end

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // after a reset, samples accepted once range_tready rises must all arrive
  task automatic open_epoch();
    wait (!range_tready);
    wait (range_tready);
    #50;
    epoch_sequence = next_sequence;
    accepted_since_epoch = 0;
    popped_since_epoch = 0;
    epoch_open = 1'b1;
  endtask

  task automatic close_epoch(input string name);
    bit was_traffic;
    was_traffic = traffic;
    traffic = 1'b0;
    run(200);
    if (popped_since_epoch != accepted_since_epoch) begin
      $display("FAIL: %s: %0d samples accepted after the reset, %0d arrived", name, accepted_since_epoch, popped_since_epoch);
      errors++;
    end else begin
      $display("ok: %s: %0d samples after the reset, all arrived in order", name, accepted_since_epoch);
    end
    epoch_open = 1'b0;
    traffic = was_traffic;
  endtask

  task automatic at_range_edge_minus(input int offset);
    @(posedge clk_range);
    #(4000 - offset);
  endtask

  initial begin
    errors = 0;
    first_cycle_takes = 0;
    traffic = 1'b0;
    epoch_open = 1'b0;

    // power-up with both resets
    #20000;
    core_rst_n = 1'b1;
    range_rst_n = 1'b1;
    traffic = 1'b1;
    open_epoch();
    run(3000);
    close_epoch("power-up");

    // range reset alone in mid-traffic
    run(500);
    range_rst_n = 1'b0;
    #40000;
    range_rst_n = 1'b1;
    open_epoch();
    run(2000);
    close_epoch("range reset 40 ns");

    // core reset alone in mid-traffic
    run(500);
    core_rst_n = 1'b0;
    #40000;
    core_rst_n = 1'b1;
    open_epoch();
    run(2000);
    close_epoch("core reset 40 ns");

    // 5 ns core reset across clk_range edges at 3 and 7 ns
    run(500);
    at_range_edge_minus(3000);
    core_rst_n = 1'b0;
    #5000;
    core_rst_n = 1'b1;
    open_epoch();
    run(2000);
    close_epoch("core reset 5 ns");

    // core reset between two clk_range edges
    run(500);
    at_range_edge_minus(3000);
    core_rst_n = 1'b0;
    #2000;
    core_rst_n = 1'b1;
    open_epoch();
    run(2000);
    close_epoch("core reset 2 ns");

    // range reset that clk_range never samples
    run(500);
    at_range_edge_minus(3000);
    range_rst_n = 1'b0;
    #2000;
    range_rst_n = 1'b1;
    open_epoch();
    run(2000);
    close_epoch("range reset 2 ns");

    // both resets, the range reset released first
    run(500);
    core_rst_n = 1'b0;
    range_rst_n = 1'b0;
    #30000;
    range_rst_n = 1'b1;
    #30000;
    core_rst_n = 1'b1;
    open_epoch();
    run(2000);
    close_epoch("both resets");

    if (first_cycle_takes < 6) begin
      $display("FAIL: only %0d samples taken in the first cycle of range_tready", first_cycle_takes);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: tb_range_fifo, %0d samples offered, %0d popped, %0d taken in the first ready cycle", next_sequence, pops, first_cycle_takes);
    end else begin
      $display("FAIL: tb_range_fifo, %0d errors", errors);
    end
    $finish;
  end

endmodule
