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

  logic core_synchronized_n;
  logic range_core_synchronized_n;
  logic range_synchronized_n;

  // pin synchronizers
  svc_sync u_core_sync (
    .clk(top_clock),
    .d(core_rst_n),
    .q(core_synchronized_n)
  );

  svc_sync u_range_core_sync (
    .clk(top_clock),
    .d(range_rst_n),
    .q(range_core_synchronized_n)
  );

  svc_sync u_range_sync (
    .clk(range_clock),
    .d(range_rst_n),
    .q(range_synchronized_n)
  );

  // the pins drive the resets directly in test mode, so that the tester controls them in shift
  assign phase_reset_n = scan_mode ? core_rst_n : core_synchronized_n;
  assign range_reset_core_n = scan_mode ? range_rst_n : range_core_synchronized_n;
  assign range_reset_n = scan_mode ? range_rst_n : range_synchronized_n;

  // The top logic takes its reset from one more register, a root that synthesis can replicate
  // for the fanout. Only the phase counter needs the unregistered reset in shift.
  always_ff @(posedge top_clock) begin
    core_reset_n <= phase_reset_n;
  end

  // two stages at each slice mouth
  for (genvar k = 0; k < 4; k++) begin : gen_mouth
    logic mouth_stage_n;
    logic slice_stage_n;

    always_ff @(posedge mouth_clock[k]) begin
      mouth_stage_n <= core_reset_n;
      slice_stage_n <= mouth_stage_n;
    end

    assign mouth_reset_n[k] = mouth_stage_n;
    assign slice_reset_n[k] = slice_stage_n;
  end

endmodule
