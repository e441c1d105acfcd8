module svc_cache_lines #(
  parameter int COUNT_WIDTH = 7
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  input  logic claim,
  input  logic [5:0] claim_line,
  input  logic allocate,

  input  logic [3:0] release_valid,
  input  logic [5:0] release_line [4],

  input  logic filled,
  input  logic [5:0] filled_line,

  output logic [63:0] valid,
  output logic [63:0] ready,
  output logic [63:0] idle,
  output logic [31:0] recent_way
);

  logic [COUNT_WIDTH-1:0] use_count [64];
  logic [63:0] increment;
  logic [63:0] decrement;
  logic late_claim;
  logic [5:0] late_claim_line;
  logic [3:0] late_release_valid;
  logic [5:0] late_release_line [4];

  // claims and releases reach the counts one cycle late, and idle looks through them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_claim <= 1'b0;
      late_release_valid <= '0;
    end else begin
      late_claim <= claim;
      late_release_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    late_claim_line <= claim_line;
    late_release_line <= release_line;
  end

  // per-line claim and release
  always_comb begin
    for (int line = 0; line < 64; line++) begin
      increment[line] = late_claim && late_claim_line == 6'(line);
      decrement[line] = 1'b0;
      for (int block = 0; block < 4; block++) begin
        if (late_release_valid[block] && late_release_line[block] == 6'(line)) begin
          decrement[line] = 1'b1;
        end
      end
      // a line is released at most once per cycle, because the blocks of a footprint lie in different sets
      if (increment[line] == decrement[line]) begin
        idle[line] = use_count[line] == '0;
      end else if (decrement[line]) begin
        idle[line] = use_count[line] == COUNT_WIDTH'(1);
      end else begin
        idle[line] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int line = 0; line < 64; line++) begin
        use_count[line] <= '0;
      end
    end else begin
      for (int line = 0; line < 64; line++) begin
        if (increment[line] && !decrement[line]) begin
          use_count[line] <= use_count[line] + 1'b1;
        end else if (decrement[line] && !increment[line]) begin
          use_count[line] <= use_count[line] - 1'b1;
        end
      end
    end
  end

  // valid, ready and recent way
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
    end else if (claim && allocate) begin
      valid[claim_line] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      if (filled) begin
        ready[filled_line] <= 1'b1;
      end
      if (claim && allocate) begin
        ready[claim_line] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_way <= '0;
    end else if (claim) begin
      recent_way[claim_line[5:1]] <= claim_line[0];
    end
  end

endmodule
