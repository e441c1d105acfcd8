module svc_slice_config (
  input  logic clk_core,
  input  logic rst_n,
  input  logic [1:0] slice_id,
  input  logic scan_en,

  input  logic control_valid,
  input  logic [3:0] control_mask,
  input  logic [1:0] control_kind,
  input  logic [7:0] control_address,
  input  logic [31:0] control_data,

  output logic [31:0] eye_x,
  output logic [31:0] eye_y,
  output logic [31:0] eye_z,
  output logic [31:0] dir0_x,
  output logic [31:0] dir0_y,
  output logic [31:0] dir0_z,
  output logic [31:0] diru_x,
  output logic [31:0] diru_y,
  output logic [31:0] diru_z,
  output logic [31:0] dirv_x,
  output logic [31:0] dirv_y,
  output logic [31:0] dirv_z,
  output logic [31:0] rect_origin,
  output logic [31:0] rect_tiles,
  output logic [31:0] bowl_k,
  output logic [31:0] far_t,
  output logic [31:0] residual_bound,
  output logic [31:0] step_bound,
  output logic [31:0] background,
  output logic [31:0] source_size,

  output logic [27:0] param_words [0:63],

  output logic grid_write,
  output logic [7:0] grid_address,
  output logic [31:0] grid_data,

  output logic view_clear,
  output logic view_go
);

  import svc_pkg::*;

  // port registers
  logic port_valid;
  logic [3:0] port_mask;
  logic [1:0] port_kind;
  logic [7:0] port_address;
  logic [31:0] port_data;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= control_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    port_mask <= control_mask;
    port_kind <= control_kind;
    port_address <= control_address;
    port_data <= control_data;
  end

  // decode
  logic selected;
  logic register_write;
  logic param_write;
  logic start;
  logic [7:0] write_address;
  logic [31:0] write_data;

  assign selected = port_valid && port_mask[slice_id];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      register_write <= 1'b0;
      param_write <= 1'b0;
      grid_write <= 1'b0;
      start <= 1'b0;
    end else begin
      register_write <= selected && port_kind == CONTROL_REGISTER;
      param_write <= selected && port_kind == CONTROL_PARAM;
      grid_write <= selected && port_kind == CONTROL_GRID;
      start <= selected && port_kind == CONTROL_VIEW_START;
    end
  end

  always_ff @(posedge clk_core) begin
    write_address <= port_address;
    write_data <= port_data;
  end

  assign grid_address = write_address;
  assign grid_data = write_data;

  // slice registers
  // each register has its own clock gate, opened by its write and by reset, so its flops need no input logic
  logic [31:0] register_value;
  logic [19:0][31:0] registers;

  assign register_value = rst_n ? write_data : '0;

  for (genvar r = 0; r < 20; r++) begin : g_register
    logic register_clock;

    svc_clock_gate u_gate (
      .clock(clk_core),
      .enable(!rst_n || (register_write && write_address == 8'(r))),
      .test_enable(scan_en),
      .gated_clock(register_clock)
    );

    always_ff @(posedge register_clock) begin
      registers[r] <= register_value;
    end
  end

  assign eye_x = registers[SLICE_EYE_X[4:0]];
  assign eye_y = registers[SLICE_EYE_Y[4:0]];
  assign eye_z = registers[SLICE_EYE_Z[4:0]];
  assign dir0_x = registers[SLICE_DIR0_X[4:0]];
  assign dir0_y = registers[SLICE_DIR0_Y[4:0]];
  assign dir0_z = registers[SLICE_DIR0_Z[4:0]];
  assign diru_x = registers[SLICE_DIRU_X[4:0]];
  assign diru_y = registers[SLICE_DIRU_Y[4:0]];
  assign diru_z = registers[SLICE_DIRU_Z[4:0]];
  assign dirv_x = registers[SLICE_DIRV_X[4:0]];
  assign dirv_y = registers[SLICE_DIRV_Y[4:0]];
  assign dirv_z = registers[SLICE_DIRV_Z[4:0]];
  assign rect_origin = registers[SLICE_RECT_ORIGIN[4:0]];
  assign rect_tiles = registers[SLICE_RECT_TILES[4:0]];
  assign bowl_k = registers[SLICE_BOWL_K[4:0]];
  assign far_t = registers[SLICE_FAR_T[4:0]];
  assign residual_bound = registers[SLICE_RESIDUAL_BOUND[4:0]];
  assign step_bound = registers[SLICE_STEP_BOUND[4:0]];
  assign background = registers[SLICE_BACKGROUND[4:0]];
  assign source_size = registers[SLICE_SOURCE_SIZE[4:0]];

  // parameter copy
  // a parameter write takes the store's port first and the copy waits a cycle
  logic copying;
  logic [5:0] copy_address;
  logic copy_read;
  logic copy_last;
  logic word_ready;
  logic word_last;
  logic [27:0] store_read_data;

  assign copy_read = copying && !param_write;
  assign copy_last = copy_read && copy_address == 6'd63;

  svc_ram_64x28 u_store (
    .clk(clk_core),
    .enable(param_write || copy_read),
    .write(param_write),
    .address(param_write ? write_address[5:0] : copy_address),
    .write_data(write_data[27:0]),
    .read_data(store_read_data)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      copying <= 1'b0;
      copy_address <= '0;
      word_ready <= 1'b0;
      word_last <= 1'b0;
      view_clear <= 1'b0;
      view_go <= 1'b0;
    end else begin
      if (start) begin
        copying <= 1'b1;
        copy_address <= '0;
      end else if (copy_last) begin
        copying <= 1'b0;
      end else if (copy_read) begin
        copy_address <= copy_address + 6'd1;
      end
      word_ready <= copy_read;
      word_last <= copy_last;
      view_clear <= word_last;
      view_go <= view_clear;
    end
  end

  // parameter registers
  // the 1,764 flops sit behind their own clock gate, because an enable on each would cost a multiplexer
  logic param_clock;

  svc_clock_gate u_param_gate (
    .clock(clk_core),
    .enable(word_ready),
    .test_enable(scan_en),
    .gated_clock(param_clock)
  );

  // words shift in at the top, so word 0 ends in param_words[0]
  always_ff @(posedge param_clock) begin
    param_words[63] <= store_read_data;
    for (int w = 0; w < 63; w++) begin
      param_words[w] <= param_words[w+1];
    end
  end

endmodule
