module svc_filter (
  input  logic clk,
  input  logic rst_n,

  input  logic footprint_valid,
  input  logic footprint_empty,
  input  logic footprint_second,
  input  logic [3:0] footprint_select,
  input  logic [5:0] footprint_fx,
  input  logic [5:0] footprint_fy,
  input  logic [7:0] footprint_side,
  input  logic [255:0] footprint_words,

  output logic sample_valid,
  output logic sample_empty,
  output logic sample_second,
  output logic [7:0] sample_side,
  output logic [7:0] sample_y,
  output logic [7:0] sample_u,
  output logic [7:0] sample_v
);

  // pair select and chroma alignment: pixel k = {dy, dx}, channel 0 Y, 1 U, 2 V
  // Pixels are picked from each bank row first and the rows are swapped last, because the
  // footprint's top row can sit in either row bank.
  logic [7:0] pixel [4][3];
  logic [7:0] row_pixel [2][2][3];

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      logic [31:0] pairs [4];
      logic [31:0] left;
      logic [1:0]  following;
      logic [23:0] right;
      for (int pair = 0; pair < 4; pair++) begin
        pairs[pair] = footprint_words[64 * (2 * row + pair % 2) + 32 * (pair / 2) +: 32];
      end
      left = pairs[footprint_select[3:2]];
      following = footprint_select[3:2] + 2'd1;
      right = {pairs[following][31:24], pairs[following][15:0]};
      row_pixel[row][0][0] = footprint_select[1] ? left[23:16] : left[7:0];
      row_pixel[row][0][1] = left[15:8];
      row_pixel[row][0][2] = left[31:24];
      row_pixel[row][1][0] = footprint_select[1] ? right[7:0] : left[23:16];
      row_pixel[row][1][1] = footprint_select[1] ? right[15:8] : left[15:8];
      row_pixel[row][1][2] = footprint_select[1] ? right[23:16] : left[31:24];
    end
    for (int k = 0; k < 4; k++) begin
      pixel[k] = row_pixel[footprint_select[0] ^ 1'(k >> 1)][k & 1];
    end
  end

  // differences
  logic [7:0] corner [3];
  logic signed [8:0] across [3];
  logic signed [8:0] down [3];
  logic signed [9:0] twist [3];
  logic [5:0] align_fx;
  logic [5:0] align_fy;
  logic align_valid;
  logic align_empty;
  logic align_second;
  logic [7:0] align_side;

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      corner[channel] <= pixel[0][channel];
      across[channel] <= $signed({1'b0, pixel[1][channel]}) - $signed({1'b0, pixel[0][channel]});
      down[channel] <= $signed({1'b0, pixel[2][channel]}) - $signed({1'b0, pixel[0][channel]});
      twist[channel] <= $signed({2'b0, pixel[3][channel]}) - $signed({2'b0, pixel[2][channel]}) - $signed({2'b0, pixel[1][channel]}) + $signed({2'b0, pixel[0][channel]});
    end
    align_fx <= footprint_fx;
    align_fy <= footprint_fy;
    align_empty <= footprint_empty;
    align_second <= footprint_second;
    align_side <= footprint_side;
  end

  // horizontal: top row and the difference of the rows, both in units of 1/64
  logic signed [15:0] top [3];
  logic signed [16:0] rise [3];
  logic [5:0] horizontal_fy;
  logic horizontal_valid;
  logic horizontal_empty;
  logic horizontal_second;
  logic [7:0] horizontal_side;

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      top[channel] <= 16'($signed({1'b0, corner[channel], 6'd0})) + 16'(across[channel] * $signed({1'b0, align_fx}));
      rise[channel] <= 17'(down[channel] * 64) + 17'(twist[channel] * $signed({1'b0, align_fx}));
    end
    horizontal_fy <= align_fy;
    horizontal_empty <= align_empty;
    horizontal_second <= align_second;
    horizontal_side <= align_side;
  end

  // vertical, rounded half up
  logic signed [23:0] blended [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      blended[channel] = 24'(top[channel] * 64) + 24'(rise[channel] * $signed({1'b0, horizontal_fy})) + 24'sd2048;
    end
  end

  always_ff @(posedge clk) begin
    sample_y <= blended[0][19:12];
    sample_u <= blended[1][19:12];
    sample_v <= blended[2][19:12];
    sample_empty <= horizontal_empty;
    sample_second <= horizontal_second;
    sample_side <= horizontal_side;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      horizontal_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      align_valid <= footprint_valid;
      horizontal_valid <= align_valid;
      sample_valid <= horizontal_valid;
    end
  end

endmodule
