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

  // range FIFO alone, clocks at any ratio and phase
  logic write_clock = 1'b0;
  logic read_clock = 1'b0;
  logic write_reset = 1'b1;
  logic read_reset = 1'b1;
  logic write_valid = 1'b0;
  logic [23:0] write_data = '0;
  logic write_ready;
  logic read_pop = 1'b0;
  logic read_valid;
  logic [23:0] read_data;

  int write_half = 2000;
  int read_half = 500;
  int write_rate;
  int read_rate;
  int write_budget;
  int fifo_next;
  int fifo_last;
  int fifo_pops;
  int fifo_errors;
  int case_errors;
  int stale_limit;
  int write_reset_limit;
  int fifo_first_takes;
  bit write_limit_pending;
  bit write_first_pending;
  bit fifo_done;
  longint last_reset_time;
  longint last_popped_time;
  longint write_time [0:65535];

  svc_async_fifo #(.WIDTH(24)) u_fifo (
    .write_clock(write_clock),
    .write_reset(write_reset),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_ready(write_ready),
    .read_clock(read_clock),
    .read_reset(read_reset),
    .read_pop(read_pop),
    .read_valid(read_valid),
    .read_data(read_data)
  );

  // read edges at 500 + 1000k ps and write edges 450 ps after them, until a test changes the periods
  initial begin
    forever begin
      #(read_half);
      read_clock = 1'b1;
      #(read_half);
      read_clock = 1'b0;
    end
  end

  initial begin
    #950;
    forever begin
      write_clock = 1'b1;
      #(write_half);
      write_clock = 1'b0;
      #(write_half);
    end
  end

  function automatic logic [23:0] fifo_word(input int number);
    return {8'(number) ^ 8'h5a, 16'(number)};
  endfunction

  task automatic fifo_error(input string text);
    if (case_errors < 4) begin
      $display("FAIL: %0t fifo alone: %s", $time, text);
    end
    case_errors++;
    fifo_errors++;
    errors++;
  endtask

  task automatic close_case(input string name, input string result);
    if (case_errors == 0) begin
      $display("ok: fifo alone, %s: %s", name, result);
    end else begin
      $display("FAIL: fifo alone, %s: %0d errors", name, case_errors);
    end
    case_errors = 0;
  endtask

  // write side: numbered words, a budget or a random rate, inputs 100 ps after each edge
  initial begin
    write_budget = 0;
    write_rate = 0;
    fifo_next = 0;
    forever begin
      @(posedge write_clock);
      if (write_reset && write_ready) begin
        fifo_error("write_ready high in write reset");
      end
      if (write_valid && write_ready) begin
        if (write_first_pending) begin
          fifo_first_takes++;
        end
        write_time[fifo_next] = $time;
        fifo_next++;
        if (write_budget > 0) begin
          write_budget--;
        end
      end
      if (!write_reset && write_ready) begin
        write_first_pending = 1'b0;
        if (write_limit_pending) begin
          stale_limit = write_reset_limit > stale_limit ? write_reset_limit : stale_limit;
          write_limit_pending = 1'b0;
        end
      end
      #100;
      write_valid = write_budget > 0 || $urandom_range(1, 100) <= write_rate;
      write_data = fifo_word(fifo_next);
    end
  end

  // read side: order, nothing unwritten, repeated or stale, and a gap only where a reset came
  // after the last word popped was written
  initial begin
    read_rate = 100;
    fifo_last = -1;
    fifo_pops = 0;
    stale_limit = 0;
    last_popped_time = -1;
    forever begin
      @(posedge read_clock);
      if (read_reset && read_valid) begin
        fifo_error("read_valid high in read reset");
      end
      if (read_valid && read_pop) begin
        int number;
        number = int'(read_data[15:0]);
        if (read_data != fifo_word(number) || number >= fifo_next) begin
          fifo_error($sformatf("popped %06x, never written (%0d written)", read_data, fifo_next));
        end else if (number <= fifo_last) begin
          fifo_error($sformatf("popped word %0d after word %0d", number, fifo_last));
        end else if (number < stale_limit) begin
          fifo_error($sformatf("popped word %0d, written before a reset that ended (first new word %0d)", number, stale_limit));
        end else if (number != fifo_last + 1 && last_reset_time <= last_popped_time) begin
          fifo_error($sformatf("words %0d to %0d lost with no reset", fifo_last + 1, number - 1));
        end
        if (read_data == fifo_word(number) && number < fifo_next) begin
          fifo_last = number;
          last_popped_time = write_time[number];
        end
        fifo_pops++;
      end
      #100;
      read_pop = $urandom_range(1, 100) <= read_rate;
    end
  end

  // A pointer step of more than one Gray bit may be sampled half changed. The receiving side
  // must show neither valid nor ready in the two cycles after the first edge that samples it.
  logic [3:0] write_gray_last = '0;
  logic [3:0] read_gray_last = '0;
  bit write_jump_pending;
  bit read_jump_pending;
  logic [1:0] write_jump_window = '0;
  logic [1:0] read_jump_window = '0;

  always @(u_fifo.write_gray) begin
    if ($countones(u_fifo.write_gray ^ write_gray_last) > 1) begin
      write_jump_pending = 1'b1;
    end
    write_gray_last = u_fifo.write_gray;
  end

  always @(u_fifo.read_gray) begin
    if ($countones(u_fifo.read_gray ^ read_gray_last) > 1) begin
      read_jump_pending = 1'b1;
    end
    read_gray_last = u_fifo.read_gray;
  end

  always @(posedge read_clock) begin
    if (read_valid && write_jump_window != 2'b00) begin
      fifo_error("read_valid high while a write pointer jump crosses");
    end
    write_jump_window <= {write_jump_window[0], write_jump_pending};
    write_jump_pending = 1'b0;
  end

  always @(posedge write_clock) begin
    if (write_ready && read_jump_window != 2'b00) begin
      fifo_error("write_ready high while a read pointer jump crosses");
    end
    read_jump_window <= {read_jump_window[0], read_jump_pending};
    read_jump_pending = 1'b0;
  end

  task automatic write_cycles(input int cycles);
    repeat (cycles) @(posedge write_clock);
  endtask

  // a reset holds its side from the first edge that it covers
  task automatic pulse_write_reset(input int cycles);
    @(posedge write_clock);
    #100;
    write_reset = 1'b1;
    last_reset_time = $time;
    write_reset_limit = fifo_next;
    write_limit_pending = 1'b1;
    write_first_pending = 1'b1;
    repeat (cycles) @(posedge write_clock);
    #100;
    write_reset = 1'b0;
  endtask

  task automatic pulse_read_reset(input int cycles);
    @(posedge read_clock);
    #100;
    read_reset = 1'b1;
    last_reset_time = $time;
    stale_limit = fifo_next > stale_limit ? fifo_next : stale_limit;
    write_first_pending = 1'b1;
    repeat (cycles) @(posedge read_clock);
    #100;
    read_reset = 1'b0;
  endtask

  task automatic reset_both();
    fork
      pulse_write_reset(8);
      pulse_read_reset(8);
    join
    for (int cycle = 0; cycle < 100 && !write_ready; cycle++) begin
      @(posedge write_clock);
    end
    if (!write_ready) begin
      fifo_error("write_ready still low 100 write cycles after both resets");
    end
  endtask

  // write a number of words and wait until they have left, or until a time-out
  task automatic write_and_drain(input int count);
    int target;
    target = fifo_pops + count;
    write_budget = count;
    for (int cycle = 0; cycle < 40 + 4 * count && (fifo_pops < target || write_budget != 0); cycle++) begin
      @(posedge write_clock);
    end
    write_cycles(4);
    if (fifo_pops != target) begin
      fifo_error($sformatf("%0d of %0d words arrived", fifo_pops - (target - count), count));
    end
  endtask

  // one-sided resets with both pointers at 1 to 8
  task automatic one_sided_resets();
    for (int count = 1; count <= 8; count++) begin
      int popped_before;

      reset_both();
      write_and_drain(count);
      write_cycles(20);
      popped_before = fifo_pops;
      pulse_write_reset(2);
      write_cycles(40);
      if (fifo_pops != popped_before) begin
        fifo_error($sformatf("%0d words popped after a write reset with both pointers at %0d and nothing due", fifo_pops - popped_before, count));
      end
      write_and_drain(12);
      close_case($sformatf("write reset alone with both pointers at %0d", count), "nothing popped, 12 words after it in order");
    end

    for (int count = 1; count <= 8; count++) begin
      int popped_before;

      reset_both();
      write_and_drain(count);
      write_cycles(20);
      popped_before = fifo_pops;
      pulse_read_reset(2);
      write_cycles(40);
      if (fifo_pops != popped_before) begin
        fifo_error($sformatf("%0d words popped after a read reset with both pointers at %0d", fifo_pops - popped_before, count));
      end
      write_and_drain(12);
      close_case($sformatf("read reset alone with both pointers at %0d", count), "nothing popped, 12 words after it in order");
    end
  endtask

  // resets at random phases and clock ratios in mid-traffic
  task automatic random_resets(input int rounds);
    int resets;

    resets = 0;
    for (int round = 0; round < rounds; round++) begin
      write_half = $urandom_range(150, 1300) * 2 + 1;
      read_half = $urandom_range(150, 1300) * 2 + 1;
      write_rate = $urandom_range(30, 100);
      read_rate = $urandom_range(20, 100);
      repeat ($urandom_range(3, 8)) begin
        int kind;
        write_cycles($urandom_range(0, 40));
        kind = $urandom_range(0, 5);
        case (kind)
          0, 1: pulse_write_reset($urandom_range(1, 4));
          2, 3: pulse_read_reset($urandom_range(1, 4));
          4: begin
            fork
              pulse_write_reset($urandom_range(1, 6));
              begin
                #($urandom_range(0, 8000));
                pulse_read_reset($urandom_range(1, 6));
              end
            join
          end
          default: begin
            // a second reset while the first one's handshake runs
            if ($urandom_range(0, 1) == 0) begin
              pulse_write_reset($urandom_range(1, 3));
              #($urandom_range(0, 12000));
              pulse_read_reset($urandom_range(1, 3));
            end else begin
              pulse_read_reset($urandom_range(1, 3));
              #($urandom_range(0, 12000));
              pulse_write_reset($urandom_range(1, 3));
            end
          end
        endcase
        resets++;
      end

      // once the handshakes are over, the words written after them must all arrive
      write_rate = 0;
      read_rate = 100;
      #(80 * (write_half > read_half ? write_half : read_half));
      if (!write_ready) begin
        fifo_error($sformatf("round %0d: write_ready low 40 cycles after the last reset", round));
      end
      write_and_drain(4);
      if (fifo_last != fifo_next - 1) begin
        fifo_error($sformatf("round %0d: last word popped %0d, last written %0d", round, fifo_last, fifo_next - 1));
      end
    end
    close_case($sformatf("%0d resets at random phases in %0d rounds", resets, rounds), $sformatf("%0d words in order, none stale or lost", fifo_next));
  endtask

  initial begin
    fifo_errors = 0;
    case_errors = 0;
    fifo_first_takes = 0;
    fifo_done = 1'b0;
    last_reset_time = 0;
    one_sided_resets();
    random_resets(40);
    if (fifo_first_takes < 10) begin
      fifo_error($sformatf("only %0d words taken in the first ready cycle after a reset", fifo_first_takes));
    end
    fifo_done = 1'b1;
  end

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

    wait (fifo_done);
    if (first_cycle_takes < 6) begin
      $display("FAIL: only %0d samples taken in the first cycle of range_tready", first_cycle_takes);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: tb_range_fifo, %0d samples offered, %0d popped, %0d taken in the first ready cycle, %0d words through the FIFO alone, %0d of them in the first ready cycle", next_sequence, pops, first_cycle_takes, fifo_next, fifo_first_takes);
    end else begin
      $display("FAIL: tb_range_fifo, %0d errors", errors);
    end
    $finish;
  end

endmodule
