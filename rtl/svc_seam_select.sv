module svc_seam_select (
  input  logic        clk,
  input  logic [1:0]  slice_id,
  input  logic [19:0] band_word,
  input  logic [15:0] azimuth,
  output logic [1:0]  slot_a,
  output logic [1:0]  slot_b,
  output logic [7:0]  weight
);

  localparam logic [1:0] NO_SLOT = 2'd3;

  function automatic logic [1:0] slot_of(input logic [1:0] camera, input logic [1:0] own);
    logic [1:0] relative;
    relative = camera - own;
    case (relative)
      2'd0: slot_of = 2'd0;
      2'd1: slot_of = 2'd2;
      2'd3: slot_of = 2'd1;
      default: slot_of = NO_SLOT;
    endcase
  endfunction

  // stage 1: azimuth relative to the first sector's lower boundary
  logic [15:0] phase;
  logic [2:0]  band_shift;
  logic        band_enable;

  always_ff @(posedge clk) begin
    phase <= azimuth - band_word[15:0] + 16'd8192;
    band_shift <= band_word[18:16];
    band_enable <= band_word[19];
  end

  // stage 2: primary, neighbor and weight
  logic [1:0]  camera;
  logic [13:0] position;
  logic [13:0] mirrored;
  logic [14:0] band;
  logic        lower;
  logic        upper;
  logic [13:0] distance;
  logic [6:0]  scaled;
  logic [1:0]  primary_slot;
  logic [1:0]  neighbor_slot;

  assign camera = phase[15:14];
  assign position = phase[13:0];
  assign mirrored = ~position;
  assign band = 15'd128 << band_shift;
  assign lower = band_enable && ({1'b0, position} < band);
  assign upper = band_enable && !lower && ({1'b0, mirrored} < band);
  assign distance = lower ? position : mirrored;
  assign scaled = 7'(distance >> band_shift);
  assign primary_slot = slot_of(camera, slice_id);
  assign neighbor_slot = slot_of(lower ? camera - 2'd1 : camera + 2'd1, slice_id);

  always_ff @(posedge clk) begin
    slot_a <= primary_slot;
    if (primary_slot == NO_SLOT || !(lower || upper) || neighbor_slot == NO_SLOT) begin
      slot_b <= NO_SLOT;
      weight <= 8'd255;
    end else begin
      slot_b <= neighbor_slot;
      weight <= 8'd127 + {1'b0, scaled};
    end
  end

endmodule
