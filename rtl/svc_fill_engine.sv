module svc_fill_engine (
  input  logic clk_core,
  input  logic rst_n,

  input  logic [39:0] frame_base [0:3],
  input  logic [15:0] frame_pitch [0:3],

  input  logic request_valid,
  input  logic [1:0] request_slice,
  input  logic [1:0] request_kind,
  input  logic [63:0] request_data,

  output logic [39:0] m_axi_araddr,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,

  output logic fill_valid,
  output logic [1:0] fill_slice,
  output logic [5:0] fill_line,
  output logic [2:0] fill_row,
  output logic fill_half,
  output logic [63:0] fill_data,

  output logic block_credit_valid,
  output logic [1:0] block_credit_slice,
  output logic read_error
);

  import svc_pkg::*;

  localparam int BLOCKS = SLICES * BLOCK_CREDITS;
  localparam int READS = 64;
  localparam int ADDRESS_SLOTS = 8;

  // block queue
  logic [1:0] block_slice [BLOCKS];
  logic [1:0] block_camera [BLOCKS];
  logic [5:0] block_line [BLOCKS];
  logic [8:0] block_x [BLOCKS];
  logic [8:0] block_y [BLOCKS];
  logic [2:0] tail_pointer;
  logic [2:0] issue_pointer;
  logic [2:0] arrive_pointer;
  logic [2:0] drain_pointer;
  logic [3:0] blocks_to_issue;
  logic [2:0] issue_row;
  logic [2:0] arrive_row;
  logic [2:0] drain_row;

  logic block_request;
  logic issue;
  logic issue_last;
  logic arrive;
  logic arrive_last;
  logic drain;
  logic drain_last;

  assign block_request = request_valid && request_kind == REQUEST_BLOCK;

  always_ff @(posedge clk_core) begin
    if (block_request) begin
      block_slice[tail_pointer] <= request_slice;
      block_camera[tail_pointer] <= request_data[1:0];
      block_line[tail_pointer] <= request_data[7:2];
      block_x[tail_pointer] <= request_data[16:8];
      block_y[tail_pointer] <= request_data[25:17];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tail_pointer <= '0;
      issue_pointer <= '0;
      arrive_pointer <= '0;
      drain_pointer <= '0;
      blocks_to_issue <= '0;
      issue_row <= '0;
      arrive_row <= '0;
      drain_row <= '0;
    end else begin
      if (block_request) begin
        tail_pointer <= tail_pointer + 3'd1;
      end
      if (issue) begin
        issue_row <= issue_row + 3'd1;
      end
      if (issue_last) begin
        issue_pointer <= issue_pointer + 3'd1;
      end
      if (arrive) begin
        arrive_row <= arrive_row + 3'd1;
      end
      if (arrive_last) begin
        arrive_pointer <= arrive_pointer + 3'd1;
      end
      if (drain) begin
        drain_row <= drain_row + 3'd1;
      end
      if (drain_last) begin
        drain_pointer <= drain_pointer + 3'd1;
      end
      blocks_to_issue <= blocks_to_issue + 4'(block_request) - 4'(issue_last);
    end
  end

  // read issue
  // a read reserves its half-beat in the buffer until that half has left on the fill bus
  logic [6:0] reserved;
  logic [3:0] address_inflight;
  logic address_taken;

  assign issue = blocks_to_issue != 0 && reserved < 7'(READS) && address_inflight < 4'(ADDRESS_SLOTS);
  assign issue_last = issue && issue_row == 3'd7;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reserved <= '0;
      address_inflight <= '0;
    end else begin
      reserved <= reserved + 7'(issue) - 7'(drain);
      address_inflight <= address_inflight + 4'(issue) - 4'(address_taken);
    end
  end

  // address pipeline
  // the sum is cut at bits 12 and 24 of the 16-byte address, because a full-width carry does not fit a cycle
  logic stage0_valid;
  logic [11:0] stage0_row_index;
  logic [11:0] stage0_pitch;
  logic [8:0] stage0_column;
  logic [1:0] stage0_camera;
  logic stage1_valid;
  logic [15:0] stage1_partial [3];
  logic [8:0] stage1_column;
  logic [1:0] stage1_camera;
  logic stage2_valid;
  logic [13:0] stage2_low;
  logic [8:0] stage2_high01;
  logic [11:0] stage2_high2;
  logic [1:0] stage2_camera;
  logic stage3_valid;
  logic [14:0] stage3_low;
  logic [13:0] stage3_high;
  logic [1:0] stage3_camera;
  logic stage4_valid;
  logic [11:0] stage4_low;
  logic [13:0] stage4_middle;
  logic [1:0] stage4_camera;
  logic [35:0] stage5_address;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage0_valid <= issue;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // row and pitch
  always_ff @(posedge clk_core) begin
    stage0_row_index <= {block_y[issue_pointer], issue_row};
    stage0_pitch <= frame_pitch[block_camera[issue_pointer]][15:4];
    stage0_column <= block_x[issue_pointer];
    stage0_camera <= block_camera[issue_pointer];
  end

  // partial products of four pitch bits
  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 3; k++) begin
      stage1_partial[k] <= stage0_row_index * stage0_pitch[4*k +: 4];
    end
    stage1_column <= stage0_column;
    stage1_camera <= stage0_camera;
  end

  // low twelve bits of offset and column
  always_ff @(posedge clk_core) begin
    stage2_low <= 14'(stage1_partial[0][11:0]) + 14'({stage1_partial[1][7:0], 4'd0}) + 14'({stage1_partial[2][3:0], 8'd0}) + 14'(stage1_column);
    stage2_high01 <= 9'(stage1_partial[0][15:12]) + 9'(stage1_partial[1][15:8]);
    stage2_high2 <= stage1_partial[2][15:4];
    stage2_camera <= stage1_camera;
  end

  // low base bits, high offset bits
  always_ff @(posedge clk_core) begin
    stage3_low <= 15'(frame_base[stage2_camera][15:4]) + 15'(stage2_low);
    stage3_high <= 14'(stage2_high01) + 14'(stage2_high2);
    stage3_camera <= stage2_camera;
  end

  // middle base bits
  always_ff @(posedge clk_core) begin
    stage4_low <= stage3_low[11:0];
    stage4_middle <= 14'(frame_base[stage3_camera][27:16]) + stage3_high + 14'(stage3_low[14:12]);
    stage4_camera <= stage3_camera;
  end

  assign stage5_address = {frame_base[stage4_camera][39:28] + 12'(stage4_middle[13:12]), stage4_middle[11:0], stage4_low};

  // address queue
  logic [35:0] address_queue [ADDRESS_SLOTS];
  logic [2:0] address_write_pointer;
  logic [2:0] address_read_pointer;
  logic [3:0] address_count;
  logic address_queued;
  logic address_ready;
  logic address_valid;
  logic [35:0] address_register;

  assign address_queued = address_count != 0;
  assign address_taken = address_queued && address_ready;

  always_ff @(posedge clk_core) begin
    if (stage4_valid) begin
      address_queue[address_write_pointer] <= stage5_address;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      address_write_pointer <= '0;
      address_read_pointer <= '0;
      address_count <= '0;
    end else begin
      if (stage4_valid) begin
        address_write_pointer <= address_write_pointer + 3'd1;
      end
      if (address_taken) begin
        address_read_pointer <= address_read_pointer + 3'd1;
      end
      address_count <= address_count + 4'(stage4_valid) - 4'(address_taken);
    end
  end

  // read address port
  svc_register_slice #(
    .WIDTH(36)
  ) u_address_slice (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .in_valid(address_queued),
    .in_ready(address_ready),
    .in_data(address_queue[address_read_pointer]),
    .out_valid(address_valid),
    .out_ready(m_axi_arready),
    .out_data(address_register)
  );

  // The valids are the output registers alone, cleared from the first edge of the engine's reset. The top's
  // port gate closes the ports a cycle earlier (design review, DR-17). Ready is the engine's reset.
  assign m_axi_arvalid = address_valid;
  assign m_axi_araddr = {address_register, 4'd0};
  assign m_axi_rready = rst_n;

  // read data registers
  // The port is registered before any logic, and a beat counts only if m_axi_rready was high with it.
  // beat_ahead tells the buffer one cycle early that the fill bus is taken.
  logic read_offered;
  logic read_shown;
  logic beat_ahead;
  logic [127:0] beat_ahead_data;
  logic [1:0] beat_ahead_response;
  logic beat;
  logic [127:0] beat_data;

  assign beat_ahead = read_offered && read_shown;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      beat <= 1'b0;
      read_error <= 1'b0;
    end else begin
      beat <= beat_ahead;
      read_error <= beat_ahead && beat_ahead_response != 2'b00;
    end
  end

  always_ff @(posedge clk_core) begin
    read_offered <= m_axi_rvalid;
    read_shown <= m_axi_rready;
    beat_ahead_data <= m_axi_rdata;
    beat_ahead_response <= m_axi_rresp;
    beat_data <= beat_ahead_data;
  end

  assign arrive = beat;
  assign arrive_last = beat && arrive_row == 3'd7;

  // read buffer
  // the even half of a beat goes straight to the fill bus and the odd half waits here,
  // because the buffer takes one 64-bit word a cycle and a beat can arrive every cycle
  logic [6:0] buffer_write_pointer;
  logic [6:0] buffer_read_pointer;
  logic [6:0] buffer_count;
  logic [63:0] buffer_read_data;
  logic drained;
  logic [1:0] drained_slice;
  logic [5:0] drained_line;
  logic [2:0] drained_row;

  assign drain = buffer_count != 0 && !beat_ahead;
  assign drain_last = drain && drain_row == 3'd7;

  svc_regfile_128x64 u_buffer (
    .clk(clk_core),
    .write(beat),
    .write_address(buffer_write_pointer),
    .write_data({beat_data[127:96], beat_data[63:32]}),
    .read(drain),
    .read_address(buffer_read_pointer),
    .read_data(buffer_read_data)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer <= '0;
      buffer_count <= '0;
      drained <= 1'b0;
    end else begin
      if (beat) begin
        buffer_write_pointer <= buffer_write_pointer + 7'd1;
      end
      if (drain) begin
        buffer_read_pointer <= buffer_read_pointer + 7'd1;
      end
      buffer_count <= buffer_count + 7'(beat) - 7'(drain);
      drained <= drain;
    end
  end

  always_ff @(posedge clk_core) begin
    drained_slice <= block_slice[drain_pointer];
    drained_line <= block_line[drain_pointer];
    drained_row <= drain_row;
  end

  // fill bus
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      block_credit_valid <= 1'b0;
    end else begin
      fill_valid <= beat || drained;
      block_credit_valid <= drained && drained_row == 3'd7;
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat) begin
      fill_slice <= block_slice[arrive_pointer];
      fill_line <= block_line[arrive_pointer];
      fill_row <= arrive_row;
      fill_half <= 1'b0;
      fill_data <= {beat_data[95:64], beat_data[31:0]};
    end else begin
      fill_slice <= drained_slice;
      fill_line <= drained_line;
      fill_row <= drained_row;
      fill_half <= 1'b1;
      fill_data <= buffer_read_data;
    end
    block_credit_slice <= drained_slice;
  end

endmodule
