module svc_channel_stage (
  input  logic clk_core,
  input  logic rst_n,
  input  logic [1:0] slice_id,

  input  logic fill_in_valid,
  input  logic [1:0] fill_in_slice,
  input  logic [5:0] fill_in_line,
  input  logic [2:0] fill_in_row,
  input  logic fill_in_half,
  input  logic [63:0] fill_in_data,
  output logic fill_out_valid,
  output logic [1:0] fill_out_slice,
  output logic [5:0] fill_out_line,
  output logic [2:0] fill_out_row,
  output logic fill_out_half,
  output logic [63:0] fill_out_data,

  input  logic control_in_valid,
  input  logic [3:0] control_in_mask,
  input  logic [1:0] control_in_kind,
  input  logic [7:0] control_in_address,
  input  logic [31:0] control_in_data,
  output logic control_out_valid,
  output logic [3:0] control_out_mask,
  output logic [1:0] control_out_kind,
  output logic [7:0] control_out_address,
  output logic [31:0] control_out_data,

  input  logic credit_in_valid,
  input  logic [1:0] credit_in_slice,
  input  logic credit_in_write,
  input  logic credit_in_block,
  output logic credit_out_valid,
  output logic [1:0] credit_out_slice,
  output logic credit_out_write,
  output logic credit_out_block,

  input  logic request_in_valid,
  input  logic [1:0] request_in_slice,
  input  logic [1:0] request_in_kind,
  input  logic [63:0] request_in_data,
  input  logic slice_request_valid,
  input  logic [1:0] slice_request_kind,
  input  logic [63:0] slice_request_data,
  output logic slice_request_ready,
  output logic request_out_valid,
  output logic [1:0] request_out_slice,
  output logic [1:0] request_out_kind,
  output logic [63:0] request_out_data
);

  // eastward buses
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fill_out_valid <= 1'b0;
      control_out_valid <= 1'b0;
      credit_out_valid <= 1'b0;
    end else begin
      fill_out_valid <= fill_in_valid;
      control_out_valid <= control_in_valid;
      credit_out_valid <= credit_in_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    fill_out_slice <= fill_in_slice;
    fill_out_line <= fill_in_line;
    fill_out_row <= fill_in_row;
    fill_out_half <= fill_in_half;
    fill_out_data <= fill_in_data;
    control_out_mask <= control_in_mask;
    control_out_kind <= control_in_kind;
    control_out_address <= control_in_address;
    control_out_data <= control_in_data;
    credit_out_slice <= credit_in_slice;
    credit_out_write <= credit_in_write;
    credit_out_block <= credit_in_block;
  end

  // westward request slot
  // The upstream flit is registered at this stage before it meets the slice's flit, so that the slice's ready
  // comes from a register at its own mouth and not from the stage to the east, one slice width away (design
  // review, DR-16). The registered upstream flit always owns the slot, because the bus has no back-pressure.
  // These registers have no enable, so that no clock gate of synthesis waits on the long wire from the east.
  logic upstream_valid;
  logic [1:0] upstream_slice;
  logic [1:0] upstream_kind;
  logic [63:0] upstream_data;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      upstream_valid <= 1'b0;
    end else begin
      upstream_valid <= request_in_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    upstream_slice <= request_in_slice;
    upstream_kind <= request_in_kind;
    upstream_data <= request_in_data;
  end

  assign slice_request_ready = rst_n && !upstream_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request_out_valid <= 1'b0;
    end else begin
      request_out_valid <= upstream_valid || slice_request_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (upstream_valid) begin
      request_out_slice <= upstream_slice;
      request_out_kind <= upstream_kind;
      request_out_data <= upstream_data;
    end else begin
      request_out_slice <= slice_id;
      request_out_kind <= slice_request_kind;
      request_out_data <= slice_request_data;
    end
  end

endmodule
