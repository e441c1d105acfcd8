module svc_test_control (
  input  logic clk_core,
  input  logic clk_range,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  output logic [3:0] slice_clock,
  output logic top_west_clock,
  output logic [3:0] top_mouth_clock,
  output logic range_clock
);

  logic shift;
  logic [2:0] phase;
  logic [3:0] slice_enable;
  logic top_enable;

  assign shift = scan_mode && scan_en;

  // shift phase, slice k at state k and the top at state 4
  always_ff @(posedge clk_core) begin
    if (!rst_n || !shift || phase == 3'd4) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : gen_slice_enable
    assign slice_enable[k] = !shift || phase == 3'(k);
  end

  assign top_enable = !shift || phase == 3'd4;

  // slice group gates
  svc_clock_gate u_gate_slice0 (
    .clock(clk_core),
    .enable(slice_enable[0]),
    .test_enable(1'b0),
    .gated_clock(slice_clock[0])
  );

  svc_clock_gate u_gate_slice1 (
    .clock(clk_core),
    .enable(slice_enable[1]),
    .test_enable(1'b0),
    .gated_clock(slice_clock[1])
  );

  svc_clock_gate u_gate_slice2 (
    .clock(clk_core),
    .enable(slice_enable[2]),
    .test_enable(1'b0),
    .gated_clock(slice_clock[2])
  );

  svc_clock_gate u_gate_slice3 (
    .clock(clk_core),
    .enable(slice_enable[3]),
    .test_enable(1'b0),
    .gated_clock(slice_clock[3])
  );

  // top group gates, one for the west region and one per slice mouth
  svc_clock_gate u_gate_top_west (
    .clock(clk_core),
    .enable(top_enable),
    .test_enable(1'b0),
    .gated_clock(top_west_clock)
  );

  svc_clock_gate u_gate_top_mouth0 (
    .clock(clk_core),
    .enable(top_enable),
    .test_enable(1'b0),
    .gated_clock(top_mouth_clock[0])
  );

  svc_clock_gate u_gate_top_mouth1 (
    .clock(clk_core),
    .enable(top_enable),
    .test_enable(1'b0),
    .gated_clock(top_mouth_clock[1])
  );

  svc_clock_gate u_gate_top_mouth2 (
    .clock(clk_core),
    .enable(top_enable),
    .test_enable(1'b0),
    .gated_clock(top_mouth_clock[2])
  );

  svc_clock_gate u_gate_top_mouth3 (
    .clock(clk_core),
    .enable(top_enable),
    .test_enable(1'b0),
    .gated_clock(top_mouth_clock[3])
  );

  // The range domain takes the top group clock only while scan_en is high, so in capture its
  // flops run on clk_range and not on the 1 GHz top clock.
  svc_clock_mux u_range_clock_mux (
    .functional_clock(clk_range),
    .test_clock(top_west_clock),
    .select(shift),
    .clock(range_clock)
  );

endmodule
