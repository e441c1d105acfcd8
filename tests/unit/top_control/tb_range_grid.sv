`timescale 1ps/1ps

module tb_range_grid;

  logic clk_core = 1'b0;
  logic clk_range = 1'b0;
  logic core_rst_n = 1'b0;
  logic range_rst_n = 1'b0;
  logic range_tvalid = 1'b0;
  logic range_tready;
  logic [31:0] range_tdata = '0;
  logic copy_request = 1'b0;
  logic [2:0] range_shift;

  logic rst_n;
  logic range_reset_core_n;
  logic range_reset_n;
  logic [3:0] mouth_reset_n;
  logic [3:0] slice_reset_n;
  logic init_done;
  logic sample_valid;
  logic [7:0] sample_sector;
  logic [15:0] sample_radius;
  logic sample_pop;
  logic filter_hold;
  logic filter_idle;
  logic filter_enable;
  logic filter_write;
  logic [7:0] filter_address;
  logic [23:0] filter_write_data;
  logic [23:0] filter_read_data;
  logic copy_done;
  logic grid_word_valid;
  logic [7:0] grid_word_address;
  logic [31:0] grid_word_data;

  logic [35:0] samples [0:8191];
  logic [31:0] expected [0:8191];
  int expected_count;
  int word_count;
  int errors;
  int stall_cycles;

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

  svc_range_filter u_range_filter (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .hold(filter_hold),
    .range_shift(range_shift),
    .sample_valid(sample_valid),
    .sample_sector(sample_sector),
    .sample_radius(sample_radius),
    .sample_pop(sample_pop),
    .grid_enable(filter_enable),
    .grid_write(filter_write),
    .grid_address(filter_address),
    .grid_write_data(filter_write_data),
    .grid_read_data(filter_read_data),
    .idle(filter_idle)
  );

  svc_grid_copy u_grid_copy (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .init_done(init_done),
    .copy_request(copy_request),
    .copy_done(copy_done),
    .grid_word_valid(grid_word_valid),
    .grid_word_address(grid_word_address),
    .grid_word_data(grid_word_data),
    .filter_hold(filter_hold),
    .filter_idle(filter_idle),
    .filter_enable(filter_enable),
    .filter_write(filter_write),
    .filter_address(filter_address),
    .filter_write_data(filter_write_data),
    .filter_read_data(filter_read_data)
  );

  // grid word check
  always @(posedge clk_core) begin
    if (grid_word_valid) begin
      if (word_count >= expected_count) begin
        $display("FAIL: extra grid word %0d", word_count);
        errors++;
      end else if (grid_word_address != 8'(word_count % 256) || grid_word_data != expected[word_count]) begin
        if (errors < 10) begin
          $display("FAIL: view %0d word %0d: got address %0d data %08x, expected %08x", word_count / 256, word_count % 256, grid_word_address, grid_word_data, expected[word_count]);
        end
        errors++;
      end
      word_count++;
    end
    if (filter_hold && sample_valid) begin
      stall_cycles++;
    end
  end

  initial begin
    #50ms;
    $display("FAIL: tb_range_grid timed out");
    $finish;
  end

  // inputs change 100 ps after a clock edge, so that no edge races them
  task automatic send_sample(input logic [31:0] sample);
    int gap;
    gap = $urandom_range(0, 3);
    if (gap != 0) begin
      range_tvalid = 1'b0;
      repeat (gap) begin
        @(posedge clk_range);
        #100;
      end
    end
    range_tvalid = 1'b1;
    range_tdata = sample;
    while (!range_tready) begin
      @(posedge clk_range);
      #100;
    end
    @(posedge clk_range);
    #100;
  endtask

  // grid after samples at a given RANGE_SHIFT, as the specification's update rule gives it
  logic [23:0] model_radius [256];
  int pop_count;
  int write_side_resets;
  int read_side_resets;

  always @(posedge clk_core) begin
    if (sample_pop) begin
      pop_count++;
    end
  end

  always @(negedge range_reset_n) begin
    write_side_resets++;
  end

  always @(negedge range_reset_core_n) begin
    read_side_resets++;
  end

  task automatic model_update(input logic [7:0] sector, input logic [15:0] radius, input int shift);
    logic signed [24:0] difference;
    difference = $signed({1'b0, radius, 8'd0}) - $signed({1'b0, model_radius[sector]});
    model_radius[sector] = model_radius[sector] + 24'(difference >>> shift);
  endtask

  // start a view and check its 256 words against the model grid
  task automatic copy_and_check();
    for (int sector = 0; sector < 256; sector++) begin
      expected[expected_count + sector] = {model_radius[(sector + 1) % 256][23:8], model_radius[sector][23:8]};
    end
    expected_count += 256;
    @(posedge clk_core);
    #100;
    copy_request = 1'b1;
    @(posedge clk_core);
    #100;
    copy_request = 1'b0;
    for (int cycle = 0; cycle < 1000 && word_count < expected_count; cycle++) begin
      @(posedge clk_core);
    end
    if (word_count != expected_count) begin
      $display("FAIL: %0d of 256 grid words", 256 - (expected_count - word_count));
      errors++;
      word_count = expected_count;
    end
  endtask

  // A range_rst_n pulse that covers one clk_range edge and no clk_core edge resets the FIFO's
  // write side alone, with both pointers at the number of samples sent since the last wrap.
  task automatic range_pulse_case(input int count);
    int errors_before;
    int popped_before;
    int resets_before;
    int core_resets_before;
    logic [7:0] sector;
    logic [15:0] radius;

    errors_before = errors;
    range_tvalid = 1'b0;
    core_rst_n = 1'b0;
    range_rst_n = 1'b0;
    wait (!init_done);
    #20000;
    core_rst_n = 1'b1;
    #3000;
    range_rst_n = 1'b1;
    wait (init_done);

    // every sector at 6.0 m with RANGE_SHIFT 0
    range_shift = 3'd0;
    for (int index = 0; index < 256; index++) begin
      send_sample({8'(index), 8'h00, 16'h0600});
      model_radius[index] = 24'h060000;
    end
    range_tvalid = 1'b0;
    repeat (200) @(posedge clk_core);

    // 6.03 and 5.97 m in turn into distinct sectors with RANGE_SHIFT 1
    range_shift = 3'd1;
    for (int index = 0; index < count; index++) begin
      sector = 8'(29 * index + 7);
      radius = index % 2 == 0 ? 16'h0608 : 16'h05f8;
      send_sample({sector, 8'h00, radius});
      model_update(sector, radius, 1);
    end
    range_tvalid = 1'b0;
    repeat (200) @(posedge clk_core);

    // low from 400 ps before a clk_range edge to 400 ps after it, between clk_core edges
    popped_before = pop_count;
    resets_before = write_side_resets;
    core_resets_before = read_side_resets;
    @(posedge clk_range);
    #3600;
    range_rst_n = 1'b0;
    #800;
    range_rst_n = 1'b1;
    repeat (300) @(posedge clk_core);
    if (write_side_resets != resets_before + 1 || read_side_resets != core_resets_before) begin
      $display("FAIL: the pulse reset the write side %0d times and the read side %0d times, expected once and never", write_side_resets - resets_before, read_side_resets - core_resets_before);
      errors++;
    end
    if (pop_count != popped_before) begin
      $display("FAIL: %0d samples popped after the range reset pulse with %0d sent", pop_count - popped_before, count);
      errors++;
    end
    copy_and_check();

    // the port takes samples again, and each one counts once
    send_sample({8'd200, 8'h00, 16'h0608});
    model_update(8'd200, 16'h0608, 1);
    range_tvalid = 1'b0;
    repeat (200) @(posedge clk_core);
    copy_and_check();

    if (errors == errors_before) begin
      $display("ok: range reset pulse after %0d samples: nothing popped, grid unchanged, one sample after it applied once", count);
    end else begin
      $display("FAIL: range reset pulse after %0d samples: %0d errors", count, errors - errors_before);
    end
  endtask

  task automatic range_pulse_test();
    expected_count = 0;
    word_count = 0;
    errors = 0;
    #20000;
    for (int count = 1; count <= 8; count++) begin
      range_pulse_case(count);
    end
    if (errors == 0) begin
      $display("PASS: tb_range_grid, range reset pulses after 1 to 8 samples, %0d grid words", word_count);
    end else begin
      $display("FAIL: tb_range_grid, %0d errors", errors);
    end
    $finish;
  endtask

  task automatic model_test();
    string samples_file;
    string expected_file;
    int shift;
    int index;
    int views;

    if (!$value$plusargs("samples=%s", samples_file)) $fatal(1, "no +samples");
    if (!$value$plusargs("expected=%s", expected_file)) $fatal(1, "no +expected");
    if (!$value$plusargs("shift=%d", shift)) shift = 2;
    range_shift = 3'(shift);
    $readmemh(samples_file, samples);
    $readmemh(expected_file, expected);
    expected_count = 0;
    index = 0;
    while (samples[index][35:32] != 4'hf) begin
      if (samples[index][35:32] == 4'h1) begin
        expected_count += 256;
      end
      index++;
    end
    word_count = 0;
    errors = 0;
    stall_cycles = 0;
    views = 0;

    // both resets, then initialization
    #20000;
    core_rst_n = 1'b1;
    #3000;
    range_rst_n = 1'b1;
    wait (init_done);
    @(posedge clk_range);
    #100;
    if (range_tready !== 1'b0) begin
      $display("FAIL: range_tready high before the initialization is seen in clk_range");
      errors++;
    end

    index = 0;
    while (samples[index][35:32] != 4'hf) begin
      if (samples[index][35:32] == 4'h0) begin
        send_sample(samples[index][31:0]);
      end else begin
        // let the samples of this view reach the grid, then start the view
        range_tvalid = 1'b0;
        repeat (200) @(posedge clk_core);
        #100;
        copy_request = 1'b1;
        @(posedge clk_core);
        #100;
        copy_request = 1'b0;
        @(posedge clk_range);
        #100;
        views++;
      end
      index++;
    end
    repeat (2000) @(posedge clk_core);

    if (word_count != expected_count) begin
      $display("FAIL: %0d grid words, expected %0d", word_count, expected_count);
      errors++;
    end
    if (views < 3) begin
      $display("FAIL: only %0d views", views);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: tb_range_grid, %0d views, %0d grid words, %0d cycles of samples held by a copy", views, word_count, stall_cycles);
    end else begin
      $display("FAIL: tb_range_grid, %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    if ($test$plusargs("range_pulse")) begin
      range_pulse_test();
    end else begin
      model_test();
    end
  end

endmodule
