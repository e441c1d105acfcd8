`timescale 1ns/1ps

module svc_top_tb;

  import svc_pkg::*;

  // clocks
  real period;
  real range_period;
  logic clk_core;
  logic clk_range;
  longint cycle;

  initial begin
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    clk_core = 0;
    forever begin
      #(period / 2);
      clk_core = 1;
      #(period / 2);
      clk_core = 0;
    end
  end

  // clk_range is started off the core edges so that its edges never meet them
  initial begin
    real core_period;
    core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    range_period = 4.0 * core_period;
    void'($value$plusargs("range_ns=%f", range_period));
    clk_range = 0;
    #(0.3 * core_period);
    forever begin
      #(range_period / 2);
      clk_range = 1;
      #(range_period / 2);
      clk_range = 0;
    end
  end

  initial cycle = 0;
  always @(posedge clk_core)
    cycle <= cycle + 1;

  realtime range_edge_time;
  initial range_edge_time = 0;
  always @(posedge clk_range)
    range_edge_time = $realtime;

  // design
  logic core_rst_n;
  logic range_rst_n;
  logic cmd_tvalid;
  logic cmd_tready;
  logic [63:0] cmd_tdata;
  logic cmd_tlast;
  logic cmd_irq;
  logic [5:0] cmd_status;
  logic range_tvalid;
  logic range_tready;
  logic [31:0] range_tdata;
  logic [39:0] m_axi_araddr;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [39:0] m_axi_awaddr;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [63:0] scan_in;
  logic [63:0] scan_out;
  logic scan_en;
  logic scan_mode;

  // assertions are switched on only after 40 cycles of reset, because the slices get their reset through
  // five register stages and in a run from random register values would judge random valid bits
  initial begin
    $assertoff;
    core_rst_n = 0;
    scan_in = '0;
    scan_en = 0;
    scan_mode = 0;
  end

  svc_top dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .clk_range(clk_range),
    .range_rst_n(range_rst_n),
    .cmd_tvalid(cmd_tvalid),
    .cmd_tready(cmd_tready),
    .cmd_tdata(cmd_tdata),
    .cmd_tlast(cmd_tlast),
    .cmd_irq(cmd_irq),
    .cmd_status(cmd_status),
    .range_tvalid(range_tvalid),
    .range_tready(range_tready),
    .range_tdata(range_tdata),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  // bench parts
  logic beat_valid;
  logic [39:0] beat_address;
  logic [127:0] beat_data;

  svc_tb_memory u_memory (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .cycle(cycle),
    .araddr(m_axi_araddr),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .awaddr(m_axi_awaddr),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .wdata(m_axi_wdata),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .bresp(m_axi_bresp),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .beat_valid(beat_valid),
    .beat_address(beat_address),
    .beat_data(beat_data)
  );

  svc_tb_checker u_checker (
    .clk(clk_core),
    .cycle(cycle),
    .beat_valid(beat_valid),
    .beat_address(beat_address),
    .beat_data(beat_data)
  );

  svc_tb_command u_command (
    .clk(clk_core),
    .cycle(cycle),
    .tready(cmd_tready),
    .tvalid(cmd_tvalid),
    .tdata(cmd_tdata),
    .tlast(cmd_tlast)
  );

  svc_tb_range u_range (
    .clk(clk_range),
    .tready(range_tready),
    .tvalid(range_tvalid),
    .tdata(range_tdata),
    .reset_n(range_rst_n)
  );

  svc_tb_monitor u_monitor (
    .clk_core(clk_core),
    .clk_range(clk_range),
    .cycle(cycle),
    .core_rst_n(core_rst_n),
    .range_rst_n(range_rst_n),
    .cmd_tvalid(cmd_tvalid),
    .cmd_tready(cmd_tready),
    .cmd_tdata(cmd_tdata),
    .cmd_tlast(cmd_tlast),
    .cmd_irq(cmd_irq),
    .cmd_status(cmd_status),
    .range_tvalid(range_tvalid),
    .range_tready(range_tready),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bresp(m_axi_bresp)
  );

  // run state
  string test;
  string case_name;
  int failures;
  bit abort;
  longint release_edge;
  longint watchdog_cycles;
  longint last_activity;

  // {end marker, control, word}
  localparam int COMMANDS = 65536;
  logic [68:0] commands [0:COMMANDS-1];

  int views_started;
  int views_checked;
  int reads_at_start;
  bit hold_case;
  bit case_finished;
  bit first_offered;
  bit short_done;

  // registers not written since the last core reset
  bit rely_on_reset;
  bit top_written [0:31];
  bit slice_written [0:3][0:31];
  int writes_left_out;

  task automatic fail(input string message);
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    failures++;
  endtask

  task automatic set_abort(input bit value);
    abort = value;
    u_command.abort = value;
    u_range.abort = value;
  endtask

  task automatic settle(input int cycles);
    repeat (cycles)
      @(negedge clk_core);
  endtask

  function automatic int total_failures();
    return failures + u_memory.failures + u_checker.failures + u_command.failures + u_range.failures + u_monitor.failures;
  endfunction

  task automatic finish_run();
    int total;
    total = total_failures();
    $display("reads %0d (peak %0d outstanding), writes %0d (peak %0d outstanding), range samples %0d",
             u_memory.reads, u_memory.read_peak, u_memory.writes, u_memory.write_peak, u_range.taken);
    $display("cmd_tready rose %0d cycles after the last core reset release, range_tready %0d cycles after it",
             u_monitor.ready_latency, u_monitor.range_latency);
    if (total == 0) begin
      $display("FIGURE cycles %0d", cycle - release_edge);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
    end
    $finish;

    // nothing may print after the verdict
    forever
      @(negedge clk_core);
  endtask

  // closed ports in a core reset
  // The core ports close at the first rising edge that a core reset covers and stay closed until the registers
  // behind them leave reset (interface manual, Resets). The bench checks every cycle that follows a covered
  // edge: no ready or valid is high, and cmd_status and cmd_irq read zero.
  bit reset_covered;

  always @(posedge clk_core)
    reset_covered <= !core_rst_n;

  always @(negedge clk_core)
    if (reset_covered && (cmd_tready || cmd_irq || cmd_status != '0 || m_axi_arvalid || m_axi_rready
        || m_axi_awvalid || m_axi_wvalid || m_axi_bready))
      fail($sformatf("a core port is open in reset: tready %b irq %b status %b arvalid %b rready %b awvalid %b wvalid %b bready %b",
                     cmd_tready, cmd_irq, cmd_status, m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_bready));

  // watchdogs
  initial begin
    watchdog_cycles = 600000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    last_activity = 0;
  end

  always @(posedge clk_core) begin
    if ((cmd_tvalid && cmd_tready) || (range_tvalid && range_tready) || (m_axi_arvalid && m_axi_arready)
        || (m_axi_rvalid && m_axi_rready) || (m_axi_wvalid && m_axi_wready) || beat_valid)
      last_activity <= cycle;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (cycle - last_activity == 50000) begin
      fail("watchdog: no transfer at any port for 50000 cycles");
      finish_run();
    end
    if (total_failures() >= 50) begin
      $display("BENCH FAIL: too many errors, run stopped");
      finish_run();
    end
  end

  // case files
  task automatic load_case(input string name);
    string directory;
    string root;
    int file;
    root = "tests/cases";
    void'($value$plusargs("cases=%s", root));
    directory = {root, "/", name, "/"};
    file = $fopen({directory, "commands.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s has no commands.hex", name));
      finish_run();
    end
    $fclose(file);
    for (int i = 0; i < COMMANDS; i++)
      commands[i] = {1'b1, 68'd0};
    $readmemh({directory, "commands.hex"}, commands);
    u_memory.load({directory, "memory.hex"});
    u_checker.load({directory, "expected.hex"});
    u_range.load({directory, "range.hex"});
    $display("case %s: %0d expected beats, %0d range samples", name, u_checker.count, u_range.count);
  endtask

  // resets
  task automatic power_on();
    core_rst_n = 0;
    u_range.reset_n = 0;
    settle(40);
    $asserton;
    u_range.set_reset(1);
    settle(8);
    core_rst_n = 1;
    release_edge = cycle;
    wait_up();
  endtask

  task automatic wait_up();
    for (int i = 0; i < 3000 && !u_monitor.up; i++)
      @(negedge clk_core);
    if (!u_monitor.up) begin
      fail("cmd_tready never rose after reset");
      finish_run();
    end
  endtask

  // restart of the bench's side after a core reset
  task automatic forget_views();
    u_checker.restart();
    u_checker.view_open = 0;
    u_checker.view = 0;
    u_range.next = 0;
    views_started = 0;
    views_checked = 0;
  endtask

  // view end
  task automatic wait_view_done();
    int number;
    while (!cmd_status[CAUSE_VIEW_DONE] && !abort)
      @(negedge clk_core);
    if (abort)
      return;
    u_checker.view_open = 0;
    if (u_memory.writes_outstanding != 0)
      fail($sformatf("VIEW_DONE with %0d write responses outstanding", u_memory.writes_outstanding));
    while (hold_case && !abort)
      @(negedge clk_core);
    settle(8);
    number = views_checked;
    u_checker.check_view(number);
    if (u_checker.flags.exists(number))
      u_monitor.pending[5:4] = u_monitor.pending[5:4] | u_checker.flags[number];
    else
      fail($sformatf("expected.hex gives no flags for view %0d", number));
    u_monitor.check_sticky($sformatf("view %0d", number));

    // no block of a view with at most two blocks per set is replaced, so each is read once
    if (u_checker.reads.exists(number)) begin
      if (u_memory.reads - reads_at_start != u_checker.reads[number])
        fail($sformatf("view %0d made %0d reads, expected %0d", number, u_memory.reads - reads_at_start, u_checker.reads[number]));
      else
        $display("view %0d: %0d reads, as expected", number, u_checker.reads[number]);
    end
    views_checked++;
    u_command.clear(6'b000001);
    settle(8);
    if (cmd_status[CAUSE_VIEW_DONE] && !abort)
      fail("VIEW_DONE still set after its interrupt clear");
    after_view(number);
  endtask

  task automatic run_case(output bit completed);
    int index;
    completed = 0;
    index = 0;
    while (!abort) begin
      logic [68:0] entry;
      logic [3:0] control;
      logic [63:0] data;
      entry = commands[index];
      control = entry[67:64];
      data = entry[63:0];
      if (entry[68]) begin
        fail($sformatf("commands.hex ends at entry %0d without an end entry", index));
        return;
      end
      case (control)
        4'h0, 4'h1: begin
          if (rely_on_reset && reset_value_write(data)) begin
            writes_left_out++;
          end else if (first_offered) begin
            first_offered = 0;
            u_command.wait_taken();
          end else begin
            u_command.send(data, control == 4'h1);
          end
          if (!abort && data[63:56] == OP_VIEW_START && data[55:52] != 0) begin
            u_checker.view = views_started;
            u_checker.view_open = 1;
            reads_at_start = u_memory.reads;
            views_started++;
            after_view_start(views_started - 1);
          end
        end
        4'h2: wait_view_done();
        4'h3: u_command.idle(data);
        4'h4: u_range.send_until(int'(data));
        4'hf: begin
          completed = 1;
          case_finished = 1;
          return;
        end
        default: begin
          fail($sformatf("commands.hex entry %0d has control %h", index, control));
          return;
        end
      endcase
      index++;
    end
  endtask

  task automatic run_whole_case();
    bit completed;
    run_case(completed);
    if (!completed && !abort)
      fail("case did not complete");
    if (views_checked != views_started)
      fail($sformatf("%0d views started, %0d checked", views_started, views_checked));
  endtask

  // writes that repeat a reset value
  function automatic logic [31:0] top_reset_value(input logic [7:0] address);
    if (address == TOP_RANGE_SHIFT)
      return 32'd2;
    if (address == TOP_IRQ_ENABLE)
      return 32'h3f;
    return 32'd0;
  endfunction

  function automatic bit reset_value_write(input logic [63:0] data);
    logic [3:0] mask;
    logic [4:0] address;
    bit untouched;
    mask = data[55:52];
    address = data[44:40];
    untouched = 0;
    if (data[63:56] == OP_TOP_WRITE) begin
      untouched = !top_written[address] && data[31:0] == top_reset_value(data[47:40]);
      top_written[address] = 1;
    end
    if (data[63:56] == OP_SLICE_WRITE) begin
      untouched = data[31:0] == 0;
      for (int s = 0; s < 4; s++) begin
        if (mask[s]) begin
          untouched = untouched && !slice_written[s][address];
          slice_written[s][address] = 1;
        end
      end
    end
    return untouched;
  endfunction

  // Every register is set away from its reset value and the core is reset. The case then leaves out
  // each write that only repeats a reset value, so its views depend on the reset of those registers.
  task automatic reset_after_writes();
    for (int address = 0; address <= TOP_LAST; address++)
      if (address != 8'h0f && address != 8'h11)
        u_command.top_write(8'(address), 32'h0123_4567, 1);
    for (int address = 0; address <= SLICE_LAST; address++)
      u_command.send(u_command.word(OP_SLICE_WRITE, 4'hf, 8'(address), 32'h0123_4567), 1);
    settle(16);
    core_rst_n = 0;
    settle(20);
    core_rst_n = 1;
    release_edge = cycle;
    wait_up();
    rely_on_reset = 1;
  endtask

  // test hooks
  task automatic after_view_start(input int number);
    if (test == "reset_short" && number == 0 && !short_done)
      short_reset();
  endtask

  task automatic after_view(input int number);
    if (test == "axi_errors" && number == 0)
      mask_sequence();
  endtask

  // throughput over the middle of the largest view
  task automatic report_throughput();
    int largest;
    int beats;
    longint edges [$];
    largest = 0;
    beats = 0;
    for (int v = 0; v < views_checked; v++) begin
      int count;
      count = u_checker.beats_of(v);
      if (count > beats) begin
        beats = count;
        largest = v;
      end
    end
    foreach (u_checker.beat_views[i])
      if (u_checker.beat_views[i] == largest)
        edges.push_back(u_checker.beat_edges[i]);
    if (edges.size() < 20) begin
      fail("too few output beats to measure throughput");
      return;
    end
    begin
      int first;
      int last;
      longint span;
      first = edges.size() / 10;
      last = edges.size() - 1 - edges.size() / 10;
      span = edges[last] - edges[first];
      $display("view %0d: beats %0d to %0d written in %0d cycles", largest, first, last, span);
      $display("FIGURE px_per_kcycle %0d", (longint'(last) - longint'(first)) * 8 * 1000 / span);
    end
  endtask

  // malformed packets
  typedef struct {
    logic [63:0] data;
    string rule;
  } bad_word_t;

  task automatic check_causes(input logic [5:0] status, input logic irq, input string where);
    settle(16);
    if (cmd_status != status || cmd_irq != irq)
      fail($sformatf("%s: cmd_status %b cmd_irq %b, expected %b and %b", where, cmd_status, cmd_irq, status, irq));
  endtask

  task automatic malformed_sequence();
    bad_word_t bad [$];
    logic [63:0] good [$];
    logic [5:0] enable;

    bad.push_back('{u_command.word(8'h00, 4'h1, 8'h00, 32'h0), "opcode 0x00"});
    bad.push_back('{u_command.word(8'h06, 4'h1, 8'h00, 32'h0), "opcode 0x06"});
    bad.push_back('{u_command.word(8'hff, 4'hf, 8'h00, 32'h0), "opcode 0xff"});
    bad.push_back('{u_command.word(8'h01, 4'h0, TOP_IRQ_ENABLE, 32'h0) | (64'h1 << 48), "reserved bit 48"});
    bad.push_back('{u_command.word(8'h02, 4'h1, 8'h00, 32'h0) | (64'h1 << 51), "reserved bit 51"});
    bad.push_back('{u_command.word(8'h05, 4'h0, 8'h00, 32'h8) | (64'h1 << 32), "reserved bit 32"});
    bad.push_back('{u_command.word(8'h03, 4'h1, 8'h00, 32'h0) | (64'h1 << 39), "reserved bit 39"});
    bad.push_back('{u_command.word(8'h01, 4'h0, 8'h0f, 32'h0), "top register 0x0f"});
    bad.push_back('{u_command.word(8'h01, 4'h0, 8'h11, 32'h0), "top register 0x11"});
    bad.push_back('{u_command.word(8'h01, 4'h0, 8'h13, 32'h0), "top register 0x13"});
    bad.push_back('{u_command.word(8'h01, 4'h0, 8'hff, 32'h0), "top register 0xff"});
    bad.push_back('{u_command.word(8'h02, 4'h1, 8'h14, 32'h0), "slice register 0x14"});
    bad.push_back('{u_command.word(8'h03, 4'h2, 8'd64, 32'h0), "parameter word 64"});
    bad.push_back('{u_command.word(8'h02, 4'h0, 8'h00, 32'h0), "slice write mask 0"});
    bad.push_back('{u_command.word(8'h03, 4'h0, 8'h00, 32'h0), "parameter write mask 0"});
    bad.push_back('{u_command.word(8'h04, 4'h0, 8'h00, 32'h0), "view start mask 0"});

    // the last register of each kind is well formed
    good.push_back(u_command.word(8'h01, 4'h0, TOP_IRQ_ENABLE, 32'h3f));
    good.push_back(u_command.word(8'h02, 4'hf, SLICE_LAST, 32'h0));
    good.push_back(u_command.word(8'h03, 4'hf, 8'd63, 32'h0));
    foreach (good[i])
      u_command.send(good[i], 1);
    check_causes(6'b000000, 0, "well-formed boundary words");

    foreach (bad[i]) begin
      string where;
      where = $sformatf("%s, packet shape %0d", bad[i].rule, i % 4);
      enable = (i % 2 == 0) ? 6'b001000 : 6'b110111;
      case (i % 4)
        0: begin
          u_command.top_write(TOP_IRQ_ENABLE, {26'd0, enable}, 0);
          u_command.send(bad[i].data, 0);
          u_command.top_write(TOP_IRQ_ENABLE, {26'd0, ~enable}, 0);
          u_command.clear(6'b001000);
        end
        1: begin
          u_command.top_write(TOP_IRQ_ENABLE, {26'd0, enable}, 1);
          u_command.send(bad[i].data, 0);
          u_command.top_write(TOP_IRQ_ENABLE, {26'd0, ~enable}, 0);
          u_command.clear(6'b001000);
        end
        2: begin
          u_command.top_write(TOP_IRQ_ENABLE, {26'd0, enable}, 0);
          u_command.send(bad[i].data, 1);
          check_causes(6'b001000, enable[CAUSE_MALFORMED], where);
          enable = ~enable;
          u_command.top_write(TOP_IRQ_ENABLE, {26'd0, enable}, 1);
        end
        3: begin
          u_command.top_write(TOP_IRQ_ENABLE, {26'd0, enable}, 1);
          u_command.send(bad[i].data, 1);
        end
      endcase
      check_causes(6'b001000, enable[CAUSE_MALFORMED], where);
      u_command.clear(6'b001000);
      check_causes(6'b000000, 0, {where, ", after the clear"});
    end

    // later packets still work
    u_command.top_write(TOP_IRQ_ENABLE, 32'h3f, 0);
    u_command.top_write(TOP_RANGE_SHIFT, 32'h2, 1);
    check_causes(6'b000000, 0, "after the malformed packets");
    if (u_monitor.malformed_words != bad.size())
      fail($sformatf("%0d malformed words seen by the bench model, %0d sent", u_monitor.malformed_words, bad.size()));
    $display("malformed: %0d rules checked", bad.size());
  endtask

  // interrupt clear by mask after an erroneous view
  task automatic mask_sequence();
    logic [5:0] others;
    settle(4);
    if (!cmd_status[CAUSE_READ_ERROR] || !cmd_status[CAUSE_WRITE_ERROR]) begin
      fail($sformatf("cmd_status %b after a view with failed reads and writes", cmd_status));
      return;
    end
    others = cmd_status & 6'b110000;
    u_command.clear(6'b000010);
    check_causes(others | 6'b000100, 1, "READ_ERROR cleared alone");
    u_command.top_write(TOP_IRQ_ENABLE, 32'h0, 1);
    check_causes(others | 6'b000100, 0, "IRQ_ENABLE 0");
    u_command.top_write(TOP_IRQ_ENABLE, 32'h04, 1);
    check_causes(others | 6'b000100, 1, "IRQ_ENABLE WRITE_ERROR");
    u_command.clear(6'b000100);
    check_causes(others, 0, "WRITE_ERROR cleared");
    u_command.clear(6'b110000);
    u_command.top_write(TOP_IRQ_ENABLE, 32'h3f, 1);
    check_causes(6'b000000, 0, "all clear");
    u_monitor.resync();
  endtask

  // scripted error responses and their collision with a clear
  task automatic hold_response(input bit write_side, output bit ok);
    longint start;
    start = cycle;
    ok = 0;
    while (cycle - start < 20000 && !abort) begin
      if (write_side)
        u_memory.hold_write = 1;
      else
        u_memory.hold_read = 1;
      settle(3);
      for (int i = 0; i < 200; i++) begin
        if (write_side ? (u_memory.write_ready.size() > 0 && !m_axi_bvalid)
                       : (u_memory.read_ready.size() > 0 && !m_axi_rvalid)) begin
          ok = 1;
          return;
        end
        @(negedge clk_core);
      end
      u_memory.hold_read = 0;
      u_memory.hold_write = 0;
      settle(100);
    end
    fail($sformatf("no %s response to hold while the view runs", write_side ? "write" : "read"));
  endtask

  task automatic error_at(input bit write_side, input longint edge_number);
    u_memory.release_response = write_side ? 2'b11 : 2'b10;
    if (write_side)
      u_memory.write_release_edge = edge_number;
    else
      u_memory.read_release_edge = edge_number;
  endtask

  function automatic longint error_edge(input bit write_side);
    return write_side ? u_monitor.write_error_edge : u_monitor.read_error_edge;
  endfunction

  // one error response, scripted at a known edge, and the edge at which its cause bit rose
  task automatic raise_error(input bit write_side, output longint event_edge, output longint status_change);
    bit ok;
    bit was_set;
    int bit_number;
    bit_number = write_side ? CAUSE_WRITE_ERROR : CAUSE_READ_ERROR;
    event_edge = -1;
    status_change = -1;
    hold_response(write_side, ok);
    if (!ok)
      return;
    was_set = cmd_status[bit_number];
    event_edge = cycle + 2;
    error_at(write_side, event_edge);
    while (cycle <= event_edge)
      @(negedge clk_core);
    if (error_edge(write_side) != event_edge)
      fail($sformatf("scripted error response at edge %0d, seen at %0d", event_edge, error_edge(write_side)));
    for (int i = 0; i < 100 && !cmd_status[bit_number]; i++)
      @(negedge clk_core);
    if (!cmd_status[bit_number])
      fail("error response did not set its cause");
    else if (!was_set)
      status_change = cycle - 1;
  endtask

  task automatic collision_sequence(input bit write_side, input int offsets [$]);
    longint event_edge;
    longint status_change;
    longint event_latency;
    longint clear_latency;
    longint clear_edge;
    longint clear_wait;
    int bit_number;
    bit met;
    logic [5:0] cause;
    bit ok;
    bit_number = write_side ? CAUSE_WRITE_ERROR : CAUSE_READ_ERROR;
    cause = 6'b1 << bit_number;
    hold_case = 1;

    // event latency, from a response to its cause bit
    if (cmd_status[bit_number]) begin
      u_command.clear(cause);
      settle(16);
    end
    raise_error(write_side, event_edge, status_change);
    event_latency = status_change - event_edge;
    if (status_change < 0)
      fail("error latency not measured");

    // clear latency, from the word to the cleared bit, and the wait for cmd_tready
    u_command.clear(cause);
    clear_edge = u_command.taken_edge;
    clear_wait = u_command.taken_edge - u_command.offered_edge;
    for (int i = 0; i < 100 && cmd_status[bit_number]; i++)
      @(negedge clk_core);
    clear_latency = cycle - 1 - clear_edge;
    if (cmd_status[bit_number])
      fail("interrupt clear did not clear its cause");
    $display("%s error: cause set %0d cycles after the response, cleared %0d cycles after the clear word, which waited %0d cycles",
             write_side ? "write" : "read", event_latency, clear_latency, clear_wait);

    // event and clear meeting at the status register
    met = 0;
    foreach (offsets[k]) begin
      longint planned_clear;
      longint planned_event;
      longint difference;
      logic expected;
      raise_error(write_side, event_edge, status_change);
      settle(4);
      hold_response(write_side, ok);
      if (!ok)
        break;
      planned_clear = cycle + 12;
      planned_event = planned_clear + clear_latency - event_latency + offsets[k];
      if (planned_event <= cycle + 1) begin
        planned_clear += cycle + 2 - planned_event;
        planned_event = cycle + 2;
      end
      error_at(write_side, planned_event);
      while (cycle < planned_clear - clear_wait)
        @(negedge clk_core);
      u_command.offer(u_command.word(OP_IRQ_CLEAR, 4'h0, 8'h00, {26'd0, cause}), 1);
      u_command.wait_taken();
      settle(int'(planned_event - cycle) + 20);
      difference = (error_edge(write_side) + event_latency) - (u_command.taken_edge + clear_latency);
      expected = difference >= 0;
      if (difference == 0)
        met = 1;
      $display("clear taken at edge %0d, error response at edge %0d, event %0d cycles after the clear at the status register: cause %b",
               u_command.taken_edge, error_edge(write_side), difference, cmd_status[bit_number]);
      if (cmd_status[bit_number] != expected)
        fail($sformatf("event %0d cycles after the clear at the status register leaves the cause %b", difference, cmd_status[bit_number]));
    end
    if (!met)
      fail("the clear and the event never met in one cycle");
    u_memory.hold_read = 0;
    u_memory.hold_write = 0;
    u_monitor.resync();
    hold_case = 0;
  endtask

  task automatic error_sequence();
    int offsets [$];
    while (!u_checker.view_open && !abort)
      @(negedge clk_core);
    settle(300);
    offsets = '{-1, 0, 1};
    collision_sequence(0, offsets);
    collision_sequence(1, offsets);
    u_memory.read_error_permille = 60;
    u_memory.write_error_permille = 60;
  endtask

  // In view 3 only slice 2 reads, so the read hold delays it alone and it keeps write credits in hand.
  // One write beat in 17 cycles then gives every slice a credit each 68 cycles against a 64-cycle row,
  // so the headers of slice 2 move past the first data flits of slices 0 and 1 by four cycles a round.
  task automatic credit_sweep_sequence();
    int saved;
    while (views_started < 4 && !case_finished)
      @(negedge clk_core);
    if (case_finished) begin
      fail("the case ended before view 3");
      return;
    end
    saved = u_memory.data_stall_percent;
    u_memory.data_stall_percent = 0;
    u_memory.hold_read = 1;
    u_memory.hold_wdata = 1;
    settle(1000);
    u_memory.hold_read = 0;
    settle(350);
    for (int i = 0; i < 16 * 68; i++) begin
      u_memory.hold_wdata = i % 17 != 0;
      @(negedge clk_core);
    end
    u_memory.hold_wdata = 0;
    u_memory.data_stall_percent = saved;
    $display("view 3: read data held for 1000 cycles, write data for 1350, then one write beat in 17 cycles for 1088");
  endtask

  // core reset with a read outstanding and a write address waiting for its data
  task automatic core_reset_in_traffic();
    longint start;
    while (!u_checker.view_open && !case_finished)
      @(negedge clk_core);
    u_memory.hold_wdata = 1;
    while (u_memory.write_address.size() == 0 && !case_finished)
      @(negedge clk_core);
    if (case_finished) begin
      fail("the case ended before the core reset could be applied");
      return;
    end
    u_memory.hold_read = 1;
    start = cycle;
    while (u_memory.reads_outstanding == 0) begin
      if (cycle - start > 20000) begin
        fail("no read outstanding while a write address waits for its data");
        break;
      end
      @(negedge clk_core);
    end
    $display("core reset at cycle %0d with %0d reads outstanding and %0d write addresses waiting for data",
             cycle, u_memory.reads_outstanding, u_memory.write_address.size() - u_memory.write_data.size());
    core_rst_n = 0;
    set_abort(1);
    settle(20);
    u_memory.hold_wdata = 0;
    u_memory.hold_read = 0;
    forget_views();
    core_rst_n = 1;
    release_edge = cycle;
    u_command.offer({commands[0][63:0]}, commands[0][64]);
    first_offered = 1;
  endtask

  // core reset pulse shorter than a clk_range period, with samples in the range FIFO
  task automatic short_reset();
    int sectors;
    realtime start;
    short_done = 1;
    sectors = u_range.count;
    for (int i = 0; i < 5; i++) begin
      logic [7:0] sector;
      sector = (sectors > i) ? u_range.samples[i][31:24] : 8'(i * 51);
      u_range.send_one({sector, 8'h00, 16'h0080}, 0);
    end
    @(posedge clk_range);
    @(negedge clk_core);
    start = $realtime;
    core_rst_n = 0;
    settle(2);
    core_rst_n = 1;
    release_edge = cycle;
    if (range_edge_time > start)
      fail("the short core reset covers a clk_range edge");
    $display("core reset pulse of %0.1f ns at cycle %0d with 5 range samples queued", $realtime - start, cycle);
    set_abort(1);
  endtask

  // a range reset waits for a running view
  always @(negedge clk_range)
    if (test == "reset_range")
      u_range.reset_gate = u_checker.view_open;

  initial begin
    bit completed;

    // after the parts have set their defaults
    #0.01;
    failures = 0;
    abort = 0;
    hold_case = 0;
    case_finished = 0;
    first_offered = 0;
    short_done = 0;
    rely_on_reset = 0;
    writes_left_out = 0;
    for (int i = 0; i < 32; i++) begin
      top_written[i] = 0;
      for (int s = 0; s < 4; s++)
        slice_written[s][i] = 0;
    end
    views_started = 0;
    views_checked = 0;
    reads_at_start = 0;
    release_edge = 0;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    case_name = test;
    if (test == "axi_errors" || test == "reset_core" || test == "reset_short")
      case_name = "basic";
    if (test == "reset_range")
      case_name = "range";
    if (test == "malformed")
      case_name = "";
    void'($value$plusargs("case=%s", case_name));
    u_command.period = period;
    u_range.period = range_period;
    $display("test %s, case %s, clk_core %0.3f ns, clk_range %0.3f ns", test, case_name, period, range_period);

    // Only the workload and misses runs keep the 120-cycle read latency, because the throughput figure and
    // the slow-memory checks depend on it. At 120 cycles the other runs spend most of their time waiting for fills.
    if (test != "workload" && test != "misses")
      u_memory.read_latency = 24;
    void'($value$plusargs("read_latency=%d", u_memory.read_latency));
    if (test == "misses") begin
      u_memory.read_extra = 80;
      u_memory.slow_permille = 10;
      u_memory.slow_extra = 600;
      u_memory.write_extra = 40;
      u_memory.address_stall_percent = 30;
      u_memory.data_stall_percent = 30;
      u_memory.response_gap_percent = 20;
    end
    if (case_name != "")
      load_case(case_name);

    power_on();

    case (test)
      "malformed": begin
        malformed_sequence();
        if (case_name != "")
          run_whole_case();
      end
      "misses": begin
        reset_after_writes();
        fork
          run_whole_case();
          credit_sweep_sequence();
        join
        $display("%0d writes of reset values left out", writes_left_out);
      end
      "axi_errors": begin
        fork
          run_whole_case();
          error_sequence();
        join
      end
      "reset_core": begin
        fork
          run_case(completed);
          core_reset_in_traffic();
        join
        set_abort(0);
        run_whole_case();
      end
      "reset_short": begin
        run_case(completed);
        set_abort(0);
        forget_views();
        wait_up();
        run_whole_case();
        if (!short_done)
          fail("the case has no view start for the short reset");
      end
      "reset_range": begin
        if (u_range.count < 2)
          fail("the case has too few range samples for a range reset");
        u_range.reset_index = u_range.count / 2;
        run_whole_case();
        if (u_range.reset_done != 1)
          fail("the range reset was never applied");
      end
      default: begin
        run_whole_case();
        if (test == "workload")
          report_throughput();
      end
    endcase
    settle(16);
    finish_run();
  end

endmodule
