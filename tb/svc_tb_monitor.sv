`timescale 1ns/1ps

module svc_tb_monitor (
  input  logic clk_core,
  input  logic clk_range,
  input  longint cycle,
  input  logic core_rst_n,
  input  logic range_rst_n,

  input  logic cmd_tvalid,
  input  logic cmd_tready,
  input  logic [63:0] cmd_tdata,
  input  logic cmd_tlast,
  input  logic cmd_irq,
  input  logic [5:0] cmd_status,

  input  logic range_tvalid,
  input  logic range_tready,

  input  logic m_axi_arvalid,
  input  logic m_axi_rvalid,
  input  logic m_axi_rready,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_awvalid,
  input  logic m_axi_wvalid,
  input  logic m_axi_bvalid,
  input  logic m_axi_bready,
  input  logic [1:0] m_axi_bresp
);

  import svc_pkg::*;

  // cycles a synchronized reset may take to reach the ports
  localparam int CORE_GRACE = 8;
  localparam int RANGE_GRACE = 4;
  localparam int IRQ_SLACK = 8;
  localparam int CLEAR_SLACK = 8;

  // cmd_tready rises once the grids hold the far radius; a short pulse is stretched by the range side's handshake
  localparam int READY_AFTER_RESET = 260;
  localparam int READY_SLACK = 2;
  localparam int SHORT_RESET_STRETCH = 40;

  int failures;
  bit verbose;

  // core reset tracking
  int low_edges;
  int low_length;
  longint since_release;
  bit released;
  bit up;
  longint up_edges;
  int ready_latency;
  int range_latency;

  // command parser model
  bit dropping;
  logic [5:0] enable;
  bit running;
  int malformed_words;
  longint words;
  logic [5:0] pending;

  int irq_streak;
  int clear_streak;
  logic [5:0] status_last;
  longint read_error_edge;
  longint write_error_edge;
  longint status_edge [0:5];
  longint clear_edge;

  // range domain
  realtime core_low_time;
  realtime range_edge_time;
  realtime range_period;
  int range_low_edges;
  bit range_released_seen;

  initial begin
    failures = 0;
    verbose = $test$plusargs("verbose");
    low_edges = 0;
    low_length = 0;
    since_release = 0;
    released = 0;
    up = 0;
    up_edges = 0;
    ready_latency = -1;
    range_latency = -1;
    dropping = 0;
    enable = 6'h3f;
    running = 0;
    malformed_words = 0;
    words = 0;
    pending = '0;
    irq_streak = 0;
    clear_streak = 0;
    status_last = '0;
    read_error_edge = -1;
    write_error_edge = -1;
    for (int i = 0; i < 6; i++)
      status_edge[i] = -1;
    clear_edge = -1;
    core_low_time = 0;
    range_edge_time = 0;
    range_period = 0;
    range_low_edges = 0;
    range_released_seen = 0;
  end

  function automatic int ready_limit();
    return READY_AFTER_RESET + (low_length >= 2 * CORE_GRACE ? READY_SLACK : SHORT_RESET_STRETCH);
  endfunction

  task automatic fail(input string message);
    if (failures < 20)
      $display("BENCH FAIL port at cycle %0d: %s", cycle, message);
    failures++;
  endtask

  function automatic bit malformed(input logic [63:0] data);
    logic [7:0] opcode;
    logic [3:0] mask;
    logic [7:0] address;
    opcode = data[63:56];
    mask = data[55:52];
    address = data[47:40];
    if (data[51:48] != 0 || data[39:32] != 0)
      return 1;
    case (opcode)
      OP_TOP_WRITE: return address > TOP_LAST || address == 8'h0f || address == 8'h11;
      OP_SLICE_WRITE: return address > SLICE_LAST || mask == 0;
      OP_PARAM_WRITE: return address > 8'd63 || mask == 0;
      OP_VIEW_START: return mask == 0;
      OP_IRQ_CLEAR: return 0;
      default: return 1;
    endcase
  endfunction

  // sticky causes expected from the traffic and the case's view flags
  task automatic check_sticky(input string where);
    logic [5:0] mask;
    mask = 6'b111110;
    if ((cmd_status & mask) != (pending & mask))
      fail($sformatf("%s: cmd_status %b, expected %b in bits 5:1", where, cmd_status, pending));
  endtask

  // take the present causes as the reference after a scripted collision
  task automatic resync();
    pending = cmd_status;
  endtask

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_low_time = $realtime;
      low_edges++;
      since_release = 0;
      released = 0;
      up = 0;
      up_edges = 0;
      dropping = 0;
      enable = 6'h3f;
      running = 0;
      pending = '0;
      irq_streak = 0;
      clear_streak = 0;
      if (low_edges >= CORE_GRACE) begin
        if (cmd_tready)
          fail("cmd_tready high in core reset");
        if (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid)
          fail("an AXI valid is high in core reset");
        if (m_axi_rready || m_axi_bready)
          fail("m_axi_rready or m_axi_bready high in core reset");
      end
    end else begin
      if (low_edges > 0) begin
        low_length = low_edges;
        released = 1;
      end
      low_edges = 0;
      since_release++;

      // coming out of reset, after the grid initialization
      if (released && !up) begin
        if (cmd_tready) begin
          up = 1;
          ready_latency = int'(since_release) - 1;
          if (ready_latency < READY_AFTER_RESET - READY_SLACK || ready_latency > ready_limit())
            fail($sformatf("cmd_tready rose %0d cycles after the core reset release", ready_latency));
          if (cmd_status != 0)
            fail($sformatf("cmd_status %b after reset", cmd_status));
          if (cmd_irq)
            fail("cmd_irq high after reset");
        end else if (since_release == ready_limit() + 2) begin
          fail($sformatf("cmd_tready not up %0d cycles after the core reset release", ready_limit()));
        end
      end
      if (up)
        up_edges++;

      // read and write responses always taken
      if (up_edges > 4 && !(m_axi_rready && m_axi_bready))
        fail("m_axi_rready or m_axi_bready low out of reset");

      // interrupt line
      if (up && cmd_irq != |(cmd_status & enable)) begin
        irq_streak++;
        if (irq_streak == IRQ_SLACK)
          fail($sformatf("cmd_irq %b with cmd_status %b and IRQ_ENABLE %b", cmd_irq, cmd_status, enable));
      end else begin
        irq_streak = 0;
      end

      // an interrupt clear is always taken
      if (up && cmd_tvalid && !cmd_tready && cmd_tdata[63:56] == OP_IRQ_CLEAR) begin
        clear_streak++;
        if (clear_streak == CLEAR_SLACK)
          fail("interrupt clear not taken");
      end else begin
        clear_streak = 0;
      end

      // the end of a view
      if (cmd_status[CAUSE_VIEW_DONE] && !status_last[CAUSE_VIEW_DONE])
        running = 0;
      for (int i = 0; i < 6; i++)
        if (cmd_status[i] && !status_last[i])
          status_edge[i] = cycle;
      if (verbose && cmd_status != status_last)
        $display("cycle %0d: cmd_status %b", cycle, cmd_status);

      // error responses
      if (m_axi_rvalid && m_axi_rready && m_axi_rresp != 2'b00) begin
        pending[CAUSE_READ_ERROR] = 1;
        read_error_edge = cycle;
      end
      if (m_axi_bvalid && m_axi_bready && m_axi_bresp != 2'b00) begin
        pending[CAUSE_WRITE_ERROR] = 1;
        write_error_edge = cycle;
      end

      // command words
      if (cmd_tvalid && cmd_tready) begin
        logic [7:0] opcode;
        opcode = cmd_tdata[63:56];
        words++;
        if (verbose)
          $display("cycle %0d: command %h%s", cycle, cmd_tdata, cmd_tlast ? " last" : "");
        if (running && opcode != OP_IRQ_CLEAR)
          fail($sformatf("command %h taken while a view runs", cmd_tdata));
        if (dropping) begin
          dropping = !cmd_tlast;
        end else if (malformed(cmd_tdata)) begin
          malformed_words++;
          pending[CAUSE_MALFORMED] = 1;
          dropping = !cmd_tlast;
        end else begin
          if (opcode == OP_TOP_WRITE && cmd_tdata[47:40] == TOP_IRQ_ENABLE)
            enable = cmd_tdata[5:0];
          if (opcode == OP_VIEW_START && !cmd_status[CAUSE_VIEW_DONE])
            running = 1;
          if (opcode == OP_IRQ_CLEAR) begin
            pending = pending & ~cmd_tdata[5:0];
            clear_edge = cycle;
          end
        end
      end
    end
    status_last = cmd_status;
  end

  // range side
  always @(posedge clk_range) begin
    range_period = $realtime - range_edge_time;
    range_edge_time = $realtime;
    if (!range_rst_n || !core_rst_n) begin
      range_low_edges++;
      if (range_low_edges >= RANGE_GRACE && range_tready)
        fail("range_tready high while a reset is asserted");
    end else begin
      range_low_edges = 0;

      // the range side learns of a core reset through its synchronizer
      if (range_tready && released && since_release < 256 && $realtime - core_low_time > RANGE_GRACE * range_period)
        fail($sformatf("range_tready high %0d cycles after the core reset release, before the grids can be initialized", since_release));
      if (range_tready && released && !range_released_seen) begin
        range_released_seen = 1;
        range_latency = int'(since_release);
      end
    end
    if (!core_rst_n)
      range_released_seen = 0;
  end

endmodule
