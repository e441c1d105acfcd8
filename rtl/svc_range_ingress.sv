module svc_range_ingress (
  input  logic range_clock,
  input  logic range_reset_n,
  input  logic range_tvalid,
  output logic range_tready,
  input  logic [31:0] range_tdata,

  input  logic clk_core,
  input  logic core_reset_n,
  input  logic range_reset_core_n,
  input  logic init_done,
  input  logic sample_pop,
  output logic sample_valid,
  output logic [7:0] sample_sector,
  output logic [15:0] sample_radius
);

  logic init_done_seen;
  logic write_ready;

  svc_sync u_init_done_sync (
    .clk(range_clock),
    .d(init_done),
    .q(init_done_seen)
  );

  // samples wait at the port until the grids hold the far radius
  assign range_tready = write_ready && init_done_seen;

  svc_async_fifo #(.WIDTH(24)) u_fifo (
    .write_clock(range_clock),
    .write_reset(!range_reset_n),
    .write_valid(range_tvalid && init_done_seen),
    .write_data({range_tdata[31:24], range_tdata[15:0]}),
    .write_ready(write_ready),
    .read_clock(clk_core),
    .read_reset(!core_reset_n || !range_reset_core_n),
    .read_pop(sample_pop),
    .read_valid(sample_valid),
    .read_data({sample_sector, sample_radius})
  );

endmodule
