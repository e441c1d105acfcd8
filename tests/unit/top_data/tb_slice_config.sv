module tb_slice_config;

  import svc_pkg::*;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] slice_id = 2'd2;
  logic scan_en = 1'b0;
  logic control_valid = 1'b0;
  logic [3:0] control_mask = '0;
  logic [1:0] control_kind = '0;
  logic [7:0] control_address = '0;
  logic [31:0] control_data = '0;
  logic [31:0] eye_x;
  logic [31:0] eye_y;
  logic [31:0] eye_z;
  logic [31:0] dir0_x;
  logic [31:0] dir0_y;
  logic [31:0] dir0_z;
  logic [31:0] diru_x;
  logic [31:0] diru_y;
  logic [31:0] diru_z;
  logic [31:0] dirv_x;
  logic [31:0] dirv_y;
  logic [31:0] dirv_z;
  logic [31:0] rect_origin;
  logic [31:0] rect_tiles;
  logic [31:0] bowl_k;
  logic [31:0] far_t;
  logic [31:0] residual_bound;
  logic [31:0] step_bound;
  logic [31:0] background;
  logic [31:0] source_size;
  logic [27:0] param_words [0:63];
  logic grid_write;
  logic [7:0] grid_address;
  logic [31:0] grid_data;
  logic view_clear;
  logic view_go;

  svc_slice_config dut (.*);

  always #0.5 clk_core = !clk_core;

  int errors = 0;
  int cycle = 0;
  int grid_seen = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (grid_write) begin
      if (grid_address != 8'(grid_seen) || grid_data != {8'(grid_seen), 24'h123456}) begin
        $display("FAIL cycle %0d: grid word %0d at %0d", cycle, grid_seen, grid_address);
        errors++;
      end
      grid_seen++;
    end
  end

  task automatic send(input logic [3:0] mask, input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data);
    control_valid <= 1'b1;
    control_mask <= mask;
    control_kind <= kind;
    control_address <= address;
    control_data <= data;
    @(posedge clk_core);
    control_valid <= 1'b0;
  endtask

  function automatic logic [27:0] parameter_value(int view, int word);
    return 28'(32'h0bad000 * view + 32'h0123457 * word + 7);
  endfunction

  // cycle numbers count from the cycle in which the view start flit is at the inputs
  int start_cycle = 0;
  int clear_cycle = 0;
  int go_cycle = 0;

  always @(posedge clk_core) begin
    if (control_valid && control_kind == CONTROL_VIEW_START && control_mask[slice_id]) begin
      start_cycle <= cycle;
    end
    if (view_clear) begin
      clear_cycle <= cycle - start_cycle;
    end
    if (view_go) begin
      go_cycle <= cycle - start_cycle;
    end
  end

  task automatic start_view(input int view);
    clear_cycle = 0;
    go_cycle = 0;
    send(4'b0100, CONTROL_VIEW_START, 8'd0, 32'd0);
    while (!view_clear) begin
      @(posedge clk_core);
    end
    for (int w = 0; w < 64; w++) begin
      if (param_words[w] != parameter_value(view, w)) begin
        $display("FAIL view %0d: parameter word %0d is %h", view, w, param_words[w]);
        errors++;
      end
    end
    repeat (3) @(posedge clk_core);
    $display("view %0d: view_clear in cycle %0d and view_go in cycle %0d after the view start flit", view, clear_cycle, go_cycle);
    if (clear_cycle != 68 || go_cycle != 69) begin
      $display("FAIL view %0d: start sequence timing", view);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] expected [20];
    repeat (5) @(posedge clk_core);
    rst_n <= 1'b1;
    @(posedge clk_core);
    if ({eye_x, eye_y, eye_z, dir0_x, dir0_y, dir0_z, diru_x, diru_y, diru_z, dirv_x, dirv_y, dirv_z, rect_origin, rect_tiles, bowl_k, far_t, residual_bound, step_bound, background, source_size} != '0 || view_clear || view_go || grid_write) begin
      $display("FAIL slice registers or pulses not cleared by reset");
      errors++;
    end

    // registers, with writes to other slices in between
    for (int r = 0; r < 20; r++) begin
      expected[r] = $urandom;
      send(4'b0110, CONTROL_REGISTER, 8'(r), expected[r]);
      send(4'b1011, CONTROL_REGISTER, 8'(r), ~expected[r]);
    end
    send(4'b0100, CONTROL_REGISTER, 8'h14, 32'hffff_ffff);
    @(posedge clk_core);
    if ({eye_x, eye_y, eye_z, dir0_x, dir0_y, dir0_z, diru_x, diru_y, diru_z, dirv_x} != {expected[0], expected[1], expected[2], expected[3], expected[4], expected[5], expected[6], expected[7], expected[8], expected[9]} ||
        {dirv_y, dirv_z, rect_origin, rect_tiles, bowl_k, far_t, residual_bound, step_bound, background, source_size} != {expected[10], expected[11], expected[12], expected[13], expected[14], expected[15], expected[16], expected[17], expected[18], expected[19]}) begin
      $display("FAIL slice registers");
      errors++;
    end

    // grid words for every slice
    for (int s = 0; s < 256; s++) begin
      send(4'b1111, CONTROL_GRID, 8'(s), {8'(s), 24'h123456});
    end
    send(4'b1011, CONTROL_GRID, 8'd0, 32'd0);

    // two views with new parameters in between
    for (int view = 1; view <= 2; view++) begin
      for (int w = 63; w >= 0; w--) begin
        send(4'b0100, CONTROL_PARAM, 8'(w), {4'hf, parameter_value(view, w)});
        send(4'b1011, CONTROL_PARAM, 8'(w), 32'd0);
      end
      start_view(view);
      repeat (10) @(posedge clk_core);
    end

    if (grid_seen != 256) begin
      $display("FAIL %0d grid words", grid_seen);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_slice_config");
    end else begin
      $display("FAIL tb_slice_config: %0d errors", errors);
    end
    $finish;
  end

endmodule
