module svc_azimuth (
  input  logic clk,
  input  logic signed [23:0] x,
  input  logic signed [23:0] y,
  output logic [22:0] major,
  output logic major_is_y,
  output logic [17:0] angle
);

  logic [22:0] x_magnitude;
  logic [22:0] y_magnitude;
  logic [22:0] minor;
  logic [1:0] quadrant;
  logic negate;

  logic [4:0] major_position;
  logic [14:0] major_fraction;
  logic [15:0] minor_mantissa;
  logic [15:0] mantissa_major;
  logic [15:0] mantissa_minor;
  logic [1:0] quadrant_normalized;
  logic negate_normalized;

  logic [15:0] reciprocal_value;
  logic [15:0] reciprocal;
  logic [15:0] reciprocal_minor;
  logic [15:0] reciprocal_major;
  logic [1:0] quadrant_table;
  logic negate_table;
  logic [1:0] quadrant_product [2];
  logic negate_product [2];

  logic signed [18:0] ratio_product;
  logic signed [17:0] check_product;
  logic [18:0] ratio_wide;
  logic [16:0] ratio;
  logic signed [17:0] table_base;
  logic signed [10:0] table_slope;
  logic signed [16:0] table_correction;

  logic signed [17:0] base;
  logic signed [10:0] slope;
  logic signed [16:0] correction;
  logic [8:0] ratio_low;
  logic signed [17:0] error;
  logic signed [17:0] angle_sum;

  // octant fold
  assign x_magnitude = x[23] ? ~x[22:0] : x[22:0];
  assign y_magnitude = y[23] ? ~y[22:0] : y[22:0];

  always_ff @(posedge clk) begin
    major <= (y_magnitude > x_magnitude) ? y_magnitude : x_magnitude;
    major_is_y <= y_magnitude > x_magnitude;
    minor <= (y_magnitude > x_magnitude) ? x_magnitude : y_magnitude;
    case ({x[23], y[23], y_magnitude > x_magnitude})
      3'b000: begin quadrant <= 2'd0; negate <= 1'b0; end
      3'b001: begin quadrant <= 2'd1; negate <= 1'b1; end
      3'b100: begin quadrant <= 2'd2; negate <= 1'b1; end
      3'b101: begin quadrant <= 2'd1; negate <= 1'b0; end
      3'b110: begin quadrant <= 2'd2; negate <= 1'b0; end
      3'b111: begin quadrant <= 2'd3; negate <= 1'b1; end
      3'b010: begin quadrant <= 2'd0; negate <= 1'b1; end
      default: begin quadrant <= 2'd3; negate <= 1'b0; end
    endcase
  end

  // normalize both legs by the major leg
  svc_normalize #(.WIDTH(23), .FRACTION_WIDTH(15)) u_normalize (
    .magnitude(major),
    .position(major_position),
    .fraction(major_fraction)
  );

  assign minor_mantissa = 16'((minor << (5'd22 - major_position)) >> 7);

  always_ff @(posedge clk) begin
    mantissa_major <= {major != '0, major_fraction};
    mantissa_minor <= minor_mantissa;
    quadrant_normalized <= quadrant;
    negate_normalized <= negate;
  end

  // reciprocal seed of the major leg
  svc_reciprocal u_reciprocal (
    .index(mantissa_major[14:7]),
    .value(reciprocal_value)
  );

  always_ff @(posedge clk) begin
    reciprocal <= reciprocal_value;
    reciprocal_minor <= mantissa_minor;
    reciprocal_major <= mantissa_major;
    quadrant_table <= quadrant_normalized;
    negate_table <= negate_normalized;
    quadrant_product[0] <= quadrant_table;
    negate_product[0] <= negate_table;
    quadrant_product[1] <= quadrant_product[0];
    negate_product[1] <= negate_product[0];
  end

  // ratio and the seed error
  svc_product_sum #(.A1_WIDTH(17), .B1_WIDTH(17), .OUT_WIDTH(34), .DROP(15)) u_ratio (
    .clk(clk), .a1({1'b0, reciprocal_minor}), .b1({1'b0, reciprocal}), .a2(2'sd0), .b2(2'sd0),
    .addend(2'sd0), .sum(ratio_product)
  );

  // only the low bits of the check product matter: it is 2^31 plus a small error
  svc_product_sum #(.A1_WIDTH(17), .B1_WIDTH(17), .OUT_WIDTH(26), .DROP(8)) u_check (
    .clk(clk), .a1({1'b0, reciprocal_major}), .b1({1'b0, reciprocal}), .a2(2'sd0), .b2(2'sd0),
    .addend(2'sd0), .sum(check_product)
  );

  // arctangent table
  assign ratio_wide = ratio_product;
  assign ratio = (ratio_wide > 19'd65536) ? 17'd65536 : ratio_wide[16:0];

  svc_arctangent u_arctangent (
    .negate(negate_product[1]),
    .index(ratio[16:9]),
    .base(table_base),
    .slope(table_slope),
    .correction(table_correction)
  );

  always_ff @(posedge clk) begin
    base <= table_base + $signed({quadrant_product[1], 16'd0});
    slope <= table_slope;
    correction <= table_correction;
    ratio_low <= ratio[8:0];
    error <= check_product;
  end

  // interpolation and seed correction in one tree
  svc_product_sum #(
    .A1_WIDTH(11),
    .B1_WIDTH(10),
    .A2_WIDTH(17),
    .B2_WIDTH(18),
    .C_WIDTH(41),
    .SHIFT1(14),
    .SHIFT2(0),
    .OUT_WIDTH(41),
    .DROP(23)
  ) u_interpolate (
    .clk(clk),
    .a1(slope),
    .b1({1'b0, ratio_low}),
    .a2(correction),
    .b2(error),
    .addend({base, 23'd0}),
    .sum(angle_sum)
  );

  assign angle = angle_sum;

endmodule
