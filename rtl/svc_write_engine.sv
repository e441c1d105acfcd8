module svc_write_engine (
  input  logic clk_core,
  input  logic rst_n,

  input  logic [39:0] out_base,
  input  logic [15:0] out_pitch,
  input  logic view_start,
  input  logic [3:0] view_mask,

  input  logic request_valid,
  input  logic [1:0] request_slice,
  input  logic [1:0] request_kind,
  input  logic [63:0] request_data,

  output logic [39:0] m_axi_awaddr,
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  input  logic [1:0] m_axi_bresp,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,

  output logic write_credit_valid,
  output logic [1:0] write_credit_slice,

  output logic view_done,
  output logic write_error,
  output logic no_camera,
  output logic rejected
);

  import svc_pkg::*;

  localparam int QUARTER_ENTRIES = 3 * WRITE_CREDITS;
  localparam int OUTSTANDING = SLICES * WRITE_CREDITS;
  localparam int ADDRESS_SLOTS = 4;

  // flit intake
  logic intake;
  logic intake_complete;
  logic status;
  logic [4:0] write_pointer [SLICES];
  logic [1:0] flit_phase [SLICES];
  logic [3:0] complete_beats [SLICES];
  logic completed;
  logic [1:0] completed_slice;

  assign intake = request_valid && (request_kind == REQUEST_WRITE_HEADER || request_kind == REQUEST_WRITE_DATA);
  assign intake_complete = intake && flit_phase[request_slice] == 2'd2;
  assign status = request_valid && request_kind == REQUEST_STATUS;

  // beat reader
  logic [1:0] read_phase;
  logic [1:0] read_slice;
  logic [1:0] last_slice;
  logic [4:0] read_pointer [SLICES];
  logic [3:0] ready_slices;
  logic [1:0] chosen_slice;
  logic start;
  logic read;
  logic [1:0] read_port_slice;
  logic read_done;
  logic data_pending;
  logic data_ready;
  logic [2:0] address_inflight;
  logic [5:0] outstanding;
  logic address_taken;
  logic response;
  logic [1:0] response_code;

  // The completion of a beat is registered before it reaches the counts, because the request bus flop
  // is clocked late. The beat reader and the view completion test also see the registered event, so
  // nothing moves by a cycle at the ports.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      ready_slices[s] = complete_beats[s] != 0 || (completed && completed_slice == 2'(s));
    end
  end

  // round robin from the slice after the last one served
  always_comb begin
    chosen_slice = last_slice;
    for (int step = 4; step >= 1; step--) begin
      if (ready_slices[2'(last_slice + 2'(step))]) begin
        chosen_slice = 2'(last_slice + 2'(step));
      end
    end
  end

  assign start = read_phase == 2'd0 && ready_slices != 0 && !data_pending && data_ready && address_inflight < 3'(ADDRESS_SLOTS) && outstanding < 6'(OUTSTANDING);
  assign read = start || read_phase != 2'd0;
  assign read_port_slice = read_phase == 2'd0 ? chosen_slice : read_slice;
  assign read_done = read_phase == 2'd2;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        write_pointer[s] <= '0;
        flit_phase[s] <= '0;
        complete_beats[s] <= '0;
        read_pointer[s] <= '0;
      end
      completed <= 1'b0;
      read_phase <= '0;
      read_slice <= '0;
      last_slice <= '0;
    end else begin
      completed <= intake_complete;
      for (int s = 0; s < SLICES; s++) begin
        if (intake && request_slice == 2'(s)) begin
          write_pointer[s] <= write_pointer[s] == 5'(QUARTER_ENTRIES - 1) ? 5'd0 : write_pointer[s] + 5'd1;
          flit_phase[s] <= flit_phase[s] == 2'd2 ? 2'd0 : flit_phase[s] + 2'd1;
        end
        if (read && read_port_slice == 2'(s)) begin
          read_pointer[s] <= read_pointer[s] == 5'(QUARTER_ENTRIES - 1) ? 5'd0 : read_pointer[s] + 5'd1;
        end
        complete_beats[s] <= complete_beats[s] + 4'(completed && completed_slice == 2'(s)) - 4'(read_done && read_slice == 2'(s));
      end
      if (start) begin
        read_phase <= 2'd1;
        read_slice <= chosen_slice;
        last_slice <= chosen_slice;
      end else if (read_phase == 2'd1) begin
        read_phase <= 2'd2;
      end else if (read_phase == 2'd2) begin
        read_phase <= 2'd0;
      end
    end
  end

  // write buffer, one quarter of 32 words for each slice
  logic [63:0] buffer_read_data;

  svc_regfile_128x64 u_buffer (
    .clk(clk_core),
    .write(intake),
    .write_address({request_slice, write_pointer[request_slice]}),
    .write_data(request_data),
    .read(read),
    .read_address({read_port_slice, read_pointer[read_port_slice]}),
    .read_data(buffer_read_data)
  );

  // buffer output
  logic header_read;
  logic first_word_read;
  logic second_word_read;
  logic header_valid;
  logic [15:0] header_y;
  logic [12:0] header_column;
  logic [63:0] first_word;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      header_read <= 1'b0;
      first_word_read <= 1'b0;
      second_word_read <= 1'b0;
      header_valid <= 1'b0;
      write_credit_valid <= 1'b0;
    end else begin
      header_read <= start;
      first_word_read <= read_phase == 2'd1;
      second_word_read <= read_phase == 2'd2;
      header_valid <= header_read;
      write_credit_valid <= read_done;
    end
  end

  always_ff @(posedge clk_core) begin
    completed_slice <= request_slice;
    write_credit_slice <= read_slice;
    if (header_read) begin
      header_y <= buffer_read_data[31:16];
      header_column <= buffer_read_data[15:3];
    end
    if (first_word_read) begin
      first_word <= buffer_read_data;
    end
  end

  // address pipeline
  // the sum is cut at bits 14 and 28 of the 16-byte address, because a full-width carry does not fit a cycle
  logic digit_valid;
  logic [13:0] digit_product [8];
  logic [12:0] digit_column;
  logic stage1_valid;
  logic [15:0] stage1_partial [4];
  logic [12:0] stage1_column;
  logic stage2_valid;
  logic [16:0] stage2_low;
  logic [1:0] stage2_high0;
  logic [5:0] stage2_high1;
  logic [9:0] stage2_high2;
  logic [13:0] stage2_high3;
  logic stage3_valid;
  logic [17:0] stage3_low;
  logic [15:0] stage3_high;
  logic stage4_valid;
  logic [13:0] stage4_low;
  logic [15:0] stage4_middle;
  logic [35:0] stage5_address;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      digit_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      digit_valid <= header_valid;
      stage1_valid <= digit_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // products of two line bits
  // The line bits come from gated header registers and fan out to every product bit, so the multiply
  // takes two stages.
  always_ff @(posedge clk_core) begin
    for (int j = 0; j < 8; j++) begin
      digit_product[j] <= out_pitch[15:4] * header_y[2*j +: 2];
    end
    digit_column <= header_column;
  end

  // partial products of four line bits
  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      stage1_partial[k] <= 16'(digit_product[2*k]) + {digit_product[2*k+1], 2'd0};
    end
    stage1_column <= digit_column;
  end

  // low fourteen bits of offset and column
  always_ff @(posedge clk_core) begin
    stage2_low <= 17'(stage1_partial[0][13:0]) + 17'({stage1_partial[1][9:0], 4'd0}) + 17'({stage1_partial[2][5:0], 8'd0}) + 17'({stage1_partial[3][1:0], 12'd0}) + 17'(stage1_column);
    stage2_high0 <= stage1_partial[0][15:14];
    stage2_high1 <= stage1_partial[1][15:10];
    stage2_high2 <= stage1_partial[2][15:6];
    stage2_high3 <= stage1_partial[3][15:2];
  end

  // low base bits, high offset bits
  always_ff @(posedge clk_core) begin
    stage3_low <= 18'(out_base[17:4]) + 18'(stage2_low);
    stage3_high <= 16'(stage2_high0) + 16'(stage2_high1) + 16'(stage2_high2) + 16'(stage2_high3);
  end

  // middle base bits
  always_ff @(posedge clk_core) begin
    stage4_low <= stage3_low[13:0];
    stage4_middle <= 16'(out_base[31:18]) + stage3_high + 16'(stage3_low[17:14]);
  end

  assign stage5_address = {out_base[39:32] + 8'(stage4_middle[15:14]), stage4_middle[13:0], stage4_low};

  // address queue
  logic [35:0] address_queue [ADDRESS_SLOTS];
  logic [1:0] address_write_pointer;
  logic [1:0] address_read_pointer;
  logic [2:0] address_count;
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
      address_inflight <= '0;
    end else begin
      if (stage4_valid) begin
        address_write_pointer <= address_write_pointer + 2'd1;
      end
      if (address_taken) begin
        address_read_pointer <= address_read_pointer + 2'd1;
      end
      address_count <= address_count + 3'(stage4_valid) - 3'(address_taken);
      address_inflight <= address_inflight + 3'(start) - 3'(address_taken);
    end
  end

  // write address port
  svc_register_slice #(
    .WIDTH(36)
  ) u_address_slice (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .in_valid(address_queued),
    .in_ready(address_ready),
    .in_data(address_queue[address_read_pointer]),
    .out_valid(address_valid),
    .out_ready(m_axi_awready),
    .out_data(address_register)
  );

  // write data port
  // A beat is read only while the spare entry of the slice is free, and nothing else can enter the slice
  // before the beat's second word arrives. The next beat starts at least five cycles later, which the
  // credit merge relies on.
  logic data_valid;
  logic data_stored;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      data_pending <= 1'b0;
      data_stored <= 1'b0;
    end else begin
      data_stored <= second_word_read;
      if (start) begin
        data_pending <= 1'b1;
      end else if (data_stored) begin
        data_pending <= 1'b0;
      end
    end
  end

  svc_register_slice #(
    .WIDTH(128)
  ) u_data_slice (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .in_valid(second_word_read),
    .in_ready(data_ready),
    .in_data({buffer_read_data, first_word}),
    .out_valid(data_valid),
    .out_ready(m_axi_wready),
    .out_data(m_axi_wdata)
  );

  // The valids are the output registers alone, cleared from the first edge of the engine's reset. The top's
  // port gate closes the ports a cycle earlier (design review, DR-17). Ready is the engine's reset.
  assign m_axi_awaddr = {address_register, 4'd0};
  assign m_axi_awvalid = address_valid;
  assign m_axi_wvalid = data_valid;
  assign m_axi_bready = rst_n;

  // write responses
  // The port is registered before any logic, and a response counts only if m_axi_bready was high with it.
  logic response_offered;
  logic response_shown;

  assign response = response_offered && response_shown;

  always_ff @(posedge clk_core) begin
    response_offered <= m_axi_bvalid;
    response_shown <= m_axi_bready;
    response_code <= m_axi_bresp;
  end

  // view completion
  logic [6:0] pending_beats;
  logic view_active;
  logic [3:0] view_slices;
  logic [3:0] drained_slices;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      outstanding <= '0;
      pending_beats <= '0;
      view_active <= 1'b0;
      view_slices <= '0;
      drained_slices <= '0;
      view_done <= 1'b0;
      write_error <= 1'b0;
      no_camera <= 1'b0;
      rejected <= 1'b0;
    end else begin
      outstanding <= outstanding + 6'(start) - 6'(response);
      pending_beats <= pending_beats + 7'(completed) - 7'(response);
      if (view_start) begin
        view_active <= 1'b1;
        view_slices <= view_mask;
        drained_slices <= '0;
      end else begin
        if (status) begin
          drained_slices[request_slice] <= 1'b1;
        end
        if (view_done) begin
          view_active <= 1'b0;
        end
      end
      view_done <= view_active && !view_done && !view_start && (drained_slices & view_slices) == view_slices && pending_beats == 0 && !completed;
      write_error <= response && response_code != 2'b00;
      no_camera <= status && request_data[0];
      rejected <= status && request_data[1];
    end
  end

endmodule
