module tb_write_engine;

  import svc_pkg::*;

  localparam int ERROR_EVERY = 53;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic [39:0] out_base = 40'h3a_0000_1238;
  logic [15:0] out_pitch = 16'd3840;
  logic view_start = 1'b0;
  logic [3:0] view_mask = '0;
  logic request_valid = 1'b0;
  logic [1:0] request_slice = '0;
  logic [1:0] request_kind = '0;
  logic [63:0] request_data = '0;
  logic [39:0] m_axi_awaddr;
  logic m_axi_awvalid;
  logic m_axi_awready = 1'b0;
  logic [127:0] m_axi_wdata;
  logic m_axi_wvalid;
  logic m_axi_wready = 1'b0;
  logic [1:0] m_axi_bresp = '0;
  logic m_axi_bvalid = 1'b0;
  logic m_axi_bready;
  logic write_credit_valid;
  logic [1:0] write_credit_slice;
  logic view_done;
  logic write_error;
  logic no_camera;
  logic rejected;

  svc_write_engine dut (.*);

  always #0.5 clk_core = !clk_core;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // slices
  int beats_to_send [4];
  int credits [4];
  int beat [4];
  int phase [4];
  bit status_due [4];
  int beats_taken [4];
  int credited [4];
  int flags [4];
  int view = 0;
  int tiles_wide = 40;

  // a beat's words carry its slice, view and number, so the checker can rebuild its address
  function automatic logic [63:0] word(int slice, int view_index, int number, int half);
    return {8'(slice), 8'(view_index), 16'(number), 8'(half), 24'h5aa5c3};
  endfunction

  function automatic logic [15:0] beat_x(int slice, int number);
    return 16'(8 * ((number % 7) + 9 * slice) + 8 * 512 * (number % 3));
  endfunction

  function automatic logic [15:0] beat_y(int slice, int number);
    return 16'(number + 1000 * (slice % 2) + (number % 5) * 13000);
  endfunction

  always @(posedge clk_core) begin
    int order [4];
    int chosen;
    request_valid <= 1'b0;
    chosen = -1;
    for (int s = 0; s < 4; s++) begin
      order[s] = s;
    end
    for (int s = 3; s > 0; s--) begin
      int j;
      int t;
      j = $urandom % (s + 1);
      t = order[s];
      order[s] = order[j];
      order[j] = t;
    end
    if (rst_n && $urandom % 3 != 0) begin
      for (int k = 0; k < 4; k++) begin
        int s;
        s = order[k];
        if (chosen < 0) begin
          if (phase[s] != 0 || (beat[s] < beats_to_send[s] && credits[s] > 0) || status_due[s]) begin
            chosen = s;
          end
        end
      end
    end
    if (chosen >= 0) begin
      int s;
      s = chosen;
      request_valid <= 1'b1;
      request_slice <= 2'(s);
      if (phase[s] == 0 && beat[s] < beats_to_send[s]) begin
        credits[s]--;
        request_kind <= REQUEST_WRITE_HEADER;
        request_data <= {32'hdead_beef, beat_y(s, beat[s]), beat_x(s, beat[s])};
        phase[s] = 1;
      end else if (phase[s] != 0) begin
        request_kind <= REQUEST_WRITE_DATA;
        request_data <= word(s, view, beat[s], phase[s] - 1);
        if (phase[s] == 2) begin
          phase[s] = 0;
          beat[s]++;
          if (beat[s] == beats_to_send[s]) begin
            status_due[s] = 1'b1;
          end
        end else begin
          phase[s] = 2;
        end
      end else begin
        request_kind <= REQUEST_STATUS;
        request_data <= 64'(flags[s]);
        status_due[s] = 1'b0;
      end
    end
  end

  always @(posedge clk_core) begin
    if (rst_n && write_credit_valid) begin
      credits[write_credit_slice]++;
      credited[write_credit_slice]++;
      if (credits[write_credit_slice] > WRITE_CREDITS) begin
        $display("FAIL cycle %0d: slice %0d holds %0d write credits", cycle, write_credit_slice, credits[write_credit_slice]);
        errors++;
      end
    end
  end

  // memory side
  logic [39:0] addresses [$];
  logic [127:0] data [$];
  int response_time [$];
  bit response_error [$];
  int writes = 0;
  int responses = 0;
  int errors_sent = 0;
  int errors_seen = 0;
  int no_camera_seen = 0;
  int rejected_seen = 0;
  int max_outstanding = 0;
  logic reset_before = 1'b0;

  always @(posedge clk_core) begin
    reset_before <= !rst_n;
    if (rst_n) begin
      if (m_axi_awvalid && m_axi_awready) begin
        addresses.push_back(m_axi_awaddr);
      end
      if (m_axi_wvalid && m_axi_wready) begin
        data.push_back(m_axi_wdata);
      end
      m_axi_awready <= ($urandom % 10) < 6;
      m_axi_wready <= ($urandom % 10) < 6;
    end else begin
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      // the valids are output registers, clear from the first reset edge on; bready is the reset itself
      if (((m_axi_awvalid || m_axi_wvalid) && reset_before) || m_axi_bready) begin
        $display("FAIL cycle %0d: AXI valid or ready in reset", cycle);
        errors++;
      end
    end
  end

  // pair addresses with data in order and check each write
  always @(posedge clk_core) begin
    if (addresses.size() > 0 && data.size() > 0) begin
      logic [39:0] address;
      logic [127:0] value;
      int s;
      int v;
      int n;
      logic [39:0] expected;
      address = addresses.pop_front();
      value = data.pop_front();
      s = int'(value[63:56]);
      v = int'(value[55:48]);
      n = int'(value[47:32]);
      expected = {out_base[39:4], 4'd0} + 40'(beat_y(s, n)) * 40'(out_pitch) + 40'(2 * beat_x(s, n));
      if (address != expected || value != {word(s, v, n, 1), word(s, v, n, 0)} || v != view) begin
        $display("FAIL cycle %0d: write %h data %h, expected address %h", cycle, address, value, expected);
        errors++;
      end
      beats_taken[s]++;
      writes++;
      response_time.push_back(cycle + 20 + $urandom % 60);
      response_error.push_back((writes % ERROR_EVERY) == 0);
    end
  end

  always @(posedge clk_core) begin
    m_axi_bvalid <= 1'b0;
    if (rst_n && response_time.size() > 0 && response_time[0] <= cycle) begin
      m_axi_bvalid <= 1'b1;
      m_axi_bresp <= response_error[0] ? 2'b10 : 2'b00;
      if (response_error[0]) begin
        errors_sent++;
      end
      void'(response_time.pop_front());
      void'(response_error.pop_front());
      responses++;
    end
    if (writes - responses > max_outstanding) begin
      max_outstanding = writes - responses;
    end
    if (rst_n && write_error) begin
      errors_seen++;
    end
    if (rst_n && no_camera) begin
      no_camera_seen++;
    end
    if (rst_n && rejected) begin
      rejected_seen++;
    end
  end

  task automatic run_view(input logic [3:0] mask, input int beats);
    int done_cycle;
    int done_count;
    int total;
    view_mask <= mask;
    view_start <= 1'b1;
    @(posedge clk_core);
    view_start <= 1'b0;
    total = 0;
    for (int s = 0; s < 4; s++) begin
      beats_taken[s] = 0;
      credited[s] = 0;
      beat[s] = 0;
      beats_to_send[s] = mask[s] ? beats + 17 * s : 0;
      flags[s] = s;
      total += beats_to_send[s];
    end
    done_count = 0;
    done_cycle = 0;
    while (done_count == 0 && cycle < 400000) begin
      @(posedge clk_core);
      if (view_done) begin
        done_count++;
        done_cycle = cycle;
        if (responses != writes || writes != total || response_time.size() != 0) begin
          $display("FAIL cycle %0d: view done after %0d of %0d writes and %0d responses", cycle, writes, total, responses);
          errors++;
        end
      end
    end
    repeat (200) @(posedge clk_core);
    if (view_done) begin
      done_count++;
    end
    for (int s = 0; s < 4; s++) begin
      if (beats_taken[s] != beats_to_send[s] || credited[s] != beats_to_send[s]) begin
        $display("FAIL view %0d slice %0d: %0d beats written, %0d credits, %0d sent", view, s, beats_taken[s], credited[s], beats_to_send[s]);
        errors++;
      end
    end
    if (done_count != 1) begin
      $display("FAIL view %0d: view done %0d times", view, done_count);
      errors++;
    end
    $display("view %0d: mask %b, %0d beats, done at cycle %0d", view, mask, total, done_cycle);
    writes = 0;
    responses = 0;
    view++;
  endtask

  initial begin
    for (int s = 0; s < 4; s++) begin
      credits[s] = WRITE_CREDITS;
    end
    repeat (5) @(posedge clk_core);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk_core);

    // a view cut short by a reset, with the memory port reset alongside
    view = 99;
    view_mask <= 4'b1111;
    view_start <= 1'b1;
    @(posedge clk_core);
    view_start <= 1'b0;
    for (int s = 0; s < 4; s++) begin
      beats_to_send[s] = 200;
    end
    repeat (600) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b0;
    m_axi_bvalid = 1'b0;
    $display("write engine: reset in cycle %0d after %0d writes", cycle, writes);
    addresses.delete();
    data.delete();
    response_time.delete();
    response_error.delete();
    writes = 0;
    responses = 0;
    errors_sent = 0;
    errors_seen = 0;
    no_camera_seen = 0;
    rejected_seen = 0;
    for (int s = 0; s < 4; s++) begin
      beats_to_send[s] = 0;
      beat[s] = 0;
      phase[s] = 0;
      status_due[s] = 1'b0;
      credits[s] = WRITE_CREDITS;
    end
    repeat (20) @(posedge clk_core);
    rst_n <= 1'b1;
    view = 0;
    run_view(4'b1111, 300);
    out_base = 40'hff_fff0_0000;
    out_pitch = 16'hfff0;
    run_view(4'b0101, 120);
    if (errors_seen != errors_sent) begin
      $display("FAIL %0d write errors reported of %0d", errors_seen, errors_sent);
      errors++;
    end
    if (no_camera_seen != 2 || rejected_seen != 3) begin
      $display("FAIL status flags: %0d no camera, %0d rejected", no_camera_seen, rejected_seen);
      errors++;
    end
    if (max_outstanding > 4 * WRITE_CREDITS) begin
      $display("FAIL %0d writes outstanding", max_outstanding);
      errors++;
    end
    $display("write engine: at most %0d writes outstanding, %0d write errors, %0d cycles", max_outstanding, errors_seen, cycle);
    if (errors == 0) begin
      $display("PASS tb_write_engine");
    end else begin
      $display("FAIL tb_write_engine: %0d errors", errors);
    end
    $finish;
  end

endmodule
