module svc_normalize #(
  parameter int WIDTH = 24,
  parameter int FRACTION_WIDTH = 8
) (
  input  logic [WIDTH-1:0] magnitude,
  output logic [$clog2(WIDTH)-1:0] position,
  output logic [FRACTION_WIDTH-1:0] fraction
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int PADDED = 1 << LEVELS;

  // leading one by a tree of pairs, zero gives position 0 and fraction 0
  // written as a tree because a priority loop maps to a chain of about one gate per bit
  logic [PADDED-1:0] padded;
  logic found [LEVELS+1][PADDED];
  logic [LEVELS-1:0] index [LEVELS+1][PADDED];

  assign padded = PADDED'(magnitude);

  always_comb begin
    for (int i = 0; i < PADDED; i++) begin
      found[0][i] = padded[i];
      index[0][i] = '0;
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < (PADDED >> level); i++) begin
        found[level][i] = found[level-1][2*i+1] || found[level-1][2*i];
        index[level][i] = found[level-1][2*i+1] ? index[level-1][2*i+1] : index[level-1][2*i];
        index[level][i][level-1] = found[level-1][2*i+1];
      end
      for (int i = PADDED >> level; i < PADDED; i++) begin
        found[level][i] = 1'b0;
        index[level][i] = '0;
      end
    end
  end

  assign position = index[LEVELS][0];

  // bits below the leading one
  logic [PADDED-1:0] aligned;

  assign aligned = padded << (~index[LEVELS][0]);
  assign fraction = FRACTION_WIDTH'(aligned[PADDED-2 -: FRACTION_WIDTH]);

endmodule
