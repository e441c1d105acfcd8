module svc_secant_loop
  import svc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic ray_valid,
  input  logic [15:0] ray_x,
  input  logic [15:0] ray_y,
  input  logic [65:0] ray_direction,
  input  logic ray_last,

  input  logic [23:0] eye_x,
  input  logic [23:0] eye_y,
  input  logic [23:0] eye_z,
  input  logic [31:0] bowl_k,
  input  logic [23:0] far_t,
  input  logic [23:0] residual_bound,
  input  logic [23:0] step_bound,

  input  logic grid_write,
  input  logic [7:0] grid_address,
  input  logic [31:0] grid_data,

  output logic hit_valid,
  output logic signed [25:0] hit_x,
  output logic signed [25:0] hit_y,
  output logic signed [25:0] hit_z,
  output logic [15:0] hit_azimuth,
  output logic hit_accepted,
  output logic [15:0] hit_ray_x,
  output logic [15:0] hit_ray_y,
  output logic hit_ray_last
);

  localparam int DATAPATH_LENGTH = 25;

  // pass length: 0, L, 2L and 3L must fall in different slots of the interval
  function automatic logic slots_distinct(int length, int interval);
    int first;
    int second;
    int third;
    first = length % interval;
    second = (2 * length) % interval;
    third = (3 * length) % interval;
    return first != 0 && second != 0 && third != 0 && first != second && first != third && second != third;
  endfunction

  function automatic int pass_length(int interval);
    if (interval == 8) begin
      return 26;
    end
    if (interval == 12) begin
      return 27;
    end
    for (int length = DATAPATH_LENGTH; length <= 28; length++) begin
      if (slots_distinct(length, interval)) begin
        return length;
      end
    end
    return 0;
  endfunction

  // the final point takes a slot that no pass uses
  function automatic int final_delay(int length, int interval);
    for (int delay = 0; delay < interval; delay++) begin
      int slot;
      slot = (4 * length + delay) % interval;
      if (slot != 0 && slot != length % interval && slot != (2 * length) % interval
          && slot != (3 * length) % interval) begin
        return delay;
      end
    end
    return 0;
  endfunction

  // two products can share a multiplier one stage apart when no two passes enter in adjacent cycles
  function automatic logic slots_apart(int length, int interval);
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        if (((first - second) * length % interval + interval) % interval == 1) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  localparam int PASS_LENGTH = pass_length(PIXEL_INTERVAL);
  localparam int PAD = PASS_LENGTH - DATAPATH_LENGTH;
  localparam int FINAL_DELAY = final_delay(PASS_LENGTH, PIXEL_INTERVAL);
  localparam int STAGES = DATAPATH_LENGTH;
  localparam bit SHARED = slots_apart(PASS_LENGTH, PIXEL_INTERVAL);
  localparam int LATENCY = 19 + 4 * PASS_LENGTH + FINAL_DELAY;
  localparam int DEPTH = LATENCY / PIXEL_INTERVAL + 1;
  localparam int TAG_WIDTH = $clog2(DEPTH);

  typedef struct packed {
    logic final_pass;
    logic [1:0] pass;
    logic floor;
    logic bound;
    logic [TAG_WIDTH-1:0] tag;
    logic signed [21:0] dx;
    logic signed [21:0] dy;
    logic signed [21:0] dz;
    logic [25:0] estimate;
  } record_t;

  typedef struct packed {
    logic last;
    logic [15:0] ray_x;
    logic [15:0] ray_y;
    logic signed [21:0] dx;
    logic signed [21:0] dy;
    logic signed [21:0] dz;
  } pixel_t;

  typedef struct packed {
    logic zero;
    logic negative;
    logic signed [7:0] exponent;
    logic [9:0] index;
  } quotient_t;

  logic signed [23:0] eye_x_value;
  logic signed [23:0] eye_y_value;
  logic signed [23:0] eye_z_value;
  logic [23:0] inverse_k;
  logic [7:0] scale;
  logic [25:0] far_value;
  logic signed [27:0] residual_limit;
  logic signed [27:0] floor_limit;
  logic [26:0] step_limit;
  logic signed [24:0] eye_point [3];

  assign eye_x_value = eye_x;
  assign eye_y_value = eye_y;
  assign eye_z_value = eye_z;
  assign inverse_k = bowl_k[23:0];
  assign scale = bowl_k[31:24];
  assign far_value = {far_t, 2'b00};
  assign residual_limit = $signed({4'b0000, residual_bound});
  assign floor_limit = $signed({1'b0, residual_bound, 3'b000});
  assign step_limit = {1'b0, step_bound, 2'b00};

  // the eye plus the rounding term of the pass point, held in registers because the eye is static in a view
  always_ff @(posedge clk) begin
    eye_point[0] <= 25'(eye_x_value) + 25'sd2;
    eye_point[1] <= 25'(eye_y_value) + 25'sd2;
    eye_point[2] <= 25'(eye_z_value) + 25'sd2;
  end

  // pixel store, indexed by the tag that travels with every pass
  pixel_t pixels [DEPTH];
  logic [TAG_WIDTH-1:0] write_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_tag <= '0;
    end else if (ray_valid) begin
      write_tag <= (int'(write_tag) == DEPTH - 1) ? '0 : write_tag + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ray_valid) begin
      pixels[write_tag] <= {ray_last, ray_x, ray_y, ray_direction};
    end
  end

  // start estimate: floor hit from a seed reciprocal of -dz

  logic start_valid [7];
  record_t start_record [7];
  logic start_upward;
  logic [4:0] start_position;
  logic [7:0] start_index;
  logic [21:0] drop;
  logic [4:0] drop_position;
  logic [7:0] drop_index;
  logic [15:0] drop_reciprocal;
  logic [15:0] start_reciprocal;
  logic [4:0] start_position_table;
  logic start_upward_table;
  logic [4:0] start_position_product [2];
  logic start_upward_product [2];
  logic signed [40:0] start_product;
  logic [26:0] start_shifted;
  logic start_upward_shifted;
  logic signed [47:0] start_wide;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 7; i++) begin
        start_valid[i] <= 1'b0;
      end
    end else begin
      start_valid[0] <= ray_valid;
      for (int i = 1; i < 7; i++) begin
        start_valid[i] <= start_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    start_record[0] <= '0;
    start_record[0].floor <= 1'b1;
    start_record[0].tag <= write_tag;
    start_record[0].dz <= ray_direction[21:0];
    for (int i = 1; i < 7; i++) begin
      start_record[i] <= start_record[i-1];
    end
    start_record[6].estimate <= start_upward_shifted ? far_value
      : (start_shifted > {1'b0, far_value}) ? far_value : start_shifted[25:0];
  end

  assign drop = -start_record[0].dz;

  svc_normalize #(.WIDTH(22)) u_drop_normalize (
    .magnitude(drop),
    .position(drop_position),
    .fraction(drop_index)
  );

  always_ff @(posedge clk) begin
    start_upward <= !start_record[0].dz[21];
    start_position <= drop_position;
    start_index <= drop_index;
  end

  svc_reciprocal u_drop_reciprocal (
    .index(start_index),
    .value(drop_reciprocal)
  );

  always_ff @(posedge clk) begin
    start_reciprocal <= drop_reciprocal;
    start_position_table <= start_position;
    start_upward_table <= start_upward;
    start_position_product[0] <= start_position_table;
    start_upward_product[0] <= start_upward_table;
    start_position_product[1] <= start_position_product[0];
    start_upward_product[1] <= start_upward_product[0];
  end

  svc_multiply #(.A_WIDTH(24), .B_WIDTH(17)) u_start_product (
    .clk(clk),
    .a(eye_z_value),
    .b({1'b0, start_reciprocal}),
    .product(start_product)
  );

  // position - 3 sets the scale, a left shift of at most 3
  always_comb begin
    if (start_position_product[1] >= 5'd3) begin
      start_wide = 48'(start_product) >>> (start_position_product[1] - 5'd3);
    end else begin
      start_wide = 48'(start_product) <<< (5'd3 - start_position_product[1]);
    end
  end

  always_ff @(posedge clk) begin
    start_upward_shifted <= start_upward_product[1];
    if (start_wide < 0) begin
      start_shifted <= '0;
    end else if (start_wide > 48'sd134217727) begin
      start_shifted <= 27'h7ffffff;
    end else begin
      start_shifted <= start_wide[26:0];
    end
  end

  // pass stages

  logic stage_valid [STAGES];
  record_t stage [STAGES];
  logic entry_valid;
  record_t entry_record;
  logic loop_valid;
  record_t loop_record;
  logic final_valid;
  record_t final_record;
  logic update_valid;
  record_t update_record;

  // point
  logic signed [30:0] full_x;
  logic signed [30:0] full_y;
  logic signed [30:0] full_z;
  logic signed [23:0] point_x;
  logic signed [23:0] point_y;
  logic signed [23:0] point_z;

  svc_product_sum #(
    .A1_WIDTH(27), .B1_WIDTH(22), .C_WIDTH(44), .OUT_WIDTH(48), .DROP(17)
  ) u_point_x (
    .clk(clk), .a1({1'b0, stage[0].estimate}), .b1(stage[0].dx), .a2(2'sd0), .b2(2'sd0),
    .addend({eye_point[0], 19'd0}), .sum(full_x)
  );

  svc_product_sum #(
    .A1_WIDTH(27), .B1_WIDTH(22), .C_WIDTH(44), .OUT_WIDTH(48), .DROP(17)
  ) u_point_y (
    .clk(clk), .a1({1'b0, stage[0].estimate}), .b1(stage[0].dy), .a2(2'sd0), .b2(2'sd0),
    .addend({eye_point[1], 19'd0}), .sum(full_y)
  );

  svc_product_sum #(
    .A1_WIDTH(27), .B1_WIDTH(22), .C_WIDTH(44), .OUT_WIDTH(48), .DROP(17)
  ) u_point_z (
    .clk(clk), .a1({1'b0, stage[0].estimate}), .b1(stage[0].dz), .a2(2'sd0), .b2(2'sd0),
    .addend({eye_point[2], 19'd0}), .sum(full_z)
  );

  // the sums hold P + 2^-13 m in units of 2^-16 m, and the pass point is P rounded to 2^-12 m
  assign point_x = full_x[27:4];
  assign point_y = full_y[27:4];
  assign point_z = full_z[27:4];

  // the azimuth takes P rounded to 2^-14 m, bits 30:2 less 2, plus bit 1
  logic signed [28:0] fine_x;
  logic signed [28:0] fine_y;

  assign fine_x = full_x[30:2] + {28'hfffffff, full_x[1]};
  assign fine_y = full_y[30:2] + {28'hfffffff, full_y[1]};

  // floor residual, z rounded to 2^-15 m
  logic signed [29:0] height_fine;
  logic signed [25:0] floor_residual;
  logic signed [25:0] floor_residual_test;
  logic signed [25:0] floor_residual_late;

  always_ff @(posedge clk) begin
    height_fine <= full_z[30:1] - 30'sd4 + 30'(full_z[0]);
    if (height_fine > 30'sd33554431) begin
      floor_residual <= 26'sd33554431;
    end else if (height_fine < -30'sd33554432) begin
      floor_residual <= -26'sd33554432;
    end else begin
      floor_residual <= height_fine[25:0];
    end
  end

  svc_delay #(.WIDTH(26), .DEPTH(12)) u_floor_residual_delay (
    .clk(clk), .in(floor_residual), .out(floor_residual_test)
  );

  svc_delay #(.WIDTH(26), .DEPTH(2)) u_floor_residual_late_delay (
    .clk(clk), .in(floor_residual_test), .out(floor_residual_late)
  );

  // azimuth
  logic [22:0] major;
  logic [22:0] minor_leg;
  logic major_is_y;
  logic [17:0] angle;

  svc_azimuth u_azimuth (
    .clk(clk),
    .x(fine_x),
    .y(fine_y),
    .major(major),
    .minor_leg(minor_leg),
    .major_is_y(major_is_y),
    .angle(angle)
  );

  // squares and wall height at S2, radial slope and height rate at S3
  logic pass_at_point;
  logic signed [17:0] dot_x;
  logic signed [17:0] dot_y;
  logic signed [49:0] square_product;
  logic signed [49:0] dot_product;
  logic signed [48:0] height_product;
  logic signed [48:0] height_rate_product;
  logic signed [37:0] radius_square;
  logic signed [36:0] height;
  logic signed [32:0] dot_sum;
  logic signed [32:0] height_rate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_at_point <= 1'b0;
    end else begin
      pass_at_point <= stage_valid[1] && !stage[1].final_pass;
    end
  end

  always_ff @(posedge clk) begin
    dot_x <= point_x[23:6];
    dot_y <= point_y[23:6];
  end

  if (SHARED) begin : g_shared
    logic signed [23:0] square_x;
    logic signed [23:0] square_y;
    logic signed [23:0] square_dx;
    logic signed [23:0] square_dy;
    logic signed [23:0] height_operand;

    assign square_x = pass_at_point ? point_x : 24'(dot_x);
    assign square_y = pass_at_point ? point_y : 24'(dot_y);
    assign square_dx = pass_at_point ? point_x : 24'(stage[3].dx);
    assign square_dy = pass_at_point ? point_y : 24'(stage[3].dy);
    assign height_operand = pass_at_point ? point_z : 24'($signed(stage[3].dz));

    svc_product_sum #(
      .A1_WIDTH(24), .B1_WIDTH(24), .A2_WIDTH(24), .B2_WIDTH(24), .C_WIDTH(2), .OUT_WIDTH(50)
    ) u_square (
      .clk(clk), .a1(square_x), .b1(square_dx), .a2(square_y), .b2(square_dy), .addend(2'sd0),
      .sum(square_product)
    );

    svc_product_sum #(.A1_WIDTH(24), .B1_WIDTH(25), .OUT_WIDTH(49)) u_height (
      .clk(clk), .a1(height_operand), .b1({1'b0, inverse_k}), .a2(2'sd0), .b2(2'sd0), .addend(2'sd0),
      .sum(height_product)
    );

    assign dot_product = square_product;
    assign height_rate_product = height_product;
  end else begin : g_separate
    svc_product_sum #(
      .A1_WIDTH(24), .B1_WIDTH(24), .A2_WIDTH(24), .B2_WIDTH(24), .C_WIDTH(2), .OUT_WIDTH(50)
    ) u_square (
      .clk(clk), .a1(point_x), .b1(point_x), .a2(point_y), .b2(point_y), .addend(2'sd0), .sum(square_product)
    );

    svc_product_sum #(
      .A1_WIDTH(18), .B1_WIDTH(22), .A2_WIDTH(18), .B2_WIDTH(22), .C_WIDTH(2), .OUT_WIDTH(50)
    ) u_dot (
      .clk(clk), .a1(dot_x), .b1(stage[3].dx), .a2(dot_y), .b2(stage[3].dy),
      .addend(2'sd0), .sum(dot_product)
    );

    svc_product_sum #(.A1_WIDTH(24), .B1_WIDTH(25), .OUT_WIDTH(49)) u_height (
      .clk(clk), .a1(point_z), .b1({1'b0, inverse_k}), .a2(2'sd0), .b2(2'sd0), .addend(2'sd0),
      .sum(height_product)
    );

    svc_product_sum #(.A1_WIDTH(22), .B1_WIDTH(25), .OUT_WIDTH(49)) u_height_rate (
      .clk(clk), .a1(stage[3].dz), .b1({1'b0, inverse_k}), .a2(2'sd0), .b2(2'sd0), .addend(2'sd0),
      .sum(height_rate_product)
    );
  end

  // squares and height at S4, slope terms at S5; P.D takes the direction in its full 2^-18 and is cut to 2^-10
  // after the sum
  assign radius_square = square_product[49:12];
  assign height = height_product[48:12];
  assign dot_sum = dot_product[40:8];
  assign height_rate = height_rate_product[46:14];

  logic signed [36:0] height_late;
  logic signed [37:0] wall_base;
  logic signed [37:0] wall_base_late;
  logic [23:0] divisor;

  always_ff @(posedge clk) begin
    divisor <= {1'b0, major} + {6'd0, scale, 10'd0};
    wall_base <= 38'(height) - radius_square;
  end

  svc_delay #(.WIDTH(37), .DEPTH(12)) u_height_delay (
    .clk(clk), .in(height), .out(height_late)
  );

  svc_delay #(.WIDTH(38), .DEPTH(9)) u_wall_base_delay (
    .clk(clk), .in(wall_base), .out(wall_base_late)
  );

  // step scale from the point's radius and the crossing's, each within a few percent as the larger leg
  // plus a share of the smaller: rho = max(b, 7b/8 + a/2) and rho* = hypot(R, sqrt(max(w, E_z/k, 0)))
  logic [23:0] point_long;
  logic [23:0] point_radius;
  logic [23:0] point_radius_late;
  logic point_long_chosen;

  assign point_long = {1'b0, major} - {4'd0, major[22:3]} + {2'd0, minor_leg[22:1]};

  always_ff @(posedge clk) begin
    point_long_chosen <= point_long > {1'b0, major};
    point_radius <= (point_long > {1'b0, major}) ? point_long : {1'b0, major};
  end

  svc_delay #(.WIDTH(24), .DEPTH(11)) u_point_radius_delay (
    .clk(clk), .in(point_radius), .out(point_radius_late)
  );

  // w at the eye's height, fixed for a view
  logic signed [34:0] eye_height;

  svc_product_sum #(.A1_WIDTH(24), .B1_WIDTH(25), .OUT_WIDTH(49), .DROP(14)) u_eye_height (
    .clk(clk), .a1(eye_z_value), .b1({1'b0, inverse_k}), .a2(2'sd0), .b2(2'sd0), .addend(2'sd0),
    .sum(eye_height)
  );

  logic [35:0] height_reference;
  logic [5:0] root_position_raw;
  logic [3:0] root_index_raw;
  logic [5:0] root_position;
  logic [3:0] root_index;
  logic root_zero;
  logic [7:0] root_mantissa;
  logic [24:0] root_shifted;
  logic [19:0] root;
  logic [19:0] root_late;

  always_ff @(posedge clk) begin
    if (height < 0 && eye_height < 0) begin
      height_reference <= '0;
    end else if (37'(eye_height) > height) begin
      height_reference <= 36'(eye_height);
    end else begin
      height_reference <= 36'(height);
    end
  end

  svc_normalize #(.WIDTH(36), .FRACTION_WIDTH(4)) u_root_normalize (
    .magnitude(height_reference), .position(root_position_raw), .fraction(root_index_raw)
  );

  always_ff @(posedge clk) begin
    root_position <= root_position_raw;
    root_index <= root_index_raw;
    root_zero <= height_reference == '0;
  end

  // square roots of 1 + (i + 1/2)/16 and of twice that, in 2^-7
  always_comb begin
    case ({root_position[0], root_index})
      5'd0: root_mantissa = 8'd130;
      5'd1: root_mantissa = 8'd134;
      5'd2: root_mantissa = 8'd138;
      5'd3: root_mantissa = 8'd141;
      5'd4: root_mantissa = 8'd145;
      5'd5: root_mantissa = 8'd148;
      5'd6: root_mantissa = 8'd152;
      5'd7: root_mantissa = 8'd155;
      5'd8: root_mantissa = 8'd158;
      5'd9: root_mantissa = 8'd162;
      5'd10: root_mantissa = 8'd165;
      5'd11: root_mantissa = 8'd168;
      5'd12: root_mantissa = 8'd171;
      5'd13: root_mantissa = 8'd174;
      5'd14: root_mantissa = 8'd177;
      5'd15: root_mantissa = 8'd180;
      5'd16: root_mantissa = 8'd184;
      5'd17: root_mantissa = 8'd189;
      5'd18: root_mantissa = 8'd195;
      5'd19: root_mantissa = 8'd200;
      5'd20: root_mantissa = 8'd205;
      5'd21: root_mantissa = 8'd210;
      5'd22: root_mantissa = 8'd215;
      5'd23: root_mantissa = 8'd219;
      5'd24: root_mantissa = 8'd224;
      5'd25: root_mantissa = 8'd229;
      5'd26: root_mantissa = 8'd233;
      5'd27: root_mantissa = 8'd237;
      5'd28: root_mantissa = 8'd242;
      5'd29: root_mantissa = 8'd246;
      5'd30: root_mantissa = 8'd250;
      default: root_mantissa = 8'd254;
    endcase
  end

  // root in 2^-12 m, saturated at 256 m
  assign root_shifted = 25'(root_mantissa) << root_position[5:1];

  always_ff @(posedge clk) begin
    if (root_zero) begin
      root <= '0;
    end else if (root_shifted[24:21] != '0) begin
      root <= '1;
    end else begin
      root <= {root_shifted[20:7], 6'd0};
    end
  end

  svc_delay #(.WIDTH(20), .DEPTH(7)) u_root_delay (
    .clk(clk), .in(root), .out(root_late)
  );

  // residual divisor b + c
  logic [4:0] divisor_position_raw;
  logic [7:0] divisor_index_raw;
  logic [5:0] divisor_shift;
  logic [7:0] divisor_index;
  logic [15:0] divisor_reciprocal_value;
  logic [15:0] divisor_reciprocal;
  logic [15:0] divisor_reciprocal_late;
  logic [5:0] divisor_shift_table;
  logic [5:0] divisor_shift_late;

  svc_normalize #(.WIDTH(24)) u_divisor_normalize (
    .magnitude(divisor), .position(divisor_position_raw), .fraction(divisor_index_raw)
  );

  always_ff @(posedge clk) begin
    divisor_shift <= {1'b0, divisor_position_raw} + 6'd4;
    divisor_index <= divisor_index_raw;
  end

  svc_reciprocal u_divisor_reciprocal (
    .index(divisor_index), .value(divisor_reciprocal_value)
  );

  always_ff @(posedge clk) begin
    divisor_reciprocal <= divisor_reciprocal_value;
    divisor_shift_table <= divisor_shift;
  end

  svc_delay #(.WIDTH(16), .DEPTH(10)) u_divisor_reciprocal_delay (
    .clk(clk), .in(divisor_reciprocal), .out(divisor_reciprocal_late)
  );

  svc_delay #(.WIDTH(6), .DEPTH(12)) u_divisor_shift_late_delay (
    .clk(clk), .in(divisor_shift_table), .out(divisor_shift_late)
  );

  // floor quotient, newton with the slope dz in every pass
  logic [20:0] drop_magnitude;
  logic [4:0] drop_slope_position;
  logic [9:0] drop_slope_index;
  quotient_t floor_candidate;
  quotient_t floor_candidate_late;

  assign drop_magnitude = stage[3].dz[21] ? ~stage[3].dz[20:0] : stage[3].dz[20:0];

  svc_normalize #(.WIDTH(21), .FRACTION_WIDTH(10)) u_drop_slope_normalize (
    .magnitude(drop_magnitude), .position(drop_slope_position), .fraction(drop_slope_index)
  );

  always_ff @(posedge clk) begin
    floor_candidate.zero <= drop_magnitude == '0;
    floor_candidate.negative <= stage[3].dz[21];
    floor_candidate.exponent <= $signed({3'b000, drop_slope_position}) - 8'sd3;
    floor_candidate.index <= drop_slope_index;
  end

  // wall step: newton on hw / (rho + rho*), slope (w' - 2 p.d)(rho + rho*) - hw rho'
  // the scale from the point and the crossing rather than the residual's b + c keeps the step nearly
  // linear in the distance to the wall for every c
  logic signed [24:0] wall_slope;
  logic signed [24:0] wall_slope_late;
  logic x_negative;
  logic y_negative;
  logic signed [22:0] major_rate;
  logic signed [22:0] minor_rate;
  logic signed [22:0] radius_rate;
  logic signed [22:0] radius_rate_late;

  always_ff @(posedge clk) begin
    wall_slope <= 25'((35'(height_rate) - (35'(dot_sum) <<< 1)) >>> 10);
    x_negative <= point_x[23];
    y_negative <= point_y[23];
  end

  svc_delay #(.WIDTH(25), .DEPTH(10)) u_wall_slope_delay (
    .clk(clk), .in(wall_slope), .out(wall_slope_late)
  );

  // minus the rates of both legs and of the point radius, signs flipped, in the direction's full 2^-18
  always_ff @(posedge clk) begin
    if (major_is_y) begin
      major_rate <= y_negative ? 23'(stage[3].dy) : -23'(stage[3].dy);
      minor_rate <= x_negative ? 23'(stage[3].dx) : -23'(stage[3].dx);
    end else begin
      major_rate <= x_negative ? 23'(stage[3].dx) : -23'(stage[3].dx);
      minor_rate <= y_negative ? 23'(stage[3].dy) : -23'(stage[3].dy);
    end
  end

  always_ff @(posedge clk) begin
    if (point_long_chosen) begin
      radius_rate <= major_rate - (major_rate >>> 3) + (minor_rate >>> 1);
    end else begin
      radius_rate <= major_rate;
    end
  end

  svc_delay #(.WIDTH(23), .DEPTH(11)) u_radius_rate_delay (
    .clk(clk), .in(radius_rate), .out(radius_rate_late)
  );

  svc_delay #(.WIDTH($bits(quotient_t)), .DEPTH(14)) u_floor_candidate_delay (
    .clk(clk), .in(floor_candidate), .out(floor_candidate_late)
  );

  // grid copy macro, read port owned by the loop during a view
  logic [31:0] grid_read_data;
  logic [9:0] fraction;
  logic [9:0] fraction_grid;
  logic [10:0] fraction_rest;
  logic [15:0] radius_near;
  logic [15:0] radius_far;

  svc_ram_256x32 u_grid (
    .clk(clk),
    .enable(grid_write || (stage_valid[10] && !stage[10].final_pass)),
    .write(grid_write),
    .address(grid_write ? grid_address : angle[17:10]),
    .write_data(grid_data),
    .read_data(grid_read_data)
  );

  always_ff @(posedge clk) begin
    fraction <= angle[9:0];
    fraction_grid <= fraction;
    fraction_rest <= 11'd1024 - {1'b0, fraction};
    radius_near <= grid_read_data[15:0];
    radius_far <= grid_read_data[31:16];
  end

  // radius interpolation as R0 * (1024 - f) + R1 * f, equal to R0 * 1024 + (R1 - R0) * f
  // the macro output goes straight into registers, because its access time leaves no room for a subtraction
  logic [19:0] radius;

  svc_product_sum #(
    .A1_WIDTH(17), .B1_WIDTH(12), .A2_WIDTH(17), .B2_WIDTH(11), .C_WIDTH(7), .OUT_WIDTH(26), .DROP(6)
  ) u_radius (
    .clk(clk), .a1({1'b0, radius_near}), .b1({1'b0, fraction_rest}), .a2({1'b0, radius_far}),
    .b2({1'b0, fraction_grid}), .addend(7'sd32), .sum(radius)
  );

  // step divisor rho + rho*
  logic [19:0] crossing_high;
  logic signed [20:0] crossing_extra;
  logic [23:0] step_divisor;
  logic [23:0] step_divisor_late;

  always_ff @(posedge clk) begin
    if (radius >= root_late) begin
      crossing_high <= radius;
      crossing_extra <= $signed({2'b00, root_late[19:1]}) - $signed({4'b0000, radius[19:3]});
    end else begin
      crossing_high <= root_late;
      crossing_extra <= $signed({2'b00, radius[19:1]}) - $signed({4'b0000, root_late[19:3]});
    end
  end

  always_ff @(posedge clk) begin
    step_divisor <= point_radius_late + {4'd0, crossing_high} + ((crossing_extra > 0) ? 24'(crossing_extra) : 24'd0);
  end

  svc_delay #(.WIDTH(24), .DEPTH(2)) u_step_divisor_delay (
    .clk(clk), .in(step_divisor), .out(step_divisor_late)
  );

  // residual numerator w - rho^2 + R^2
  logic signed [39:0] numerator;

  svc_product_sum #(
    .A1_WIDTH(21), .B1_WIDTH(21), .C_WIDTH(50), .OUT_WIDTH(52), .DROP(12)
  ) u_numerator (
    .clk(clk), .a1({1'b0, radius}), .b1({1'b0, radius}), .a2(2'sd0), .b2(2'sd0),
    .addend({wall_base_late, 12'd0}), .sum(numerator)
  );

  logic on_floor;

  assign on_floor = numerator >= 40'(height_late);

  logic signed [47:0] newton_denominator;
  logic [38:0] numerator_magnitude;
  logic [5:0] numerator_position;
  logic [3:0] numerator_shift;
  logic [3:0] numerator_shift_late;
  logic signed [39:0] numerator_held;
  logic signed [25:0] numerator_scaled;

  // the rate term in 2^-8 of the slope term's scale, cut to it after the sum
  svc_product_sum #(
    .A1_WIDTH(32), .B1_WIDTH(23), .A2_WIDTH(25), .B2_WIDTH(19), .SHIFT2(10), .OUT_WIDTH(56), .DROP(8)
  ) u_newton (
    .clk(clk), .a1(numerator[39:8]), .b1(radius_rate_late), .a2(wall_slope_late), .b2({1'b0, step_divisor[23:6]}),
    .addend(2'sd0), .sum(newton_denominator)
  );

  assign numerator_magnitude = numerator[39] ? ~numerator[38:0] : numerator[38:0];

  svc_normalize #(.WIDTH(39)) u_numerator_normalize (
    .magnitude(numerator_magnitude), .position(numerator_position), .fraction()
  );

  // numerator scaled into 26 bits for the step product
  always_ff @(posedge clk) begin
    numerator_shift <= (numerator_position > 6'd24) ? 4'(numerator_position - 6'd24) : 4'd0;
    numerator_held <= numerator;
    numerator_scaled <= 26'(numerator_held >>> numerator_shift);
    numerator_shift_late <= numerator_shift;
  end

  // wall residual G = H (b + c)^-1
  logic signed [56:0] residual_raw;

  svc_multiply #(.A_WIDTH(40), .B_WIDTH(17)) u_residual (
    .clk(clk), .a(numerator), .b({1'b0, divisor_reciprocal_late}), .product(residual_raw)
  );

  logic signed [56:0] residual_shifted;
  logic signed [25:0] wall_residual;
  quotient_t newton_candidate;
  quotient_t quotient_select;
  logic signed [25:0] residual_select;
  logic signed [25:0] step_residual_select;
  logic signed [25:0] interval_select;
  logic [46:0] newton_magnitude;
  logic [5:0] newton_position;
  logic [9:0] newton_index;

  assign residual_shifted = residual_raw >>> divisor_shift_late;
  assign wall_residual = (residual_shifted > 57'sd33554431) ? 26'sd33554431
    : (residual_shifted < -57'sd33554432) ? -26'sd33554432 : residual_shifted[25:0];

  assign newton_magnitude = newton_denominator[47] ? ~newton_denominator[46:0] : newton_denominator[46:0];

  svc_normalize #(.WIDTH(47), .FRACTION_WIDTH(10)) u_newton_normalize (
    .magnitude(newton_magnitude), .position(newton_position), .fraction(newton_index)
  );

  always_comb begin
    newton_candidate.zero = newton_magnitude == '0;
    newton_candidate.negative = newton_denominator[47];
    newton_candidate.exponent = $signed({2'b00, newton_position}) - 8'sd2 - $signed({4'b0000, numerator_shift_late});
    newton_candidate.index = newton_index;
    if (stage[18].floor) begin
      quotient_select = floor_candidate_late;
      residual_select = floor_residual_late;
      step_residual_select = floor_residual_late;
      interval_select = 26'sd8192;
    end else begin
      quotient_select = newton_candidate;
      residual_select = wall_residual;
      step_residual_select = numerator_scaled;
      interval_select = $signed({1'b0, step_divisor_late, 1'b0});
    end
  end

  // step quotient
  quotient_t quotient;
  logic signed [25:0] step_residual;
  quotient_t quotient_table;
  quotient_t quotient_product [3];
  logic signed [25:0] interval;
  logic signed [25:0] residual_value;
  logic signed [27:0] bound_value;
  logic [15:0] quotient_reciprocal_value;
  logic [15:0] quotient_reciprocal;
  logic signed [17:0] quotient_reciprocal_product;
  logic signed [51:0] numerator_product;
  logic signed [69:0] step_product;
  logic signed [27:0] step;
  logic signed [83:0] step_wide;
  logic signed [7:0] step_shift;

  always_ff @(posedge clk) begin
    quotient <= quotient_select;
    interval <= interval_select;
    step_residual <= step_residual_select;
    residual_value <= residual_select;
    bound_value <= stage[18].floor ? floor_limit : residual_limit;
  end

  // 10 bits of the mantissa, since a step from a far start spans nearly all of FAR_T
  svc_step_reciprocal u_quotient_reciprocal (
    .index(quotient.index), .value(quotient_reciprocal_value)
  );

  // the table output goes straight into a register, because synthesis otherwise moves the index register behind the table
  always_ff @(posedge clk) begin
    quotient_reciprocal <= quotient_reciprocal_value;
    quotient_table <= quotient;
    quotient_reciprocal_product <= quotient_table.negative ? -$signed({2'b00, quotient_reciprocal})
      : $signed({2'b00, quotient_reciprocal});
    quotient_product[0] <= quotient_table;
    quotient_product[1] <= quotient_product[0];
    quotient_product[2] <= quotient_product[1];
    step_shift <= quotient_product[1].exponent + 8'sd14;
  end

  svc_product_sum #(.A1_WIDTH(26), .B1_WIDTH(26), .OUT_WIDTH(52)) u_numerator_product (
    .clk(clk), .a1(step_residual), .b1(interval), .a2(2'sd0), .b2(2'sd0), .addend(2'sd0),
    .sum(numerator_product)
  );

  svc_multiply #(.A_WIDTH(52), .B_WIDTH(18)) u_step_product (
    .clk(clk), .a(numerator_product), .b(quotient_reciprocal_product), .product(step_product)
  );

  // exponent + 14 is the right shift of the step, negative values shift left

  always_comb begin
    if (step_shift >= 0) begin
      step_wide = 84'(step_product) >>> step_shift;
    end else begin
      step_wide = 84'(step_product) <<< (-step_shift);
    end
  end

  always_ff @(posedge clk) begin
    if (quotient_product[2].zero) begin
      step <= '0;
    end else if (step_wide > 84'sd134217727) begin
      step <= 28'sd134217727;
    end else if (step_wide < -84'sd134217728) begin
      step <= -28'sd134217728;
    end else begin
      step <= step_wide[27:0];
    end
  end

  // update and clamp to [0, FAR_T]
  // t - step > FAR_T is tested as step < t - FAR_T, with t - FAR_T formed a stage early,
  // so neither test waits for the subtraction
  logic signed [28:0] candidate;
  logic signed [27:0] headroom;
  logic [25:0] estimate_next;
  logic signed [27:0] estimate_signed;
  logic signed [27:0] change_limit;
  logic clamp_low;
  logic clamp_high;
  logic change_within;

  always_ff @(posedge clk) begin
    headroom <= $signed({2'b00, stage[23].estimate}) - $signed({2'b00, far_value});
  end

  assign estimate_signed = $signed({2'b00, stage[24].estimate});
  assign change_limit = $signed({1'b0, step_limit});
  assign candidate = 29'(estimate_signed) - 29'(step);
  assign clamp_low = step > estimate_signed;
  assign clamp_high = step < headroom;
  assign estimate_next = clamp_low ? 26'd0 : clamp_high ? far_value : candidate[25:0];

  // the change that the last pass applies, |t4 - t3|, from the same three cases
  always_comb begin
    if (clamp_low) begin
      change_within = estimate_signed <= change_limit;
    end else if (clamp_high) begin
      change_within = headroom >= -change_limit;
    end else begin
      change_within = step <= change_limit && step >= -change_limit;
    end
  end

  always_comb begin
    update_valid = stage_valid[24] && !stage[24].final_pass;
    update_record = stage[24];
    update_record.estimate = estimate_next;
    update_record.pass = stage[24].pass + 2'd1;
    update_record.final_pass = stage[24].pass == 2'd3;
    if (stage[24].pass == 2'd3) begin
      update_record.bound = stage[24].bound && change_within;
    end
  end

  // pad to the pass length, then split passes from the final point
  logic chain_valid [PAD+1];
  record_t chain_record [PAD+1];

  always_comb begin
    chain_valid[0] = update_valid;
    chain_record[0] = update_record;
  end

  for (genvar i = 1; i <= PAD; i++) begin : g_pad
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chain_valid[i] <= 1'b0;
      end else begin
        chain_valid[i] <= chain_valid[i-1];
      end
    end

    always_ff @(posedge clk) begin
      chain_record[i] <= chain_record[i-1];
    end
  end

  logic final_chain_valid [FINAL_DELAY+1];
  record_t final_chain_record [FINAL_DELAY+1];

  always_comb begin
    final_chain_valid[0] = chain_valid[PAD] && chain_record[PAD].final_pass;
    final_chain_record[0] = chain_record[PAD];
  end

  for (genvar i = 1; i <= FINAL_DELAY; i++) begin : g_final
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        final_chain_valid[i] <= 1'b0;
      end else begin
        final_chain_valid[i] <= final_chain_valid[i-1];
      end
    end

    always_ff @(posedge clk) begin
      final_chain_record[i] <= final_chain_record[i-1];
    end
  end

  assign loop_valid = chain_valid[PAD] && !chain_record[PAD].final_pass;
  assign loop_record = chain_record[PAD];
  assign final_valid = final_chain_valid[FINAL_DELAY];
  assign final_record = final_chain_record[FINAL_DELAY];

  // entry into the first stage
  always_comb begin
    entry_valid = start_valid[6] || loop_valid || final_valid;
    if (start_valid[6]) begin
      entry_record = start_record[6];
    end else if (loop_valid) begin
      entry_record = loop_record;
    end else begin
      entry_record = final_record;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start_valid[6] && loop_valid) && !(start_valid[6] && final_valid) && !(loop_valid && final_valid))
        else $error("two passes enter the secant loop in one cycle");
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        stage_valid[i] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= entry_valid;
      for (int i = 1; i < STAGES; i++) begin
        stage_valid[i] <= stage_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage[0] <= entry_record;
    stage[0].dx <= pixels[entry_record.tag].dx;
    stage[0].dy <= pixels[entry_record.tag].dy;
    stage[0].dz <= pixels[entry_record.tag].dz;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
    if (!stage[16].final_pass) begin
      stage[17].floor <= on_floor && stage[16].estimate < far_value && stage[16].dz[21]
        && (stage[16].floor || floor_residual_test[25]);
    end
    if (stage[19].pass == 2'd3) begin
      stage[20].bound <= 28'(residual_value) <= bound_value && 28'(residual_value) >= -bound_value;
    end
  end

  // hit point from the final pass
  // the sum carries the 2^-13 m rounding term of the pass point, so P rounded to 2^-14 m is bits 30:2 less 2, plus bit 1
  function automatic logic signed [28:0] fine(logic signed [30:0] sum);
    return sum[30:2] + {28'hfffffff, sum[1]};
  endfunction

  function automatic logic signed [25:0] saturate(logic signed [28:0] value);
    if (value > 29'sd33554431) begin
      return 26'sd33554431;
    end
    if (value < -29'sd33554432) begin
      return -26'sd33554432;
    end
    return value[25:0];
  endfunction

  // the point waits 8 cycles for its azimuth, and two banks cover two final passes in that time
  logic signed [28:0] output_point [2][3];
  logic output_write;
  logic output_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_write <= 1'b0;
      output_read <= 1'b0;
    end else begin
      if (stage_valid[2] && stage[2].final_pass) begin
        output_write <= !output_write;
      end
      if (stage_valid[10] && stage[10].final_pass) begin
        output_read <= !output_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2] && stage[2].final_pass) begin
      output_point[output_write][0] <= fine(full_x);
      output_point[output_write][1] <= fine(full_y);
      output_point[output_write][2] <= fine(full_z);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= stage_valid[10] && stage[10].final_pass;
    end
  end

  always_ff @(posedge clk) begin
    hit_x <= saturate(output_point[output_read][0]);
    hit_y <= saturate(output_point[output_read][1]);
    hit_z <= saturate(output_point[output_read][2]);
    hit_azimuth <= angle[17:2];
    hit_accepted <= stage[10].bound;
    hit_ray_x <= pixels[stage[10].tag].ray_x;
    hit_ray_y <= pixels[stage[10].tag].ray_y;
    hit_ray_last <= pixels[stage[10].tag].last;
  end

endmodule
