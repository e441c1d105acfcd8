module svc_clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic select,
  output logic clock
);

  logic select_n;

  // kit cells, so that the flow finds the mux by name and keeps it
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x1_ASAP7_75t_R u_cell (
    .A1(test_clock),
    .A2(select),
    .B1(functional_clock),
    .B2(select_n),
    .Y(clock)
  );

endmodule
