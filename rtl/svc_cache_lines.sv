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

  // per-line claim and release
  always_comb begin
    for (int line = 0; line < 64; line++) begin
      increment[line] = claim && claim_line == 6'(line);
      decrement[line] = 1'b0;
      for (int block = 0; block < 4; block++) begin
        if (release_valid[block] && release_line[block] == 6'(line)) begin
          decrement[line] = 1'b1;
        end
      end
      idle[line] = use_count[line] == '0;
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
