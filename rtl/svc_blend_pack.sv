module svc_blend_pack (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] slice_id,
  input  logic view_clear,
  input  logic [23:0] background,

  input  logic proj_valid,
  input  logic proj_second,
  input  logic [15:0] proj_ray_x,
  input  logic [15:0] proj_ray_y,

  input  logic sample_valid,
  input  logic sample_empty,
  input  logic sample_second,
  input  logic [7:0] sample_side,
  input  logic [7:0] sample_y,
  input  logic [7:0] sample_u,
  input  logic [7:0] sample_v,

  input  logic block_valid,
  input  logic [25:0] block_data,
  output logic block_taken,

  input  logic credit_valid,
  input  logic [1:0] credit_slice,
  input  logic credit_write,

  output logic row_release,

  output logic request_valid,
  output logic [1:0] request_kind,
  output logic [63:0] request_data,
  input  logic request_ready
);

  import svc_pkg::*;

  // row origins, pushed at sample a of the first pixel of each tile row
  logic [28:0] origin [8];
  logic [3:0] origin_write;
  logic [3:0] origin_read;
  logic origin_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      origin_write <= '0;
      origin_read <= '0;
    end else begin
      if (proj_valid && !proj_second && proj_ray_x[2:0] == 3'd0) begin
        origin_write <= origin_write + 4'd1;
      end
      if (origin_pop) begin
        origin_read <= origin_read + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (proj_valid && !proj_second && proj_ray_x[2:0] == 3'd0) begin
      origin[origin_write[2:0]] <= {proj_ray_y, proj_ray_x[15:3]};
    end
  end

  // sample a waits for sample b
  logic [7:0] first_y;
  logic [7:0] first_u;
  logic [7:0] first_v;
  logic first_present;
  logic [7:0] first_weight;

  always_ff @(posedge clk) begin
    if (sample_valid && !sample_second) begin
      first_y <= sample_y;
      first_u <= sample_u;
      first_v <= sample_v;
      first_present <= !sample_empty;
      first_weight <= sample_side;
    end
  end

  // blend select: a lone sample gets the whole weight, none gives the background
  logic both;
  logic accepted;
  logic present_a;
  logic present_b;
  logic [8:0] weight;
  logic [7:0] value_a [3];
  logic [7:0] value_b [3];

  assign accepted = sample_side[1];
  assign present_a = first_present && accepted;
  assign present_b = !sample_empty && accepted;
  assign both = present_a && present_b;

  always_comb begin
    if (both) begin
      weight = {1'b0, first_weight};
    end else if (present_b) begin
      weight = 9'd0;
    end else begin
      weight = 9'd256;
    end
    value_a[0] = present_a ? first_y : background[7:0];
    value_a[1] = present_a ? first_u : background[15:8];
    value_a[2] = present_a ? first_v : background[23:16];
    value_b[0] = present_b ? sample_y : value_a[0];
    value_b[1] = present_b ? sample_u : value_a[1];
    value_b[2] = present_b ? sample_v : value_a[2];
  end

  logic mix_valid;
  logic signed [8:0] mix_difference [3];
  logic signed [9:0] mix_weight;
  logic [7:0] mix_base [3];
  logic [2:0] mix_flags;

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      mix_difference[channel] <= $signed({1'b0, value_a[channel]}) - $signed({1'b0, value_b[channel]});
      mix_base[channel] <= value_b[channel];
    end
    mix_weight <= $signed({1'b0, weight});
    mix_flags <= {sample_side[0], !accepted, !present_a && !present_b};
  end

  // weighted difference, two cycles
  logic signed [18:0] product [3];
  logic [7:0] product_base [3][2];
  logic [2:0] product_flags [2];
  logic [1:0] product_valid;

  for (genvar channel = 0; channel < 3; channel++) begin : g_weight
    svc_multiply #(
      .A_WIDTH(9),
      .B_WIDTH(10)
    ) u_multiply (
      .clk(clk),
      .a(mix_difference[channel]),
      .b(mix_weight),
      .product(product[channel])
    );
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      product_base[channel][0] <= mix_base[channel];
      product_base[channel][1] <= product_base[channel][0];
    end
    product_flags[0] <= mix_flags;
    product_flags[1] <= product_flags[0];
  end

  // pixel, rounded half up
  logic pixel_valid;
  logic [7:0] pixel [3];
  logic pixel_last;
  logic pixel_no_camera;
  logic pixel_rejected;
  logic [18:0] rounded [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      rounded[channel] = 19'(product[channel]) + {3'd0, product_base[channel][1], 8'd128};
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      pixel[channel] <= rounded[channel][15:8];
    end
    pixel_last <= product_flags[1][2];
    pixel_rejected <= product_flags[1][1];
    pixel_no_camera <= product_flags[1][0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
      product_valid <= '0;
      pixel_valid <= 1'b0;
    end else begin
      mix_valid <= sample_valid && sample_second;
      product_valid <= {product_valid[0], mix_valid};
      pixel_valid <= product_valid[1];
    end
  end

  // row assembly: pairs {V, Y odd, U, Y even}, chroma averaged half up
  logic [2:0] column;
  logic [7:0] even_y;
  logic [7:0] even_u;
  logic [7:0] even_v;
  logic [31:0] building [4];
  logic building_full;
  logic building_last;
  logic [7:0] chroma_u;
  logic [7:0] chroma_v;

  assign chroma_u = 8'(({1'b0, even_u} + {1'b0, pixel[1]} + 9'd1) >> 1);
  assign chroma_v = 8'(({1'b0, even_v} + {1'b0, pixel[2]} + 9'd1) >> 1);

  always_ff @(posedge clk) begin
    if (pixel_valid && !column[0]) begin
      even_y <= pixel[0];
      even_u <= pixel[1];
      even_v <= pixel[2];
    end
    if (pixel_valid && column[0]) begin
      building[column[2:1]] <= {chroma_v, pixel[0], chroma_u, even_y};
    end
    if (pixel_valid && column == 3'd7) begin
      building_last <= pixel_last;
    end
  end

  // outgoing row and flit sequence
  logic [127:0] outgoing;
  logic outgoing_full;
  logic outgoing_last;
  logic [1:0] phase;
  logic status_pending;
  logic [3:0] write_credits;
  logic no_camera;
  logic rejected;
  logic load;
  logic send_data;
  logic send_block;
  logic send_header;
  logic send_status;
  logic transfer;

  assign load = !request_valid || request_ready;
  assign send_data = load && phase != 2'd0;
  assign send_block = load && phase == 2'd0 && block_valid;
  assign send_header = load && phase == 2'd0 && !block_valid && outgoing_full && write_credits != 4'd0;
  assign send_status = load && phase == 2'd0 && !block_valid && !outgoing_full && status_pending;
  assign transfer = building_full && (!outgoing_full || (send_data && phase == 2'd2));
  assign block_taken = send_block;
  assign origin_pop = send_header;
  assign row_release = send_data && phase == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= '0;
      building_full <= 1'b0;
      outgoing_full <= 1'b0;
      phase <= '0;
      status_pending <= 1'b0;
    end else begin
      if (pixel_valid) begin
        column <= column + 3'd1;
      end
      if (pixel_valid && column == 3'd7) begin
        building_full <= 1'b1;
      end else if (transfer) begin
        building_full <= 1'b0;
      end
      if (transfer) begin
        outgoing_full <= 1'b1;
      end else if (send_data && phase == 2'd2) begin
        outgoing_full <= 1'b0;
      end
      if (send_header) begin
        phase <= 2'd1;
      end else if (send_data) begin
        phase <= phase == 2'd2 ? 2'd0 : 2'd2;
      end
      if (send_data && phase == 2'd2 && outgoing_last) begin
        status_pending <= 1'b1;
      end else if (send_status) begin
        status_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      outgoing <= {building[3], building[2], building[1], building[0]};
      outgoing_last <= building_last;
    end
  end

  // credits and sticky flags
  always_ff @(posedge clk) begin
    if (!rst_n || view_clear) begin
      write_credits <= 4'(WRITE_CREDITS);
      no_camera <= 1'b0;
      rejected <= 1'b0;
    end else begin
      write_credits <= write_credits - 4'(send_header) + 4'(credit_valid && credit_slice == slice_id && credit_write);
      if (pixel_valid) begin
        no_camera <= no_camera || pixel_no_camera;
        rejected <= rejected || pixel_rejected;
      end
    end
  end

  // request port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (load) begin
      request_valid <= send_data || send_block || send_header || send_status;
    end
  end

  always_ff @(posedge clk) begin
    if (send_data) begin
      request_kind <= REQUEST_WRITE_DATA;
      request_data <= phase == 2'd1 ? outgoing[63:0] : outgoing[127:64];
    end else if (send_block) begin
      request_kind <= REQUEST_BLOCK;
      request_data <= {38'd0, block_data};
    end else if (send_header) begin
      request_kind <= REQUEST_WRITE_HEADER;
      request_data <= {32'd0, origin[origin_read[2:0]][28:13], origin[origin_read[2:0]][12:0], 3'd0};
    end else if (send_status) begin
      request_kind <= REQUEST_STATUS;
      request_data <= {62'd0, rejected, no_camera};
    end
  end

  // a tile row always starts at a multiple of eight
  always_ff @(posedge clk) begin
    if (rst_n && send_header) begin
      assert (origin_read != origin_write);
    end
  end

endmodule
