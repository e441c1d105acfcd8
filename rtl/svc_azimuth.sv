module svc_azimuth (
  input  logic clk,
  input  logic signed [28:0] x,
  input  logic signed [28:0] y,
  output logic [22:0] major,
  output logic [22:0] minor_leg,
  output logic major_is_y,
  output logic [17:0] angle
);

  logic [28:0] x_negated;
  logic [28:0] y_negated;
  logic [28:0] x_absolute;
  logic [28:0] y_absolute;
  logic [24:0] x_magnitude;
  logic [24:0] y_magnitude;
  logic [24:0] major_fine;
  logic [24:0] minor;
  logic [1:0] quadrant;
  logic negate;

  logic [4:0] major_position;
  logic [15:0] major_fraction;
  logic [16:0] minor_mantissa;
  logic [16:0] mantissa_major;
  logic [16:0] mantissa_minor;
  logic [1:0] quadrant_normalized;
  logic negate_normalized;

  logic [15:0] reciprocal_value;
  logic [15:0] reciprocal;
  logic [16:0] reciprocal_minor;
  logic [16:0] reciprocal_major;
  logic [1:0] quadrant_table;
  logic negate_table;
  logic [1:0] quadrant_product [2];
  logic negate_product [2];

  logic signed [20:0] ratio_product;
  logic signed [17:0] check_product;
  logic [18:0] ratio;
  logic signed [19:0] table_base;
  logic signed [11:0] table_slope;
  logic signed [16:0] table_correction;

  logic signed [19:0] base;
  logic signed [11:0] slope;
  logic signed [16:0] correction;
  logic [10:0] ratio_low;
  logic signed [17:0] error;
  logic signed [17:0] angle_sum;

  // octant fold, magnitudes saturated at 2^11 m
  assign x_negated = -x;
  assign y_negated = -y;
  assign x_absolute = x[28] ? x_negated : x;
  assign y_absolute = y[28] ? y_negated : y;
  assign x_magnitude = (x_absolute[28:25] != '0) ? '1 : x_absolute[24:0];
  assign y_magnitude = (y_absolute[28:25] != '0) ? '1 : y_absolute[24:0];

  always_ff @(posedge clk) begin
    major_fine <= (y_magnitude > x_magnitude) ? y_magnitude : x_magnitude;
    major_is_y <= y_magnitude > x_magnitude;
    minor <= (y_magnitude > x_magnitude) ? x_magnitude : y_magnitude;
    case ({x[28], y[28], y_magnitude > x_magnitude})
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

  assign major = major_fine[24:2];
  assign minor_leg = minor[24:2];

  // normalize both legs by the major leg
  svc_normalize #(.WIDTH(25), .FRACTION_WIDTH(16)) u_normalize (
    .magnitude(major_fine),
    .position(major_position),
    .fraction(major_fraction)
  );

  assign minor_mantissa = 17'((minor << (5'd24 - major_position)) >> 8);

  always_ff @(posedge clk) begin
    mantissa_major <= {major_fine != '0, major_fraction};
    mantissa_minor <= minor_mantissa;
    quadrant_normalized <= quadrant;
    negate_normalized <= negate;
  end

  // reciprocal seed of the major leg
  svc_reciprocal u_reciprocal (
    .index(mantissa_major[15:8]),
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

  // ratio in 2^-18, rounded, and the seed error
  svc_product_sum #(.A1_WIDTH(18), .B1_WIDTH(17), .C_WIDTH(15), .OUT_WIDTH(35), .DROP(14)) u_ratio (
    .clk(clk), .a1({1'b0, reciprocal_minor}), .b1({1'b0, reciprocal}), .a2(2'sd0), .b2(2'sd0),
    .addend(15'sd8192), .sum(ratio_product)
  );

  // only the low bits of the check product matter: it is 2^32 plus a small error
  svc_product_sum #(.A1_WIDTH(18), .B1_WIDTH(17), .OUT_WIDTH(27), .DROP(9)) u_check (
    .clk(clk), .a1({1'b0, reciprocal_major}), .b1({1'b0, reciprocal}), .a2(2'sd0), .b2(2'sd0),
    .addend(2'sd0), .sum(check_product)
  );

  // arctangent table, the seed error keeps the ratio below 1 + 2^-9
  assign ratio = ratio_product[18:0];

  svc_arctangent u_arctangent (
    .negate(negate_product[1]),
    .index(ratio[18:11]),
    .base(table_base),
    .slope(table_slope),
    .correction(table_correction)
  );

  always_ff @(posedge clk) begin
    base <= table_base + $signed({quadrant_product[1], 18'd2});
    slope <= table_slope;
    correction <= table_correction;
    ratio_low <= ratio[10:0];
    error <= check_product;
  end

  // interpolation and seed correction in one tree, in 2^-43 turn, the base carrying half an output unit
  svc_product_sum #(
    .A1_WIDTH(12),
    .B1_WIDTH(12),
    .A2_WIDTH(17),
    .B2_WIDTH(18),
    .C_WIDTH(43),
    .SHIFT1(12),
    .SHIFT2(2),
    .OUT_WIDTH(43),
    .DROP(25)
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
