module svc_booth_rows #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = 32,
  parameter int SHIFT = 0,
  localparam int DIGITS = (B_WIDTH + 1) / 2
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0] rows [DIGITS+1],
  output logic [WIDTH-1:0] bias
);

  // the sign bit of every row is inverted, and the bias takes the inversion back
  function automatic logic [WIDTH-1:0] sign_bias();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(1) << (A_WIDTH + 1 + 2 * digit + SHIFT));
    end
    return total;
  endfunction

  logic [B_WIDTH+1:0] extended;

  assign extended = {b[B_WIDTH-1], b, 1'b0};
  assign bias = sign_bias();

  // radix-4 digits, the last row holding the +1 of each negated digit
  always_comb begin
    logic [WIDTH-1:0] negatives;
    negatives = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [2:0] code;
      logic [A_WIDTH+1:0] magnitude;
      logic [A_WIDTH+1:0] term;
      code = extended[2*digit +: 3];
      case (code)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = (A_WIDTH+2)'(a);
        3'b011, 3'b100: magnitude = (A_WIDTH+2)'(a) <<< 1;
        default: magnitude = '0;
      endcase
      term = code[2] ? ~magnitude : magnitude;
      rows[digit] = WIDTH'({~term[A_WIDTH+1], term[A_WIDTH:0]}) << (2 * digit + SHIFT);
      negatives = negatives | (WIDTH'(code[2]) << (2 * digit + SHIFT));
    end
    rows[DIGITS] = negatives;
  end

endmodule
