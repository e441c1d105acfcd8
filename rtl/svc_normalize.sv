module svc_normalize #(
  parameter int WIDTH = 24,
  parameter int FRACTION_WIDTH = 8
) (
  input  logic [WIDTH-1:0] magnitude,
  output logic [$clog2(WIDTH)-1:0] position,
  output logic [FRACTION_WIDTH-1:0] fraction
);

  // leading one, zero gives position 0 and fraction 0
  always_comb begin
    position = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (magnitude[i]) begin
        position = i[$clog2(WIDTH)-1:0];
      end
    end
  end

  // bits below the leading one, with the magnitude taken as 16 significant bits
  assign fraction = FRACTION_WIDTH'((magnitude << (WIDTH - 1 - int'(position))) >> (WIDTH - 1 - FRACTION_WIDTH));

endmodule
