module tb_slice;

  import svc_pkg::*;

  localparam int TILES_X = 2;
  localparam int TILES_Y = 1;
  localparam int FILL_LATENCY = 120;

  logic clk_core = 1'b0;
  logic core_rst_n = 1'b0;
  logic [1:0] slice_id = 2'd1;
  logic fill_valid = 1'b0;
  logic [1:0] fill_slice = '0;
  logic [5:0] fill_line = '0;
  logic [2:0] fill_row = '0;
  logic fill_half = 1'b0;
  logic [63:0] fill_data = '0;
  logic control_valid = 1'b0;
  logic [3:0] control_mask = '0;
  logic [1:0] control_kind = '0;
  logic [7:0] control_address = '0;
  logic [31:0] control_data = '0;
  logic request_valid;
  logic [1:0] request_kind;
  logic [63:0] request_data;
  logic request_ready = 1'b0;
  logic credit_valid = 1'b0;
  logic [1:0] credit_slice = '0;
  logic credit_write = 1'b0;
  logic credit_block = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  svc_slice dut (.*);

  always #0.5 clk_core = !clk_core;

  int errors = 0;
  int cycle = 0;
  int headers = 0;
  int words = 0;
  int blocks = 0;
  int statuses = 0;
  int status_cycle = 0;
  bit seen_row [64];

  // block requests are answered with 16 fill words after a fixed latency, then a block credit
  int fill_due [$];
  logic [5:0] fill_lines [$];
  int fill_step = 0;
  int write_credits_due = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    request_ready <= core_rst_n && ($urandom % 4 != 0);
    fill_valid <= 1'b0;
    credit_valid <= 1'b0;
    credit_write <= 1'b0;
    credit_block <= 1'b0;
    if (core_rst_n && request_valid && request_ready) begin
      case (request_kind)
        REQUEST_WRITE_HEADER: begin
          int x;
          int y;
          x = int'(request_data[15:0]);
          y = int'(request_data[31:16]);
          if (x % 8 != 0 || x >= 8 * TILES_X || y >= 8 * TILES_Y || seen_row[8 * (x / 8) + y]) begin
            $display("FAIL cycle %0d: write header x %0d y %0d", cycle, x, y);
            errors++;
          end
          seen_row[8 * (x / 8) + y] = 1'b1;
          headers++;
          write_credits_due++;
        end
        REQUEST_WRITE_DATA: begin
          words++;
        end
        REQUEST_BLOCK: begin
          blocks++;
          fill_due.push_back(cycle + FILL_LATENCY);
          fill_lines.push_back(request_data[7:2]);
        end
        REQUEST_STATUS: begin
          statuses++;
          status_cycle = cycle;
        end
      endcase
    end
    if (fill_due.size() > 0 && fill_due[0] <= cycle) begin
      fill_valid <= 1'b1;
      fill_slice <= slice_id;
      fill_line <= fill_lines[0];
      fill_row <= 3'(fill_step / 2);
      fill_half <= fill_step[0];
      fill_data <= {$urandom, $urandom};
      fill_step++;
      if (fill_step == 16) begin
        fill_step = 0;
        void'(fill_due.pop_front());
        void'(fill_lines.pop_front());
        credit_valid <= 1'b1;
        credit_slice <= slice_id;
        credit_block <= 1'b1;
      end
    end else if (write_credits_due > 0 && cycle % 7 == 0) begin
      write_credits_due--;
      credit_valid <= 1'b1;
      credit_slice <= slice_id;
      credit_write <= 1'b1;
    end
  end

  task automatic control(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data);
    control_valid <= 1'b1;
    control_mask <= 4'b0010;
    control_kind <= kind;
    control_address <= address;
    control_data <= data;
    @(posedge clk_core);
    control_valid <= 1'b0;
    @(posedge clk_core);
  endtask

  initial begin
    repeat (5) @(posedge clk_core);
    core_rst_n <= 1'b1;
    @(posedge clk_core);

    // a small view looking down at the floor
    control(CONTROL_REGISTER, SLICE_RECT_ORIGIN, 32'd0);
    control(CONTROL_REGISTER, SLICE_RECT_TILES, {16'(TILES_Y), 16'(TILES_X)});
    control(CONTROL_REGISTER, SLICE_EYE_Z, 32'h0000_8000);
    control(CONTROL_REGISTER, SLICE_DIR0_Z, 32'hffff_f000);
    control(CONTROL_REGISTER, SLICE_DIR0_X, 32'h0000_0400);
    control(CONTROL_REGISTER, SLICE_DIRU_Y, 32'h0000_0010);
    control(CONTROL_REGISTER, SLICE_DIRV_X, 32'h0000_0010);
    control(CONTROL_REGISTER, SLICE_FAR_T, 32'h00ff_ffff);
    control(CONTROL_REGISTER, SLICE_RESIDUAL_BOUND, 32'h00ff_ffff);
    control(CONTROL_REGISTER, SLICE_STEP_BOUND, 32'h00ff_ffff);
    control(CONTROL_REGISTER, SLICE_BACKGROUND, 32'h0080_8010);
    control(CONTROL_REGISTER, SLICE_SOURCE_SIZE, {16'd480, 16'd640});
    for (int s = 0; s < 256; s++) begin
      control(CONTROL_GRID, 8'(s), 32'h0a00_0a00);
    end
    for (int w = 0; w < 64; w++) begin
      control(CONTROL_PARAM, 8'(w), 32'(w * 12345));
    end
    control(CONTROL_VIEW_START, 8'd0, 32'd0);

    while (statuses == 0 && cycle < 100000) begin
      @(posedge clk_core);
    end
    repeat (200) @(posedge clk_core);
    if (headers != 8 * TILES_X * TILES_Y || words != 2 * headers || statuses != 1) begin
      $display("FAIL %0d headers, %0d data words, %0d status flits", headers, words, statuses);
      errors++;
    end
    $display("slice: %0d headers, %0d data words, %0d block requests, status flit in cycle %0d", headers, words, blocks, status_cycle);
    if (errors == 0) begin
      $display("PASS tb_slice");
    end else begin
      $display("FAIL tb_slice: %0d errors", errors);
    end
    $finish;
  end

endmodule
