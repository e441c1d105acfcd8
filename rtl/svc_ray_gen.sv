module svc_ray_gen
  import svc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic view_go,
  input  logic advance,

  input  logic [31:0] dir0_x,
  input  logic [31:0] dir0_y,
  input  logic [31:0] dir0_z,
  input  logic [31:0] diru_x,
  input  logic [31:0] diru_y,
  input  logic [31:0] diru_z,
  input  logic [31:0] dirv_x,
  input  logic [31:0] dirv_y,
  input  logic [31:0] dirv_z,
  input  logic [31:0] rect_origin,
  input  logic [9:0] rect_tiles_x,
  input  logic [9:0] rect_tiles_y,

  output logic ray_valid,
  output logic [15:0] ray_x,
  output logic [15:0] ray_y,
  output logic [65:0] ray_direction,
  output logic ray_last,
  output logic busy
);

  localparam int SLOT_WIDTH = $clog2(PIXEL_INTERVAL);

  logic [SLOT_WIDTH-1:0] slot;
  logic [2:0] pixel_x;
  logic [2:0] pixel_y;
  logic [9:0] tile_x;
  logic [9:0] tile_y;
  logic issue;
  logic end_of_row;
  logic end_of_tile;
  logic end_of_tile_row;
  logic end_of_view;

  logic [31:0] current [3];
  logic [31:0] row_start [3];
  logic [31:0] tile_start [3];
  logic [31:0] tile_row_start [3];
  logic [31:0] start [3];
  logic [31:0] step_u [3];
  logic [31:0] step_v [3];

  assign start = '{dir0_x, dir0_y, dir0_z};
  assign step_u = '{diru_x, diru_y, diru_z};
  assign step_v = '{dirv_x, dirv_y, dirv_z};

  // rays leave only in slot 0, so every pass of the loop keeps its slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (int'(slot) == PIXEL_INTERVAL - 1) begin
      slot <= '0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  assign issue = busy && advance && slot == '0;
  assign end_of_row = pixel_x == 3'd7;
  assign end_of_tile = end_of_row && pixel_y == 3'd7;
  assign end_of_tile_row = end_of_tile && tile_x == rect_tiles_x - 10'd1;
  assign end_of_view = end_of_tile_row && tile_y == rect_tiles_y - 10'd1;

  // tile walker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pixel_x <= '0;
      pixel_y <= '0;
      tile_x <= '0;
      tile_y <= '0;
    end else if (view_go) begin
      busy <= 1'b1;
      pixel_x <= '0;
      pixel_y <= '0;
      tile_x <= '0;
      tile_y <= '0;
    end else if (issue) begin
      if (end_of_view) begin
        busy <= 1'b0;
      end
      if (!end_of_row) begin
        pixel_x <= pixel_x + 3'd1;
      end else if (!end_of_tile) begin
        pixel_x <= '0;
        pixel_y <= pixel_y + 3'd1;
      end else if (!end_of_tile_row) begin
        pixel_x <= '0;
        pixel_y <= '0;
        tile_x <= tile_x + 10'd1;
      end else begin
        pixel_x <= '0;
        pixel_y <= '0;
        tile_x <= '0;
        tile_y <= tile_y + 10'd1;
      end
    end
  end

  // directions by increments, exact modulo 2^32
  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      if (view_go) begin
        current[axis] <= start[axis];
        row_start[axis] <= start[axis];
        tile_start[axis] <= start[axis];
        tile_row_start[axis] <= start[axis];
      end else if (issue) begin
        if (!end_of_row) begin
          current[axis] <= current[axis] + step_u[axis];
        end else if (!end_of_tile) begin
          current[axis] <= row_start[axis] + step_v[axis];
          row_start[axis] <= row_start[axis] + step_v[axis];
        end else if (!end_of_tile_row) begin
          current[axis] <= tile_start[axis] + (step_u[axis] << 3);
          row_start[axis] <= tile_start[axis] + (step_u[axis] << 3);
          tile_start[axis] <= tile_start[axis] + (step_u[axis] << 3);
        end else begin
          current[axis] <= tile_row_start[axis] + (step_v[axis] << 3);
          row_start[axis] <= tile_row_start[axis] + (step_v[axis] << 3);
          tile_start[axis] <= tile_row_start[axis] + (step_v[axis] << 3);
          tile_row_start[axis] <= tile_row_start[axis] + (step_v[axis] << 3);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_valid <= 1'b0;
    end else begin
      ray_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    ray_x <= rect_origin[15:0] + {3'd0, tile_x, pixel_x};
    ray_y <= rect_origin[31:16] + {3'd0, tile_y, pixel_y};
    ray_direction <= {current[0][31:10], current[1][31:10], current[2][31:10]};
    ray_last <= end_of_view;
  end

endmodule
