module svc_cache_queue #(
  parameter int DEPTH = 64,
  parameter int INDEX_WIDTH = 6,
  parameter int DATA_WIDTH = 47,
  parameter int HEAD_WIDTH = 32,
  parameter int LOOKUP_LOW = 12
) (
  input  logic clk,

  input  logic write,
  input  logic [INDEX_WIDTH-1:0] write_index,
  input  logic [DATA_WIDTH-1:0] write_data,

  input  logic way_write,
  input  logic [INDEX_WIDTH-1:0] way_index,
  input  logic [1:0] way_block,
  input  logic way_value,

  input  logic [INDEX_WIDTH-1:0] lookup_index,
  output logic [DATA_WIDTH-HEAD_WIDTH+LOOKUP_LOW-1:0] lookup_data,

  input  logic [INDEX_WIDTH-1:0] head_index,
  output logic [HEAD_WIDTH-1:0] head_data,
  output logic [3:0] head_ways
);

  // packed, so that the entries stay flops with one enable each and their clocks can be gated
  logic [DEPTH-1:0][DATA_WIDTH-1:0] entries;
  logic [DEPTH-1:0][3:0] ways;
  logic late_way_write;
  logic [INDEX_WIDTH-1:0] late_way_index;
  logic [1:0] late_way_block;
  logic late_way_value;
  logic [3:0] stored_ways;

  // a way is stored one cycle late, and the head read looks through it
  always_ff @(posedge clk) begin
    late_way_write <= way_write;
    late_way_index <= way_index;
    late_way_block <= way_block;
    late_way_value <= way_value;
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write && write_index == INDEX_WIDTH'(entry)) begin
        entries[entry] <= write_data;
      end
    end

    for (genvar block = 0; block < 4; block++) begin : g_way
      always_ff @(posedge clk) begin
        if (late_way_write && late_way_index == INDEX_WIDTH'(entry) && late_way_block == 2'(block)) begin
          ways[entry][block] <= late_way_value;
        end
      end
    end
  end

  // read ports as and-or trees over decoded indices
  // the lookup needs no fractions or side bits, the head no upper coordinates
  always_comb begin
    lookup_data = '0;
    head_data = '0;
    stored_ways = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (lookup_index == INDEX_WIDTH'(entry)) begin
        lookup_data = lookup_data | {entries[entry][DATA_WIDTH-1:HEAD_WIDTH], entries[entry][LOOKUP_LOW-1:0]};
      end
      if (head_index == INDEX_WIDTH'(entry)) begin
        head_data = head_data | entries[entry][HEAD_WIDTH-1:0];
        stored_ways = stored_ways | ways[entry];
      end
    end
  end

  always_comb begin
    head_ways = stored_ways;
    if (late_way_write && late_way_index == head_index) begin
      head_ways[late_way_block] = late_way_value;
    end
  end

endmodule
