module svc_reset_control (
  input  logic top_clock,
  input  logic [3:0] mouth_clock,
  input  logic range_clock,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic range_rst_n,
  output logic phase_reset_n,
  output logic core_reset_n,
  output logic range_reset_core_n,
  output logic range_reset_n,
  output logic [3:0] mouth_reset_n,
  output logic [3:0] slice_reset_n
);

  localparam logic [3:0] HOLD_LAST = 4'd15;

  logic core_first_n;
  logic core_synchronized_n;
  logic range_core_first_n;
  logic range_core_synchronized_n;
  logic range_first_n;
  logic range_synchronized_n;
  logic range_clear_n;
  logic [3:0] hold_count;
  logic core_hold_n;

  // pin synchronizers
  // The second stage also takes the pin, so a pulse clears both stages at the first edge it
  // covers. Only the release passes through both.
  svc_sync #(.STAGES(1)) u_core_first_sync (
    .clk(top_clock),
    .d(core_rst_n),
    .q(core_first_n)
  );

  svc_sync #(.STAGES(1)) u_core_second_sync (
    .clk(top_clock),
    .d(core_rst_n && core_first_n),
    .q(core_synchronized_n)
  );

  svc_sync #(.STAGES(1)) u_range_core_first_sync (
    .clk(top_clock),
    .d(range_rst_n),
    .q(range_core_first_n)
  );

  svc_sync #(.STAGES(1)) u_range_core_second_sync (
    .clk(top_clock),
    .d(range_rst_n && range_core_first_n),
    .q(range_core_synchronized_n)
  );

  // core reset held for the range FIFO
  // A one-edge pulse leaves the core synchronizer low for two cycles, shorter than a clk_range
  // period. Both sides of the range FIFO get a copy held 16 cycles longer, so the range domain
  // sees it and each side's handshake state is known before the other side leaves reset.
  always_ff @(posedge top_clock) begin
    if (!core_synchronized_n) begin
      hold_count <= '0;
      core_hold_n <= 1'b0;
    end else if (!core_hold_n) begin
      hold_count <= hold_count + 4'd1;
      core_hold_n <= hold_count == HOLD_LAST;
    end
  end

  assign range_clear_n = range_rst_n && core_hold_n;

  svc_sync #(.STAGES(1)) u_range_first_sync (
    .clk(range_clock),
    .d(range_clear_n),
    .q(range_first_n)
  );

  svc_sync #(.STAGES(1)) u_range_second_sync (
    .clk(range_clock),
    .d(range_clear_n && range_first_n),
    .q(range_synchronized_n)
  );

  // the pins drive the resets directly in test mode, so that the tester controls them in shift
  assign phase_reset_n = scan_mode ? core_rst_n : core_synchronized_n;
  assign range_reset_core_n = scan_mode ? range_rst_n : range_core_synchronized_n && core_hold_n;
  assign range_reset_n = scan_mode ? range_rst_n : range_synchronized_n;

  // The top logic takes its reset from one more register, a root that synthesis can replicate
  // for the fanout. Only the phase counter needs the unregistered reset in shift.
  always_ff @(posedge top_clock) begin
    core_reset_n <= phase_reset_n;
  end

  // The port gate (svc_port_gate) keeps its own copy of the root.

  // three stages for each slice mouth
  // The feed stage is a copy of the root on the mouth's clock. It lies between the synchronizer in the west and
  // the mouth, so that the reset reaches slice 3's mouth, some 800 um away, in two cycles and still on the
  // root's edges (design review, DR-17). The mouth stage resets the channel stage and the slice stage the slice.
  // The slice stage holds the reset high-active: the kit's flops have only an inverted output, which then drives
  // the slice's core_rst_n with no gate after the flop, as the slice's budget for that input assumes.
  for (genvar k = 0; k < 4; k++) begin : gen_mouth
    logic feed_stage_n;
    logic mouth_stage_n;
    logic slice_stage;

    always_ff @(posedge mouth_clock[k]) begin
      feed_stage_n <= phase_reset_n;
      mouth_stage_n <= feed_stage_n;
      slice_stage <= !mouth_stage_n;
    end

    assign mouth_reset_n[k] = mouth_stage_n;
    assign slice_reset_n[k] = !slice_stage;
  end

endmodule
