module tb_cache;

  import svc_pkg::*;

  localparam int PIPE_DELAY = 160;
  localparam int SAMPLE_B_DELAY = 4;
  localparam int FILL_LATENCY = 120;
  localparam int MAX_PROJECTIONS = 65536;
  localparam int MAX_FLITS = 16384;
  localparam int MAX_VIEWS = 8;
  localparam logic [1:0] SLICE = 2'd2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  // vectors
  logic [127:0] projections [MAX_PROJECTIONS];
  logic [127:0] views [MAX_VIEWS];
  logic [67:0] expected [MAX_FLITS];
  int view_count;
  string folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors= folder");
    end
    for (int i = 0; i < MAX_VIEWS; i++) begin
      views[i] = '0;
    end
    $readmemh({folder, "/projections.hex"}, projections);
    $readmemh({folder, "/views.hex"}, views);
    $readmemh({folder, "/expected.hex"}, expected);
    view_count = 0;
    while (view_count < MAX_VIEWS && views[view_count][127:96] != 0) begin
      view_count++;
    end
  end

  // pixel hash, the same as the vector generator's
  function automatic logic [31:0] pair_word(int unsigned seed, int unsigned camera, int unsigned y, int unsigned pair);
    logic [31:0] h;
    h = y * 32'h9E3779B1 + pair * 32'h85EBCA77 + (seed * 4 + camera) * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // device
  logic view_clear;
  logic cache_clear;
  bit keep_lines;

  // +keep_lines withholds the view start from the cache, which the second view must catch
  initial begin
    keep_lines = $test$plusargs("keep_lines");
  end

  assign cache_clear = view_clear && !keep_lines;
  logic ray_issue;
  logic advance;
  logic proj_valid;
  logic proj_second;
  logic [1:0] proj_camera;
  logic [17:0] proj_u;
  logic [17:0] proj_v;
  logic proj_inside;
  logic proj_skip;
  logic [7:0] proj_weight;
  logic proj_ray_last;
  logic proj_accepted;
  logic [15:0] proj_ray_x;
  logic [15:0] proj_ray_y;
  logic fill_valid;
  logic [5:0] fill_line;
  logic [2:0] fill_row;
  logic fill_half;
  logic [63:0] fill_data;
  logic credit_valid;
  logic [1:0] credit_slice;
  logic credit_write;
  logic credit_block;
  logic block_valid;
  logic [25:0] block_data;
  logic block_taken;
  logic row_release;
  logic footprint_valid;
  logic footprint_empty;
  logic footprint_second;
  logic [3:0] footprint_select;
  logic [5:0] footprint_fx;
  logic [5:0] footprint_fy;
  logic [7:0] footprint_side;
  logic [255:0] footprint_words;
  logic sample_valid;
  logic sample_empty;
  logic sample_second;
  logic [7:0] sample_side;
  logic [7:0] sample_y;
  logic [7:0] sample_u;
  logic [7:0] sample_v;
  logic [23:0] background;
  logic request_valid;
  logic [1:0] request_kind;
  logic [63:0] request_data;
  logic request_ready;

  svc_cache u_cache (
    .clk(clk),
    .rst_n(rst_n),
    .slice_id(SLICE),
    .view_clear(cache_clear),
    .ray_issue(ray_issue),
    .advance(advance),
    .proj_valid(proj_valid),
    .proj_second(proj_second),
    .proj_camera(proj_camera),
    .proj_u(proj_u),
    .proj_v(proj_v),
    .proj_inside(proj_inside),
    .proj_skip(proj_skip),
    .proj_weight(proj_weight),
    .proj_ray_last(proj_ray_last),
    .proj_accepted(proj_accepted),
    .fill_valid(fill_valid),
    .fill_line(fill_line),
    .fill_row(fill_row),
    .fill_half(fill_half),
    .fill_data(fill_data),
    .credit_valid(credit_valid),
    .credit_slice(credit_slice),
    .credit_block(credit_block),
    .block_valid(block_valid),
    .block_data(block_data),
    .block_taken(block_taken),
    .row_release(row_release),
    .footprint_valid(footprint_valid),
    .footprint_empty(footprint_empty),
    .footprint_second(footprint_second),
    .footprint_select(footprint_select),
    .footprint_fx(footprint_fx),
    .footprint_fy(footprint_fy),
    .footprint_side(footprint_side),
    .footprint_words(footprint_words)
  );

  svc_filter u_filter (
    .clk(clk),
    .rst_n(rst_n),
    .footprint_valid(footprint_valid),
    .footprint_empty(footprint_empty),
    .footprint_second(footprint_second),
    .footprint_select(footprint_select),
    .footprint_fx(footprint_fx),
    .footprint_fy(footprint_fy),
    .footprint_side(footprint_side),
    .footprint_words(footprint_words),
    .sample_valid(sample_valid),
    .sample_empty(sample_empty),
    .sample_second(sample_second),
    .sample_side(sample_side),
    .sample_y(sample_y),
    .sample_u(sample_u),
    .sample_v(sample_v)
  );

  svc_blend_pack u_blend_pack (
    .clk(clk),
    .rst_n(rst_n),
    .slice_id(SLICE),
    .view_clear(view_clear),
    .background(background),
    .proj_valid(proj_valid),
    .proj_second(proj_second),
    .proj_ray_x(proj_ray_x),
    .proj_ray_y(proj_ray_y),
    .sample_valid(sample_valid),
    .sample_empty(sample_empty),
    .sample_second(sample_second),
    .sample_side(sample_side),
    .sample_y(sample_y),
    .sample_u(sample_u),
    .sample_v(sample_v),
    .block_valid(block_valid),
    .block_data(block_data),
    .block_taken(block_taken),
    .credit_valid(credit_valid),
    .credit_slice(credit_slice),
    .credit_write(credit_write),
    .row_release(row_release),
    .request_valid(request_valid),
    .request_kind(request_kind),
    .request_data(request_data),
    .request_ready(request_ready)
  );

  // bench state
  int cycle;
  int errors;
  int view;
  int view_base;
  int flit_base;
  int view_pixels;
  int view_interval;
  int view_seed;
  int issued;
  int last_issue;
  int phase;
  int arrival [MAX_PROJECTIONS];
  int arrived;
  int sampled;
  int arrival_cycle [MAX_PROJECTIONS];
  int flits;
  int blocks;
  int view_blocks;
  int latency_checks;
  int latency_histogram [16];

  // fill stand-in
  logic [1:0] block_camera [64];
  logic [5:0] block_line [64];
  logic [8:0] block_x [64];
  logic [8:0] block_y [64];
  int block_due [64];
  int block_head;
  int block_tail;
  int fill_word;
  int block_credit_due [8];
  int block_credit_count;
  int write_credit_due [64];
  int write_credit_count;

  always_ff @(posedge clk) begin
    logic [127:0] entry;
    logic [67:0] want;
    int row;
    int pair;
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end

    // ray generator stand-in
    view_clear <= 1'b0;
    ray_issue <= 1'b0;
    if (rst_n) begin
      if (phase == 0 && view < view_count) begin
        view_pixels = int'(views[view][127:96]);
        view_interval = int'(views[view][95:80]);
        view_seed = int'(views[view][79:64]);
        background <= views[view][55:32];
        view_clear <= 1'b1;
        issued = 0;
        view_blocks = 0;
        phase = 1;
        last_issue = cycle;
      end else if (phase == 1 && issued < view_pixels && advance && cycle - last_issue >= view_interval) begin
        ray_issue <= 1'b1;
        arrival[2 * (view_base + issued)] = cycle + PIPE_DELAY;
        arrival[2 * (view_base + issued) + 1] = cycle + PIPE_DELAY + SAMPLE_B_DELAY;
        issued++;
        last_issue = cycle;
      end
    end

    // hit latency
    if (rst_n && proj_valid) begin
      arrival_cycle[arrived - 1] = cycle;
    end
    if (rst_n && sample_valid) begin
      int latency;
      int want_latency;
      latency = cycle - arrival_cycle[sampled];
      want_latency = int'(projections[sampled][86:83]);
      if (latency < 16) begin
        latency_histogram[latency]++;
      end
      if (want_latency != 0) begin
        latency_checks++;
        if (latency != want_latency) begin
          errors++;
          if (errors < 10) begin
            $display("latency: projection %0d took %0d cycles, expected %0d", sampled, latency, want_latency);
          end
        end
      end
      sampled++;
    end

    // projector stand-in
    proj_valid <= 1'b0;
    if (rst_n && arrived < 2 * (view_base + issued) && arrival[arrived] == cycle) begin
      entry = projections[arrived];
      proj_valid <= 1'b1;
      proj_camera <= entry[1:0];
      proj_u <= entry[19:2];
      proj_v <= entry[37:20];
      proj_inside <= entry[38];
      proj_skip <= entry[39];
      proj_second <= entry[40];
      proj_weight <= entry[48:41];
      proj_ray_last <= entry[49];
      proj_accepted <= entry[50];
      proj_ray_x <= entry[66:51];
      proj_ray_y <= entry[82:67];
      arrived++;
    end

    // request port
    request_ready <= ($urandom_range(99) < 80);
    if (rst_n && request_valid && request_ready) begin
      if (request_kind == REQUEST_BLOCK) begin
        block_camera[block_tail % 64] = request_data[1:0];
        block_line[block_tail % 64] = request_data[7:2];
        block_x[block_tail % 64] = request_data[16:8];
        block_y[block_tail % 64] = request_data[25:17];
        block_due[block_tail % 64] = cycle + FILL_LATENCY + (view_interval > 8 ? 0 : int'($urandom_range(20)));
        block_tail++;
        blocks++;
        view_blocks++;
      end else begin
        want = expected[flit_base + flits];
        if ({request_kind, request_data} != {want[65:64], want[63:0]}) begin
          errors++;
          if (errors < 10) begin
            $display("flit %0d of view %0d: got kind %0d data %016x, expected kind %0d data %016x", flits, view, request_kind, request_data, want[65:64], want[63:0]);
          end
        end
        flits++;
        if (request_kind == REQUEST_WRITE_HEADER) begin
          write_credit_due[write_credit_count] = cycle + int'($urandom_range(60, 10));
          write_credit_count++;
        end
        if (request_kind == REQUEST_STATUS) begin
          if (flits != int'(views[view][31:0]) || issued != view_pixels) begin
            errors++;
            $display("view %0d ended after %0d flits and %0d pixels", view, flits, issued);
          end
          $display("view %0d: %0d pixels, %0d flits, %0d block requests, ended at cycle %0d", view, view_pixels, flits, view_blocks, cycle);
          flit_base += flits;
          flits = 0;
          view_base += view_pixels;
          view++;
          phase = 0;
        end
      end
    end

    // fill stand-in, one bank word a cycle with gaps
    fill_valid <= 1'b0;
    if (rst_n && block_head != block_tail && block_due[block_head % 64] <= cycle && $urandom_range(9) != 0) begin
      row = fill_word >> 1;
      pair = 4 * int'(block_x[block_head % 64]) + (fill_word & 1);
      fill_valid <= 1'b1;
      fill_line <= block_line[block_head % 64];
      fill_row <= 3'(row);
      fill_half <= fill_word[0];
      fill_data <= {pair_word(view_seed, block_camera[block_head % 64], 8 * block_y[block_head % 64] + row, pair + 2),
                    pair_word(view_seed, block_camera[block_head % 64], 8 * block_y[block_head % 64] + row, pair)};
      if (fill_word == 15) begin
        fill_word = 0;
        block_head++;
        block_credit_due[block_credit_count] = cycle + 3;
        block_credit_count++;
      end else begin
        fill_word++;
      end
    end

    // credit bus, with flits for other slices mixed in
    credit_valid <= 1'b0;
    credit_write <= 1'b0;
    credit_block <= 1'b0;
    credit_slice <= SLICE;
    if (rst_n) begin
      logic send_write;
      logic send_block;
      send_write = write_credit_count != 0 && write_credit_due[0] <= cycle;
      send_block = block_credit_count != 0 && block_credit_due[0] <= cycle;
      if ($urandom_range(7) == 0) begin
        credit_valid <= 1'b1;
        credit_write <= 1'b1;
        credit_block <= 1'b1;
        credit_slice <= SLICE + 2'd1;
      end else if (send_write || send_block) begin
        credit_valid <= 1'b1;
        credit_write <= send_write;
        credit_block <= send_block;
        if (send_write) begin
          for (int i = 1; i < write_credit_count; i++) begin
            write_credit_due[i - 1] = write_credit_due[i];
          end
          write_credit_count--;
        end
        if (send_block) begin
          for (int i = 1; i < block_credit_count; i++) begin
            block_credit_due[i - 1] = block_credit_due[i];
          end
          block_credit_count--;
        end
      end
    end
  end

  initial begin
    errors = 0;
    view = 0;
    view_base = 0;
    flit_base = 0;
    phase = 0;
    arrived = 0;
    sampled = 0;
    flits = 0;
    blocks = 0;
    latency_checks = 0;
    block_head = 0;
    block_tail = 0;
    fill_word = 0;
    block_credit_count = 0;
    write_credit_count = 0;
    view_interval = 8;
    for (int i = 0; i < 16; i++) begin
      latency_histogram[i] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    while (view < view_count && cycle < 400000) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (view < view_count) begin
      errors++;
      $display("timed out in view %0d after %0d flits", view, flits);
    end
    if (latency_checks == 0) begin
      errors++;
      $display("no hit latency was checked");
    end
    $display("hit latency histogram (cycles: projections):");
    for (int i = 0; i < 16; i++) begin
      if (latency_histogram[i] != 0) begin
        $display("  %0d: %0d", i, latency_histogram[i]);
      end
    end
    $display("%0d views, %0d block requests, %0d latency checks, %0d errors", view, blocks, latency_checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "cache bench failed");
    end
  end

endmodule
