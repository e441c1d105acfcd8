module svc_port_gate (
  input  logic clk_core,
  input  logic phase_reset_n,

  // the units' side
  input  logic parser_tready,
  input  logic parser_irq,
  input  logic [5:0] parser_status,
  input  logic fill_arvalid,
  input  logic fill_rready,
  input  logic write_awvalid,
  input  logic write_wvalid,
  input  logic write_bready,

  // the ports
  output logic cmd_tready,
  output logic cmd_irq,
  output logic [5:0] cmd_status,
  output logic m_axi_arvalid,
  output logic m_axi_rready,
  output logic m_axi_awvalid,
  output logic m_axi_wvalid,
  output logic m_axi_bready
);

  // A reset closes every core output at the first edge that it covers, with the synchronizer, two cycles before
  // the root clears the registers behind them, and opens them with the root. The gate keeps its own copy of the
  // root, a unit of its own so that synthesis does not merge it with the root: the root's fanout tree spans the
  // top's region, and an output gated from its far end missed setup (design review, DR-17). The copy takes the
  // same input as the root and so changes on the same edges.
  logic root_copy_n;
  logic open;

  always_ff @(posedge clk_core) begin
    root_copy_n <= phase_reset_n;
  end

  assign open = phase_reset_n && root_copy_n;

  assign cmd_tready = parser_tready && open;
  assign cmd_irq = parser_irq && open;
  assign cmd_status = open ? parser_status : '0;
  assign m_axi_arvalid = fill_arvalid && open;
  assign m_axi_rready = fill_rready && open;
  assign m_axi_awvalid = write_awvalid && open;
  assign m_axi_wvalid = write_wvalid && open;
  assign m_axi_bready = write_bready && open;

endmodule
