module tb_fill_engine;

  import svc_pkg::*;

  localparam int LATENCY = 120;
  localparam int BLOCKS_PER_SLICE = 40;
  localparam int ERROR_EVERY = 97;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic [39:0] frame_base [0:3];
  logic [15:0] frame_pitch [0:3];
  logic request_valid = 1'b0;
  logic [1:0] request_slice = '0;
  logic [1:0] request_kind = '0;
  logic [63:0] request_data = '0;
  logic [39:0] m_axi_araddr;
  logic m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;
  logic fill_valid;
  logic [1:0] fill_slice;
  logic [5:0] fill_line;
  logic [2:0] fill_row;
  logic fill_half;
  logic [63:0] fill_data;
  logic block_credit_valid;
  logic [1:0] block_credit_slice;
  logic read_error;

  svc_fill_engine dut (.*);

  always #0.5 clk_core = !clk_core;

  // memory word of a byte address
  function automatic logic [127:0] memory_word(logic [39:0] address);
    return {8'ha5, address ^ 40'h123456789a, ~address, address};
  endfunction

  function automatic logic [39:0] block_address(int slice, int camera, int bx, int by, int row);
    logic [39:0] base;
    base = {frame_base[camera][39:4], 4'd0};
    return base + 40'((8 * by + row) * frame_pitch[camera]) + 40'(16 * bx);
  endfunction

  int errors = 0;
  int cycle = 0;

  // slice side
  int credits [4];
  int sent [4];
  int line_camera [4][64];
  int line_x [4][64];
  int line_y [4][64];
  int line_flits [4][64];
  bit line_busy [4][64];
  int completed [4];
  int credited [4];
  int next_line [4];
  bit first_after_reset = 1'b0;

  // memory side
  logic [39:0] pending_address [$];
  int pending_time [$];
  int accepted = 0;
  int returned = 0;
  int stall = 0;
  int errors_sent = 0;
  int errors_seen = 0;
  int max_outstanding = 0;

  int first_request = -1;
  int first_address = -1;
  int first_beat = -1;
  int first_flit = -1;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (request_valid && first_request < 0) begin
      first_request <= cycle;
    end
    if (m_axi_arvalid && first_address < 0) begin
      first_address <= cycle;
    end
    if (m_axi_rvalid && first_beat < 0) begin
      first_beat <= cycle;
    end
    if (fill_valid && first_flit < 0) begin
      first_flit <= cycle;
    end
  end

  // read address channel
  logic reset_before = 1'b0;

  always @(posedge clk_core) begin
    reset_before <= !rst_n;
    if (rst_n) begin
      if (m_axi_arvalid && m_axi_arready) begin
        pending_address.push_back(m_axi_araddr);
        pending_time.push_back(cycle + LATENCY);
        accepted++;
        if (m_axi_araddr[3:0] != 4'd0) begin
          $display("FAIL cycle %0d: unaligned read address %h", cycle, m_axi_araddr);
          errors++;
        end
      end
      m_axi_arready <= ($urandom % 10) < 7;
      if (accepted - returned > max_outstanding) begin
        max_outstanding = accepted - returned;
      end
    end else begin
      m_axi_arready <= 1'b0;
      // arvalid is an output register, clear from the first reset edge on; rready is the reset itself
      if ((m_axi_arvalid && reset_before) || m_axi_rready) begin
        $display("FAIL cycle %0d: arvalid or rready in reset", cycle);
        errors++;
      end
    end
  end

  // read data channel with random pauses, so that beats come back to back after a pause
  always @(posedge clk_core) begin
    m_axi_rvalid <= 1'b0;
    if (stall > 0) begin
      stall <= stall - 1;
    end else if (rst_n && pending_time.size() > 0 && pending_time[0] <= cycle) begin
      m_axi_rvalid <= 1'b1;
      m_axi_rdata <= memory_word(pending_address[0]);
      m_axi_rresp <= 2'b00;
      if ((returned + 1) % ERROR_EVERY == 0) begin
        m_axi_rresp <= 2'b10;
        errors_sent++;
      end
      void'(pending_address.pop_front());
      void'(pending_time.pop_front());
      returned++;
      if ($urandom % 50 == 0) begin
        stall <= 20 + $urandom % 40;
      end
    end
  end

  always @(posedge clk_core) begin
    if (m_axi_rvalid && !m_axi_rready) begin
      $display("FAIL cycle %0d: read beat refused", cycle);
      errors++;
    end
    if (rst_n && read_error) begin
      errors_seen++;
    end
  end

  // block requests from the slices
  always @(posedge clk_core) begin
    int slice;
    request_valid <= 1'b0;
    if (rst_n && ($urandom % 4 == 0 || first_after_reset)) begin
      slice = first_after_reset ? 1 : $urandom % 4;
      first_after_reset = 1'b0;
      if (credits[slice] > 0 && sent[slice] < BLOCKS_PER_SLICE) begin
        int line;
        line = next_line[slice];
        next_line[slice] = (next_line[slice] + 5) % 64;
        line_camera[slice][line] = $urandom % 4;
        line_x[slice][line] = (sent[slice] == 0) ? 511 : $urandom % 512;
        line_y[slice][line] = (sent[slice] == 0) ? 511 : $urandom % 512;
        line_flits[slice][line] = 0;
        line_busy[slice][line] = 1'b1;
        credits[slice]--;
        sent[slice]++;
        request_valid <= 1'b1;
        request_slice <= 2'(slice);
        request_kind <= REQUEST_BLOCK;
        request_data <= {38'h3f_ffff_ffff, 9'(line_y[slice][line]), 9'(line_x[slice][line]), 6'(line), 2'(line_camera[slice][line])};
      end
    end
  end

  // fill bus and credit checks
  always @(posedge clk_core) begin
    if (rst_n && fill_valid) begin
      int s;
      int l;
      logic [127:0] word;
      logic [63:0] expected;
      s = fill_slice;
      l = fill_line;
      if (!line_busy[s][l]) begin
        $display("FAIL cycle %0d: fill for idle line %0d of slice %0d", cycle, l, s);
        errors++;
      end else begin
        word = memory_word(block_address(s, line_camera[s][l], line_x[s][l], line_y[s][l], fill_row));
        expected = fill_half ? {word[127:96], word[63:32]} : {word[95:64], word[31:0]};
        if (fill_data != expected) begin
          $display("FAIL cycle %0d: slice %0d line %0d row %0d half %0d data %h expected %h", cycle, s, l, fill_row, fill_half, fill_data, expected);
          errors++;
        end
        line_flits[s][l]++;
        if (line_flits[s][l] == 16) begin
          line_busy[s][l] = 1'b0;
          completed[s]++;
        end
      end
    end
    if (rst_n && block_credit_valid) begin
      credited[block_credit_slice]++;
      credits[block_credit_slice]++;
      if (credited[block_credit_slice] > completed[block_credit_slice]) begin
        $display("FAIL cycle %0d: block credit for slice %0d before its 16th flit", cycle, block_credit_slice);
        errors++;
      end
    end
  end

  initial begin
    int finished;
    frame_base[0] = 40'h12_3456_789f;
    frame_base[1] = 40'hff_ffff_0000;
    frame_base[2] = 40'h00_0000_0000;
    frame_base[3] = 40'h80_0000_1230;
    frame_pitch[0] = 16'd4096;
    frame_pitch[1] = 16'hfff0;
    frame_pitch[2] = 16'd2560;
    frame_pitch[3] = 16'd16;
    for (int s = 0; s < 4; s++) begin
      credits[s] = BLOCK_CREDITS;
      next_line[s] = s;
    end
    repeat (5) @(posedge clk_core);
    rst_n <= 1'b1;

    // reset in mid traffic, with the memory port reset alongside
    while (cycle < 1500) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    rst_n = 1'b0;
    m_axi_rvalid = 1'b0;
    pending_address.delete();
    pending_time.delete();
    stall = 0;
    accepted = 0;
    returned = 0;
    for (int s = 0; s < 4; s++) begin
      completed[s] = credited[s];
      sent[s] = credited[s];
      credits[s] = BLOCK_CREDITS;
      for (int l = 0; l < 64; l++) begin
        line_busy[s][l] = 1'b0;
      end
    end
    $display("fill engine: reset in cycle %0d with %0d blocks filled", cycle, credited[0] + credited[1] + credited[2] + credited[3]);
    repeat (20) @(negedge clk_core);
    rst_n = 1'b1;
    first_after_reset = 1'b1;
    finished = 0;
    while (!finished && cycle < 200000) begin
      @(posedge clk_core);
      finished = 1;
      for (int s = 0; s < 4; s++) begin
        if (credited[s] < BLOCKS_PER_SLICE) begin
          finished = 0;
        end
      end
    end
    repeat (20) @(posedge clk_core);
    for (int s = 0; s < 4; s++) begin
      if (completed[s] != BLOCKS_PER_SLICE || credited[s] != BLOCKS_PER_SLICE) begin
        $display("FAIL slice %0d: %0d blocks filled, %0d credits of %0d", s, completed[s], credited[s], BLOCKS_PER_SLICE);
        errors++;
      end
    end
    if (max_outstanding > 64) begin
      $display("FAIL %0d reads outstanding", max_outstanding);
      errors++;
    end
    if (errors_seen != errors_sent) begin
      $display("FAIL %0d read errors reported of %0d", errors_seen, errors_sent);
      errors++;
    end
    $display("fill engine: first read address %0d cycles after its block request, first flit %0d cycles after its beat", first_address - first_request, first_flit - first_beat);
    $display("fill engine: %0d reads, at most %0d outstanding, %0d cycles, %0d read errors", accepted, max_outstanding, cycle, errors_seen);
    if (errors == 0) begin
      $display("PASS tb_fill_engine");
    end else begin
      $display("FAIL tb_fill_engine: %0d errors", errors);
    end
    $finish;
  end

endmodule
