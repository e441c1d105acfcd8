module svc_cache_fill #(
  parameter int ENTRIES = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic allocate,
  input  logic [5:0] allocate_line,
  output logic full,

  input  logic fill_valid,
  input  logic [5:0] fill_line,

  output logic filled,
  output logic [5:0] filled_line
);

  logic [ENTRIES-1:0] pending;
  logic [5:0] line [ENTRIES];
  logic [3:0] words [ENTRIES];
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] free_select;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry] = pending[entry] && line[entry] == fill_line;
    end
  end

  // lowest free entry
  always_comb begin
    free_select = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!pending[entry]) begin
        free_select = '0;
        free_select[entry] = 1'b1;
      end
    end
  end

  assign full = &pending;

  always_comb begin
    filled = 1'b0;
    filled_line = fill_line;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (fill_valid && match[entry] && words[entry] == 4'd15) begin
        filled = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocate && free_select[entry]) begin
          pending[entry] <= 1'b1;
        end else if (fill_valid && match[entry] && words[entry] == 4'd15) begin
          pending[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate && free_select[entry]) begin
        line[entry] <= allocate_line;
        words[entry] <= '0;
      end else if (fill_valid && match[entry]) begin
        words[entry] <= words[entry] + 4'd1;
      end
    end
  end

  // every fill word belongs to a requested line
  always_ff @(posedge clk) begin
    if (rst_n && fill_valid) begin
      assert (|match);
    end
  end

endmodule
