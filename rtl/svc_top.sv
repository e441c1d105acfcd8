module svc_top (
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic clk_range,
  input  logic range_rst_n,

  input  logic cmd_tvalid,
  output logic cmd_tready,
  input  logic [63:0] cmd_tdata,
  input  logic cmd_tlast,
  output logic cmd_irq,
  output logic [5:0] cmd_status,

  input  logic range_tvalid,
  output logic range_tready,
  input  logic [31:0] range_tdata,

  output logic [39:0] m_axi_araddr,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  output logic [39:0] m_axi_awaddr,
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  input  logic [1:0] m_axi_bresp,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,

  input  logic [63:0] scan_in,
  output logic [63:0] scan_out,
  input  logic scan_en,
  input  logic scan_mode
);

  import svc_pkg::*;

  // clocks and resets
  logic [3:0] slice_clock;
  logic top_clock;
  logic [3:0] mouth_clock;
  logic range_clock;
  logic phase_reset_n;
  logic rst_n;
  logic range_reset_core_n;
  logic range_reset_n;
  logic [3:0] mouth_rst_n;
  logic [3:0] slice_rst_n;

  // port handshakes before the reset gate
  logic parser_tready;
  logic parser_irq;
  logic [5:0] parser_status;
  logic fill_arvalid;
  logic fill_rready;
  logic write_awvalid;
  logic write_wvalid;
  logic write_bready;

  // command side
  logic [39:0] frame_base [0:3];
  logic [15:0] frame_pitch [0:3];
  logic [39:0] out_base;
  logic [15:0] out_pitch;
  logic [2:0] range_shift;
  logic parser_valid;
  logic [3:0] parser_mask;
  logic [1:0] parser_kind;
  logic [7:0] parser_address;
  logic [31:0] parser_data;
  logic copy_request;
  logic copy_done;
  logic view_start;
  logic [3:0] view_mask;
  logic view_done;
  logic read_error;
  logic write_error;
  logic no_camera;
  logic rejected;

  // range side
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
  logic grid_word_valid;
  logic [7:0] grid_word_address;
  logic [31:0] grid_word_data;

  // buses, index k enters stage k from the west
  logic fill_valid [0:4];
  logic [1:0] fill_slice [0:4];
  logic [5:0] fill_line [0:4];
  logic [2:0] fill_row [0:4];
  logic fill_half [0:4];
  logic [63:0] fill_data [0:4];
  logic control_valid [0:4];
  logic [3:0] control_mask [0:4];
  logic [1:0] control_kind [0:4];
  logic [7:0] control_address [0:4];
  logic [31:0] control_data [0:4];
  logic credit_valid [0:4];
  logic [1:0] credit_slice [0:4];
  logic credit_write [0:4];
  logic credit_block [0:4];

  // request bus, index k leaves stage k to the west
  logic request_valid [0:4];
  logic [1:0] request_slice [0:4];
  logic [1:0] request_kind [0:4];
  logic [63:0] request_data [0:4];
  logic slice_request_valid [0:3];
  logic [1:0] slice_request_kind [0:3];
  logic [63:0] slice_request_data [0:3];
  logic slice_request_ready [0:3];

  logic write_credit_valid;
  logic [1:0] write_credit_slice;
  logic block_credit_valid;
  logic [1:0] block_credit_slice;

  svc_test_control u_test_control (
    .clk_core(clk_core),
    .clk_range(clk_range),
    .rst_n(phase_reset_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .slice_clock(slice_clock),
    .top_west_clock(top_clock),
    .top_mouth_clock(mouth_clock),
    .range_clock(range_clock)
  );

  svc_reset_control u_reset_control (
    .top_clock(top_clock),
    .mouth_clock(mouth_clock),
    .range_clock(range_clock),
    .scan_mode(scan_mode),
    .core_rst_n(core_rst_n),
    .range_rst_n(range_rst_n),
    .phase_reset_n(phase_reset_n),
    .core_reset_n(rst_n),
    .range_reset_core_n(range_reset_core_n),
    .range_reset_n(range_reset_n),
    .mouth_reset_n(mouth_rst_n),
    .slice_reset_n(slice_rst_n)
  );

  // port gate
  // The inputs go straight into the units' port registers, so in the cycle after the port closes a unit can
  // still count a transfer that the port did not show. The root reset clears it in the next cycle.
  svc_port_gate u_port_gate (
    .clk_core(top_clock),
    .phase_reset_n(phase_reset_n),
    .parser_tready(parser_tready),
    .parser_irq(parser_irq),
    .parser_status(parser_status),
    .fill_arvalid(fill_arvalid),
    .fill_rready(fill_rready),
    .write_awvalid(write_awvalid),
    .write_wvalid(write_wvalid),
    .write_bready(write_bready),
    .cmd_tready(cmd_tready),
    .cmd_irq(cmd_irq),
    .cmd_status(cmd_status),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_bready(m_axi_bready)
  );

  // commands
  svc_command_parser u_command_parser (
    .clk_core(top_clock),
    .rst_n(rst_n),
    .init_done(init_done),
    .cmd_tvalid(cmd_tvalid),
    .cmd_tready(parser_tready),
    .cmd_tdata(cmd_tdata),
    .cmd_tlast(cmd_tlast),
    .cmd_irq(parser_irq),
    .cmd_status(parser_status),
    .frame_base(frame_base),
    .frame_pitch(frame_pitch),
    .out_base(out_base),
    .out_pitch(out_pitch),
    .range_shift(range_shift),
    .control_valid(parser_valid),
    .control_mask(parser_mask),
    .control_kind(parser_kind),
    .control_address(parser_address),
    .control_data(parser_data),
    .copy_request(copy_request),
    .copy_done(copy_done),
    .view_start(view_start),
    .view_mask(view_mask),
    .view_done(view_done),
    .read_error(read_error),
    .write_error(write_error),
    .no_camera(no_camera),
    .rejected(rejected)
  );

  // range path and grids
  svc_range_ingress u_range_ingress (
    .range_clock(range_clock),
    .range_reset_n(range_reset_n),
    .range_tvalid(range_tvalid),
    .range_tready(range_tready),
    .range_tdata(range_tdata),
    .clk_core(top_clock),
    .core_reset_n(rst_n),
    .range_reset_core_n(range_reset_core_n),
    .init_done(init_done),
    .sample_pop(sample_pop),
    .sample_valid(sample_valid),
    .sample_sector(sample_sector),
    .sample_radius(sample_radius)
  );

  svc_range_filter u_range_filter (
    .clk_core(top_clock),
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
    .clk_core(top_clock),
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

  // control bus source, grid words to every slice
  assign control_valid[0] = grid_word_valid || parser_valid;
  assign control_mask[0] = grid_word_valid ? 4'b1111 : parser_mask;
  assign control_kind[0] = grid_word_valid ? CONTROL_GRID : parser_kind;
  assign control_address[0] = grid_word_valid ? grid_word_address : parser_address;
  assign control_data[0] = grid_word_valid ? grid_word_data : parser_data;

  // memory side
  svc_fill_engine u_fill_engine (
    .clk_core(top_clock),
    .rst_n(rst_n),
    .frame_base(frame_base),
    .frame_pitch(frame_pitch),
    .request_valid(request_valid[0]),
    .request_slice(request_slice[0]),
    .request_kind(request_kind[0]),
    .request_data(request_data[0]),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arvalid(fill_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(fill_rready),
    .fill_valid(fill_valid[0]),
    .fill_slice(fill_slice[0]),
    .fill_line(fill_line[0]),
    .fill_row(fill_row[0]),
    .fill_half(fill_half[0]),
    .fill_data(fill_data[0]),
    .block_credit_valid(block_credit_valid),
    .block_credit_slice(block_credit_slice),
    .read_error(read_error)
  );

  svc_write_engine u_write_engine (
    .clk_core(top_clock),
    .rst_n(rst_n),
    .out_base(out_base),
    .out_pitch(out_pitch),
    .view_start(view_start),
    .view_mask(view_mask),
    .request_valid(request_valid[0]),
    .request_slice(request_slice[0]),
    .request_kind(request_kind[0]),
    .request_data(request_data[0]),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awvalid(write_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wvalid(write_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(write_bready),
    .write_credit_valid(write_credit_valid),
    .write_credit_slice(write_credit_slice),
    .view_done(view_done),
    .write_error(write_error),
    .no_camera(no_camera),
    .rejected(rejected)
  );

  svc_credit_merge u_credit_merge (
    .clk_core(top_clock),
    .rst_n(rst_n),
    .write_credit_valid(write_credit_valid),
    .write_credit_slice(write_credit_slice),
    .block_credit_valid(block_credit_valid),
    .block_credit_slice(block_credit_slice),
    .credit_valid(credit_valid[0]),
    .credit_slice(credit_slice[0]),
    .credit_write(credit_write[0]),
    .credit_block(credit_block[0])
  );

  // nothing enters the request bus east of slice 3
  assign request_valid[4] = 1'b0;
  assign request_slice[4] = '0;
  assign request_kind[4] = '0;
  assign request_data[4] = '0;

  // mouth stages
  svc_channel_stage u_stage0 (
    .clk_core(mouth_clock[0]),
    .rst_n(mouth_rst_n[0]),
    .slice_id(2'd0),
    .fill_in_valid(fill_valid[0]),
    .fill_in_slice(fill_slice[0]),
    .fill_in_line(fill_line[0]),
    .fill_in_row(fill_row[0]),
    .fill_in_half(fill_half[0]),
    .fill_in_data(fill_data[0]),
    .fill_out_valid(fill_valid[1]),
    .fill_out_slice(fill_slice[1]),
    .fill_out_line(fill_line[1]),
    .fill_out_row(fill_row[1]),
    .fill_out_half(fill_half[1]),
    .fill_out_data(fill_data[1]),
    .control_in_valid(control_valid[0]),
    .control_in_mask(control_mask[0]),
    .control_in_kind(control_kind[0]),
    .control_in_address(control_address[0]),
    .control_in_data(control_data[0]),
    .control_out_valid(control_valid[1]),
    .control_out_mask(control_mask[1]),
    .control_out_kind(control_kind[1]),
    .control_out_address(control_address[1]),
    .control_out_data(control_data[1]),
    .credit_in_valid(credit_valid[0]),
    .credit_in_slice(credit_slice[0]),
    .credit_in_write(credit_write[0]),
    .credit_in_block(credit_block[0]),
    .credit_out_valid(credit_valid[1]),
    .credit_out_slice(credit_slice[1]),
    .credit_out_write(credit_write[1]),
    .credit_out_block(credit_block[1]),
    .request_in_valid(request_valid[1]),
    .request_in_slice(request_slice[1]),
    .request_in_kind(request_kind[1]),
    .request_in_data(request_data[1]),
    .slice_request_valid(slice_request_valid[0]),
    .slice_request_kind(slice_request_kind[0]),
    .slice_request_data(slice_request_data[0]),
    .slice_request_ready(slice_request_ready[0]),
    .request_out_valid(request_valid[0]),
    .request_out_slice(request_slice[0]),
    .request_out_kind(request_kind[0]),
    .request_out_data(request_data[0])
  );

  svc_channel_stage u_stage1 (
    .clk_core(mouth_clock[1]),
    .rst_n(mouth_rst_n[1]),
    .slice_id(2'd1),
    .fill_in_valid(fill_valid[1]),
    .fill_in_slice(fill_slice[1]),
    .fill_in_line(fill_line[1]),
    .fill_in_row(fill_row[1]),
    .fill_in_half(fill_half[1]),
    .fill_in_data(fill_data[1]),
    .fill_out_valid(fill_valid[2]),
    .fill_out_slice(fill_slice[2]),
    .fill_out_line(fill_line[2]),
    .fill_out_row(fill_row[2]),
    .fill_out_half(fill_half[2]),
    .fill_out_data(fill_data[2]),
    .control_in_valid(control_valid[1]),
    .control_in_mask(control_mask[1]),
    .control_in_kind(control_kind[1]),
    .control_in_address(control_address[1]),
    .control_in_data(control_data[1]),
    .control_out_valid(control_valid[2]),
    .control_out_mask(control_mask[2]),
    .control_out_kind(control_kind[2]),
    .control_out_address(control_address[2]),
    .control_out_data(control_data[2]),
    .credit_in_valid(credit_valid[1]),
    .credit_in_slice(credit_slice[1]),
    .credit_in_write(credit_write[1]),
    .credit_in_block(credit_block[1]),
    .credit_out_valid(credit_valid[2]),
    .credit_out_slice(credit_slice[2]),
    .credit_out_write(credit_write[2]),
    .credit_out_block(credit_block[2]),
    .request_in_valid(request_valid[2]),
    .request_in_slice(request_slice[2]),
    .request_in_kind(request_kind[2]),
    .request_in_data(request_data[2]),
    .slice_request_valid(slice_request_valid[1]),
    .slice_request_kind(slice_request_kind[1]),
    .slice_request_data(slice_request_data[1]),
    .slice_request_ready(slice_request_ready[1]),
    .request_out_valid(request_valid[1]),
    .request_out_slice(request_slice[1]),
    .request_out_kind(request_kind[1]),
    .request_out_data(request_data[1])
  );

  svc_channel_stage u_stage2 (
    .clk_core(mouth_clock[2]),
    .rst_n(mouth_rst_n[2]),
    .slice_id(2'd2),
    .fill_in_valid(fill_valid[2]),
    .fill_in_slice(fill_slice[2]),
    .fill_in_line(fill_line[2]),
    .fill_in_row(fill_row[2]),
    .fill_in_half(fill_half[2]),
    .fill_in_data(fill_data[2]),
    .fill_out_valid(fill_valid[3]),
    .fill_out_slice(fill_slice[3]),
    .fill_out_line(fill_line[3]),
    .fill_out_row(fill_row[3]),
    .fill_out_half(fill_half[3]),
    .fill_out_data(fill_data[3]),
    .control_in_valid(control_valid[2]),
    .control_in_mask(control_mask[2]),
    .control_in_kind(control_kind[2]),
    .control_in_address(control_address[2]),
    .control_in_data(control_data[2]),
    .control_out_valid(control_valid[3]),
    .control_out_mask(control_mask[3]),
    .control_out_kind(control_kind[3]),
    .control_out_address(control_address[3]),
    .control_out_data(control_data[3]),
    .credit_in_valid(credit_valid[2]),
    .credit_in_slice(credit_slice[2]),
    .credit_in_write(credit_write[2]),
    .credit_in_block(credit_block[2]),
    .credit_out_valid(credit_valid[3]),
    .credit_out_slice(credit_slice[3]),
    .credit_out_write(credit_write[3]),
    .credit_out_block(credit_block[3]),
    .request_in_valid(request_valid[3]),
    .request_in_slice(request_slice[3]),
    .request_in_kind(request_kind[3]),
    .request_in_data(request_data[3]),
    .slice_request_valid(slice_request_valid[2]),
    .slice_request_kind(slice_request_kind[2]),
    .slice_request_data(slice_request_data[2]),
    .slice_request_ready(slice_request_ready[2]),
    .request_out_valid(request_valid[2]),
    .request_out_slice(request_slice[2]),
    .request_out_kind(request_kind[2]),
    .request_out_data(request_data[2])
  );

  svc_channel_stage u_stage3 (
    .clk_core(mouth_clock[3]),
    .rst_n(mouth_rst_n[3]),
    .slice_id(2'd3),
    .fill_in_valid(fill_valid[3]),
    .fill_in_slice(fill_slice[3]),
    .fill_in_line(fill_line[3]),
    .fill_in_row(fill_row[3]),
    .fill_in_half(fill_half[3]),
    .fill_in_data(fill_data[3]),
    .fill_out_valid(fill_valid[4]),
    .fill_out_slice(fill_slice[4]),
    .fill_out_line(fill_line[4]),
    .fill_out_row(fill_row[4]),
    .fill_out_half(fill_half[4]),
    .fill_out_data(fill_data[4]),
    .control_in_valid(control_valid[3]),
    .control_in_mask(control_mask[3]),
    .control_in_kind(control_kind[3]),
    .control_in_address(control_address[3]),
    .control_in_data(control_data[3]),
    .control_out_valid(control_valid[4]),
    .control_out_mask(control_mask[4]),
    .control_out_kind(control_kind[4]),
    .control_out_address(control_address[4]),
    .control_out_data(control_data[4]),
    .credit_in_valid(credit_valid[3]),
    .credit_in_slice(credit_slice[3]),
    .credit_in_write(credit_write[3]),
    .credit_in_block(credit_block[3]),
    .credit_out_valid(credit_valid[4]),
    .credit_out_slice(credit_slice[4]),
    .credit_out_write(credit_write[4]),
    .credit_out_block(credit_block[4]),
    .request_in_valid(request_valid[4]),
    .request_in_slice(request_slice[4]),
    .request_in_kind(request_kind[4]),
    .request_in_data(request_data[4]),
    .slice_request_valid(slice_request_valid[3]),
    .slice_request_kind(slice_request_kind[3]),
    .slice_request_data(slice_request_data[3]),
    .slice_request_ready(slice_request_ready[3]),
    .request_out_valid(request_valid[3]),
    .request_out_slice(request_slice[3]),
    .request_out_kind(request_kind[3]),
    .request_out_data(request_data[3])
  );

  // slices

  svc_slice u_slice0 (
    .clk_core(slice_clock[0]),
    .core_rst_n(slice_rst_n[0]),
    .slice_id(2'd0),
    .fill_valid(fill_valid[1]),
    .fill_slice(fill_slice[1]),
    .fill_line(fill_line[1]),
    .fill_row(fill_row[1]),
    .fill_half(fill_half[1]),
    .fill_data(fill_data[1]),
    .control_valid(control_valid[1]),
    .control_mask(control_mask[1]),
    .control_kind(control_kind[1]),
    .control_address(control_address[1]),
    .control_data(control_data[1]),
    .request_valid(slice_request_valid[0]),
    .request_kind(slice_request_kind[0]),
    .request_data(slice_request_data[0]),
    .request_ready(slice_request_ready[0]),
    .credit_valid(credit_valid[1]),
    .credit_slice(credit_slice[1]),
    .credit_write(credit_write[1]),
    .credit_block(credit_block[1]),
    .scan_in(scan_in[15:0]),
    .scan_out(scan_out[15:0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  svc_slice u_slice1 (
    .clk_core(slice_clock[1]),
    .core_rst_n(slice_rst_n[1]),
    .slice_id(2'd1),
    .fill_valid(fill_valid[2]),
    .fill_slice(fill_slice[2]),
    .fill_line(fill_line[2]),
    .fill_row(fill_row[2]),
    .fill_half(fill_half[2]),
    .fill_data(fill_data[2]),
    .control_valid(control_valid[2]),
    .control_mask(control_mask[2]),
    .control_kind(control_kind[2]),
    .control_address(control_address[2]),
    .control_data(control_data[2]),
    .request_valid(slice_request_valid[1]),
    .request_kind(slice_request_kind[1]),
    .request_data(slice_request_data[1]),
    .request_ready(slice_request_ready[1]),
    .credit_valid(credit_valid[2]),
    .credit_slice(credit_slice[2]),
    .credit_write(credit_write[2]),
    .credit_block(credit_block[2]),
    .scan_in(scan_in[31:16]),
    .scan_out(scan_out[31:16]),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  svc_slice u_slice2 (
    .clk_core(slice_clock[2]),
    .core_rst_n(slice_rst_n[2]),
    .slice_id(2'd2),
    .fill_valid(fill_valid[3]),
    .fill_slice(fill_slice[3]),
    .fill_line(fill_line[3]),
    .fill_row(fill_row[3]),
    .fill_half(fill_half[3]),
    .fill_data(fill_data[3]),
    .control_valid(control_valid[3]),
    .control_mask(control_mask[3]),
    .control_kind(control_kind[3]),
    .control_address(control_address[3]),
    .control_data(control_data[3]),
    .request_valid(slice_request_valid[2]),
    .request_kind(slice_request_kind[2]),
    .request_data(slice_request_data[2]),
    .request_ready(slice_request_ready[2]),
    .credit_valid(credit_valid[3]),
    .credit_slice(credit_slice[3]),
    .credit_write(credit_write[3]),
    .credit_block(credit_block[3]),
    .scan_in(scan_in[47:32]),
    .scan_out(scan_out[47:32]),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  svc_slice u_slice3 (
    .clk_core(slice_clock[3]),
    .core_rst_n(slice_rst_n[3]),
    .slice_id(2'd3),
    .fill_valid(fill_valid[4]),
    .fill_slice(fill_slice[4]),
    .fill_line(fill_line[4]),
    .fill_row(fill_row[4]),
    .fill_half(fill_half[4]),
    .fill_data(fill_data[4]),
    .control_valid(control_valid[4]),
    .control_mask(control_mask[4]),
    .control_kind(control_kind[4]),
    .control_address(control_address[4]),
    .control_data(control_data[4]),
    .request_valid(slice_request_valid[3]),
    .request_kind(slice_request_kind[3]),
    .request_data(slice_request_data[3]),
    .request_ready(slice_request_ready[3]),
    .credit_valid(credit_valid[4]),
    .credit_slice(credit_slice[4]),
    .credit_write(credit_write[4]),
    .credit_block(credit_block[4]),
    .scan_in(scan_in[63:48]),
    .scan_out(scan_out[63:48]),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

endmodule
