module svc_range_filter (
  input  logic clk_core,
  input  logic rst_n,
  input  logic hold,
  input  logic [2:0] range_shift,

  input  logic sample_valid,
  input  logic [7:0] sample_sector,
  input  logic [15:0] sample_radius,
  output logic sample_pop,

  output logic grid_enable,
  output logic grid_write,
  output logic [7:0] grid_address,
  output logic [23:0] grid_write_data,
  input  logic [23:0] grid_read_data,
  output logic idle
);

  logic head_valid;
  logic [7:0] head_sector;
  logic [15:0] head_radius;
  logic start;
  logic conflict;

  logic fetch_valid;
  logic [7:0] fetch_sector;
  logic [15:0] fetch_radius;

  logic subtract_valid;
  logic [7:0] subtract_sector;
  logic [15:0] subtract_radius;
  logic [23:0] subtract_value;

  logic shift_valid;
  logic [7:0] shift_sector;
  logic [23:0] shift_value;
  logic signed [24:0] shift_difference;

  logic write_valid;
  logic [7:0] write_sector;
  logic [23:0] write_value;
  logic [23:0] write_step;
  logic [23:0] write_sum;

  // head register
  assign sample_pop = sample_valid && (!head_valid || start);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (sample_pop) begin
      head_valid <= 1'b1;
    end else if (start) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (sample_pop) begin
      head_sector <= sample_sector;
      head_radius <= sample_radius;
    end
  end

  // A sample starts when the port is free of a write and no earlier sample of the same
  // sector is still in flight, since its read would miss that sample's update.
  assign conflict = (fetch_valid && fetch_sector == head_sector) || (subtract_valid && subtract_sector == head_sector) || (shift_valid && shift_sector == head_sector);
  assign start = head_valid && !hold && !write_valid && !conflict;

  // read issued at start, word arrives in fetch
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      subtract_valid <= 1'b0;
      shift_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      fetch_valid <= start;
      subtract_valid <= fetch_valid;
      shift_valid <= subtract_valid;
      write_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    fetch_sector <= head_sector;
    fetch_radius <= head_radius;
    subtract_sector <= fetch_sector;
    subtract_radius <= fetch_radius;
    subtract_value <= grid_read_data;
    shift_sector <= subtract_sector;
    shift_value <= subtract_value;
    shift_difference <= $signed({1'b0, subtract_radius, 8'd0}) - $signed({1'b0, subtract_value});
    write_sector <= shift_sector;
    write_value <= shift_value;
    write_step <= 24'(shift_difference >>> range_shift);
  end

  // The arithmetic shift rounds the step toward negative infinity. The sum lies between the
  // old radius and the sample, so it is formed modulo 2^24.
  assign write_sum = write_value + write_step;

  assign grid_enable = start || write_valid;
  assign grid_write = write_valid;
  assign grid_address = write_valid ? write_sector : head_sector;
  assign grid_write_data = write_sum;
  assign idle = !fetch_valid && !subtract_valid && !shift_valid && !write_valid;

endmodule
