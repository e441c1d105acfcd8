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

  initial begin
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
  end

endmodule
