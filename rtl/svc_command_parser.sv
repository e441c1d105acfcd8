module svc_command_parser (
  input  logic clk_core,
  input  logic rst_n,
  input  logic init_done,

  input  logic cmd_tvalid,
  output logic cmd_tready,
  input  logic [63:0] cmd_tdata,
  input  logic cmd_tlast,
  output logic cmd_irq,
  output logic [5:0] cmd_status,

  output logic [39:0] frame_base [0:3],
  output logic [15:0] frame_pitch [0:3],
  output logic [39:0] out_base,
  output logic [15:0] out_pitch,
  output logic [2:0] range_shift,

  output logic control_valid,
  output logic [3:0] control_mask,
  output logic [1:0] control_kind,
  output logic [7:0] control_address,
  output logic [31:0] control_data,

  output logic copy_request,
  input  logic copy_done,
  output logic view_start,
  output logic [3:0] view_mask,

  input  logic view_done,
  input  logic read_error,
  input  logic write_error,
  input  logic no_camera,
  input  logic rejected
);

  import svc_pkg::*;

  logic offered;
  logic shown;
  logic waiting;
  logic view_pending;
  logic ready_next;

  logic word_valid;
  logic [63:0] word;
  logic word_last;
  logic [7:0] opcode;
  logic [3:0] mask;
  logic [7:0] address;
  logic [31:0] data;
  logic opcode_known;
  logic needs_mask;
  logic top_address_used;
  logic address_bad;
  logic malformed;
  logic execute;
  logic dropping;
  logic malformed_event;
  logic top_write;
  logic clear_write;

  logic view_busy;
  logic [5:0] irq_enable;
  logic [5:0] irq_enable_next;
  logic [5:0] clear_mask;
  logic [5:0] events;
  logic [5:0] status_next;

  // input register
  // The port goes straight into flops, so a word is seen one cycle after it was offered. It was taken
  // if cmd_tready was high with it, and it is still at the port if it was offered and not taken.
  always_ff @(posedge clk_core) begin
    offered <= cmd_tvalid;
    shown <= cmd_tready;
    word <= cmd_tdata;
    word_last <= cmd_tlast;
  end

  assign word_valid = offered && shown;
  assign waiting = offered && !shown;

  // port handshake
  // No view start may be taken while a view runs, so cmd_tready stays high for a second cycle only if
  // the word taken in the first is known. That is the word seen waiting, since it stays offered until
  // taken. While a view runs cmd_tready rises only for an interrupt clear seen waiting.
  assign view_pending = view_busy || (word_valid && opcode == OP_VIEW_START);

  always_comb begin
    if (!cmd_tready) begin
      ready_next = !view_pending || (waiting && opcode == OP_IRQ_CLEAR);
    end else begin
      ready_next = waiting && !view_pending && opcode != OP_VIEW_START;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cmd_tready <= 1'b0;
    end else begin
      cmd_tready <= init_done && ready_next;
    end
  end

  // decode
  // 0x0f and 0x11 hold no register, so a write to either is malformed
  assign top_address_used = address <= TOP_LAST && address != 8'h0f && address != 8'h11;
  assign opcode = word[63:56];
  assign mask = word[55:52];
  assign address = word[47:40];
  assign data = word[31:0];
  assign opcode_known = opcode >= OP_TOP_WRITE && opcode <= OP_IRQ_CLEAR;
  assign needs_mask = opcode == OP_SLICE_WRITE || opcode == OP_PARAM_WRITE || opcode == OP_VIEW_START;
  assign address_bad = (opcode == OP_TOP_WRITE && !top_address_used) || (opcode == OP_SLICE_WRITE && address > SLICE_LAST) || (opcode == OP_PARAM_WRITE && address > 8'd63);
  assign malformed = !opcode_known || word[51:48] != 4'd0 || word[39:32] != 8'd0 || address_bad || (needs_mask && mask == 4'd0);

  // drop to tlast
  assign execute = word_valid && !dropping && !malformed;
  assign malformed_event = word_valid && !dropping && malformed;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dropping <= 1'b0;
    end else if (word_valid) begin
      dropping <= (dropping || malformed) && !word_last;
    end
  end

  // top registers
  assign top_write = execute && opcode == OP_TOP_WRITE;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        frame_base[c] <= '0;
        frame_pitch[c] <= '0;
      end
      out_base <= '0;
      out_pitch <= '0;
      range_shift <= 3'd2;
      irq_enable <= 6'h3f;
    end else if (top_write) begin
      for (int c = 0; c < 4; c++) begin
        if (address == TOP_FRAME_BASE_LO + 8'(2 * c)) begin
          frame_base[c][31:4] <= data[31:4];
        end
        if (address == TOP_FRAME_BASE_HI + 8'(2 * c)) begin
          frame_base[c][39:32] <= data[7:0];
        end
        if (address == TOP_FRAME_PITCH + 8'(c)) begin
          frame_pitch[c] <= data[15:0];
        end
      end
      if (address == TOP_OUT_BASE_LO) begin
        out_base[31:4] <= data[31:4];
      end
      if (address == TOP_OUT_BASE_HI) begin
        out_base[39:32] <= data[7:0];
      end
      if (address == TOP_OUT_PITCH) begin
        out_pitch <= data[15:0];
      end
      if (address == TOP_RANGE_SHIFT) begin
        range_shift <= data[2:0];
      end
      if (address == TOP_IRQ_ENABLE) begin
        irq_enable <= data[5:0];
      end
    end
  end

  // slice words and view sequencing
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      control_valid <= 1'b0;
      copy_request <= 1'b0;
      view_start <= 1'b0;
      view_busy <= 1'b0;
    end else begin
      control_valid <= (execute && (opcode == OP_SLICE_WRITE || opcode == OP_PARAM_WRITE)) || copy_done;
      copy_request <= execute && opcode == OP_VIEW_START;
      view_start <= copy_done;
      if (execute && opcode == OP_VIEW_START) begin
        view_busy <= 1'b1;
      end else if (view_done) begin
        view_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (execute && opcode == OP_VIEW_START) begin
      view_mask <= mask;
    end
    if (copy_done) begin
      control_mask <= view_mask;
      control_kind <= CONTROL_VIEW_START;
      control_address <= '0;
      control_data <= '0;
    end else begin
      control_mask <= mask;
      control_kind <= opcode == OP_PARAM_WRITE ? CONTROL_PARAM : CONTROL_REGISTER;
      control_address <= address;
      control_data <= data;
    end
  end

  // status and interrupt, a new event wins over a clear
  assign clear_write = execute && opcode == OP_IRQ_CLEAR;
  assign clear_mask = clear_write ? data[5:0] : 6'd0;
  assign events = {rejected, no_camera, malformed_event, write_error, read_error, view_done};
  assign status_next = (cmd_status & ~clear_mask) | events;
  assign irq_enable_next = top_write && address == TOP_IRQ_ENABLE ? data[5:0] : irq_enable;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cmd_status <= '0;
      cmd_irq <= 1'b0;
    end else begin
      cmd_status <= status_next;
      cmd_irq <= |(status_next & irq_enable_next);
    end
  end

endmodule
