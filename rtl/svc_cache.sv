module svc_cache #(
  parameter int QUEUE_DEPTH = 64,
  parameter int BACKEND_SLOTS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] slice_id,
  input  logic view_clear,

  input  logic ray_issue,
  output logic advance,

  input  logic proj_valid,
  input  logic proj_second,
  input  logic [1:0] proj_camera,
  input  logic [17:0] proj_u,
  input  logic [17:0] proj_v,
  input  logic proj_inside,
  input  logic proj_skip,
  input  logic [7:0] proj_weight,
  input  logic proj_ray_last,
  input  logic proj_accepted,

  input  logic fill_valid,
  input  logic [5:0] fill_line,
  input  logic [2:0] fill_row,
  input  logic fill_half,
  input  logic [63:0] fill_data,

  input  logic credit_valid,
  input  logic [1:0] credit_slice,
  input  logic credit_block,

  output logic block_valid,
  output logic [25:0] block_data,
  input  logic block_taken,

  input  logic row_release,

  output logic footprint_valid,
  output logic footprint_empty,
  output logic footprint_second,
  output logic [3:0] footprint_select,
  output logic [5:0] footprint_fx,
  output logic [5:0] footprint_fy,
  output logic [7:0] footprint_side,
  output logic [255:0] footprint_words
);

  import svc_pkg::BLOCK_CREDITS;

  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int ENTRY_WIDTH = 47;
  localparam int HEAD_WIDTH = 32;
  localparam int LOOKUP_WIDTH = 27;
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int RESERVE_WIDTH = $clog2(QUEUE_DEPTH / 2 + 1);
  localparam int SLOT_WIDTH = $clog2(BACKEND_SLOTS + 1);

  // queue pointers, one wrap bit above the index
  logic [INDEX_WIDTH:0] write_pointer;
  logic [INDEX_WIDTH:0] lookup_pointer;
  logic [INDEX_WIDTH:0] done_pointer;
  logic [INDEX_WIDTH:0] head_pointer;
  logic [1:0] lookup_block;

  // arrival
  logic [ENTRY_WIDTH-1:0] arrival_data;
  logic arrival_empty;
  logic [7:0] arrival_side;

  assign arrival_empty = proj_skip || !proj_inside || !proj_accepted;
  assign arrival_side = proj_second ? {6'd0, proj_accepted, proj_ray_last} : proj_weight;
  assign arrival_data = {proj_v[17:12], proj_u[17:11], proj_camera, arrival_side, proj_v[5:0], proj_u[5:0], proj_v[11:6], proj_u[10:6], arrival_empty};

  // queue
  logic [LOOKUP_WIDTH-1:0] queued_data;
  logic [HEAD_WIDTH-1:0] head_data;
  logic [3:0] head_ways;
  logic claim;
  logic chosen_way;
  logic [INDEX_WIDTH:0] check_entry;
  logic [1:0] check_block;

  svc_cache_queue #(
    .DEPTH(QUEUE_DEPTH),
    .INDEX_WIDTH(INDEX_WIDTH),
    .DATA_WIDTH(ENTRY_WIDTH),
    .HEAD_WIDTH(HEAD_WIDTH),
    .LOOKUP_LOW(12)
  ) u_queue (
    .clk(clk),
    .write(proj_valid),
    .write_index(write_pointer[INDEX_WIDTH-1:0]),
    .write_data(arrival_data),
    .way_write(claim),
    .way_index(check_entry[INDEX_WIDTH-1:0]),
    .way_block(check_block),
    .way_value(chosen_way),
    .lookup_index(lookup_pointer[INDEX_WIDTH-1:0]),
    .lookup_data(queued_data),
    .head_index(head_pointer[INDEX_WIDTH-1:0]),
    .head_data(head_data),
    .head_ways(head_ways)
  );

  // read stage: one tag read per cycle
  logic queued;
  logic [LOOKUP_WIDTH-1:0] candidate_data;
  logic candidate_valid;
  logic candidate_empty;
  logic [1:0] candidate_camera;
  logic [11:0] candidate_x;
  logic [11:0] candidate_y;
  logic candidate_wide;
  logic candidate_tall;
  logic [8:0] read_bx;
  logic [8:0] read_by;
  logic [4:0] read_set;
  logic [14:0] read_tag;
  logic read_last;
  logic [1:0] read_next;
  logic read_issue;
  logic tag_write_valid;
  logic [4:0] tag_write_set;
  logic [45:0] tag_write_word;

  assign queued = lookup_pointer != write_pointer;
  assign candidate_data = queued ? queued_data : {arrival_data[ENTRY_WIDTH-1:HEAD_WIDTH], arrival_data[11:0]};
  assign candidate_valid = queued || proj_valid;
  assign candidate_empty = candidate_data[0];
  assign candidate_camera = candidate_data[13:12];
  assign candidate_x = {candidate_data[20:14], candidate_data[5:1]};
  assign candidate_y = {candidate_data[26:21], candidate_data[11:6]};
  assign candidate_wide = candidate_x[2:0] == 3'd7;
  assign candidate_tall = candidate_y[2:0] == 3'd7;
  assign read_bx = candidate_x[11:3] + 9'(lookup_block[0]);
  assign read_by = candidate_y[11:3] + 9'(lookup_block[1]);
  assign read_set = {read_by[2:0], read_bx[1:0]};
  assign read_tag = {candidate_camera, read_bx[8:2], read_by[8:3]};

  // block order 0 (x0, y0), 1 (x0 + 1, y0), 2 (x0, y0 + 1), 3 (x0 + 1, y0 + 1)
  always_comb begin
    read_next = 2'd3;
    read_last = 1'b1;
    case (lookup_block)
      2'd0: begin
        read_next = candidate_wide ? 2'd1 : 2'd2;
        read_last = !candidate_wide && !candidate_tall;
      end
      2'd1: begin
        read_next = 2'd2;
        read_last = !candidate_tall;
      end
      2'd2: begin
        read_next = 2'd3;
        read_last = !candidate_wide;
      end
      default: begin
        read_next = 2'd3;
        read_last = 1'b1;
      end
    endcase
    if (candidate_empty) begin
      read_last = 1'b1;
    end
  end

  // a pending tag write owns the port
  assign read_issue = candidate_valid && !tag_write_valid;

  // tag array
  logic [45:0] tag_read_data;

  svc_ram_32x46 u_tags (
    .clk(clk),
    .enable(tag_write_valid || (read_issue && !candidate_empty)),
    .write(tag_write_valid),
    .address(tag_write_valid ? tag_write_set : read_set),
    .write_data(tag_write_word),
    .read_data(tag_read_data)
  );

  // check stage registers
  logic check_valid;
  logic check_last;
  logic check_empty;
  logic [4:0] check_set;
  logic [14:0] check_tag;

  // line state
  logic [63:0] line_valid;
  logic [63:0] line_ready;
  logic [63:0] line_idle;
  logic [31:0] recent_way;
  logic [3:0] release_valid;
  logic [5:0] release_line [4];
  logic allocate;
  logic filled;
  logic [5:0] filled_line;
  logic pending_full;
  logic [1:0] block_credits;

  // check stage: compare, choose way, claim the line
  logic [45:0] tag_word;
  logic [5:0] line_zero;
  logic [5:0] line_one;
  logic hit_zero;
  logic hit_one;
  logic hit;
  logic victim_way;
  logic can_allocate;
  logic miss;
  logic stall;
  logic check_done;
  logic [45:0] allocated_word;

  // the word being written is not in the array yet when the next block of the same set was read
  assign tag_word = (tag_write_valid && tag_write_set == check_set) ? tag_write_word : tag_read_data;
  assign line_zero = {check_set, 1'b0};
  assign line_one = {check_set, 1'b1};
  assign hit_zero = line_valid[line_zero] && tag_word[14:0] == check_tag;
  assign hit_one = line_valid[line_one] && tag_word[37:23] == check_tag;
  assign hit = hit_zero || hit_one;

  always_comb begin
    if (line_idle[line_zero] && line_idle[line_one]) begin
      if (!line_valid[line_zero]) begin
        victim_way = 1'b0;
      end else if (!line_valid[line_one]) begin
        victim_way = 1'b1;
      end else begin
        victim_way = !recent_way[check_set];
      end
    end else begin
      victim_way = !line_idle[line_zero];
    end
  end

  assign can_allocate = (line_idle[line_zero] || line_idle[line_one]) && block_credits != 2'd0 && !pending_full;
  assign miss = check_valid && !check_empty && !hit;
  assign allocate = miss && can_allocate;
  assign stall = miss && !can_allocate;
  assign chosen_way = hit ? hit_one : victim_way;
  assign claim = check_valid && !check_empty && !stall;
  assign check_done = check_valid && check_last && !stall;
  assign allocated_word = victim_way ? {8'd0, check_tag, tag_word[22:0]} : {tag_word[45:23], 8'd0, check_tag};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      tag_write_valid <= 1'b0;
    end else begin
      check_valid <= read_issue && !stall;
      tag_write_valid <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    check_entry <= lookup_pointer;
    check_block <= lookup_block;
    check_last <= read_last;
    check_empty <= candidate_empty;
    check_set <= read_set;
    check_tag <= read_tag;
    tag_write_set <= check_set;
    tag_write_word <= allocated_word;
  end

  // lookup pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pointer <= '0;
      lookup_block <= '0;
      done_pointer <= '0;
    end else begin
      if (stall) begin
        lookup_pointer <= check_entry;
        lookup_block <= check_block;
      end else if (read_issue) begin
        if (read_last) begin
          lookup_pointer <= lookup_pointer + 1'b1;
          lookup_block <= 2'd0;
        end else begin
          lookup_block <= read_next;
        end
      end
      if (check_done) begin
        done_pointer <= done_pointer + 1'b1;
      end
    end
  end

  svc_cache_lines #(
    .COUNT_WIDTH(COUNT_WIDTH)
  ) u_lines (
    .clk(clk),
    .rst_n(rst_n),
    .clear(view_clear),
    .claim(claim),
    .claim_line({check_set, chosen_way}),
    .allocate(allocate),
    .release_valid(release_valid),
    .release_line(release_line),
    .filled(filled),
    .filled_line(filled_line),
    .valid(line_valid),
    .ready(line_ready),
    .idle(line_idle),
    .recent_way(recent_way)
  );

  svc_cache_fill #(
    .ENTRIES(4)
  ) u_fill (
    .clk(clk),
    .rst_n(rst_n),
    .allocate(allocate),
    .allocate_line({check_set, victim_way}),
    .full(pending_full),
    .fill_valid(fill_valid),
    .fill_line(fill_line),
    .filled(filled),
    .filled_line(filled_line)
  );

  // block credits and request queue
  logic credit_return;
  logic [1:0] request_count;
  logic [25:0] request_entry [2];
  logic [25:0] request_new;

  assign credit_return = credit_valid && credit_slice == slice_id && credit_block;
  assign request_new = {check_tag[5:0], check_set[4:2], check_tag[12:6], check_set[1:0], check_set, victim_way, check_tag[14:13]};

  always_ff @(posedge clk) begin
    if (!rst_n || view_clear) begin
      block_credits <= 2'(BLOCK_CREDITS);
    end else begin
      block_credits <= block_credits - 2'(allocate) + 2'(credit_return);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count <= '0;
    end else begin
      request_count <= request_count + 2'(allocate) - 2'(block_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (block_taken) begin
      request_entry[0] <= request_entry[1];
    end
    if (allocate) begin
      request_entry[1'(request_count - 2'(block_taken))] <= request_new;
    end
  end

  assign block_valid = request_count != 2'd0;
  assign block_data = request_entry[0];

  // head stage
  logic head_exists;
  logic fast;
  logic head_done;
  logic head_empty;
  logic head_second;
  logic [4:0] head_x;
  logic [5:0] head_y;
  logic [3:0] needed;
  logic [3:0] ways;
  logic [4:0] block_set [4];
  logic [5:0] block_line [4];
  logic [3:0] block_ready;
  logic [3:0] ready_zero;
  logic [3:0] ready_one;
  logic [3:0] block_compared;
  logic head_compare;
  logic all_ready;
  logic [SLOT_WIDTH-1:0] slots;
  logic head_issue;
  logic head_read;
  logic [SLOT_WIDTH-1:0] slots_kept;

  assign head_exists = head_pointer != write_pointer;
  assign fast = check_valid && check_entry == head_pointer && check_last && (check_empty || hit);
  assign head_done = head_pointer != done_pointer || fast;
  assign head_empty = head_data[0];
  assign head_second = head_pointer[0];
  assign head_x = head_data[5:1];
  assign head_y = head_data[11:6];
  assign needed = {head_x[2:0] == 3'd7 && head_y[2:0] == 3'd7, head_y[2:0] == 3'd7, head_x[2:0] == 3'd7, 1'b1};

  // readiness is looked up for both ways and the compare only selects it
  // without a hit the head is not done, so hit_one can stand in for the stored way there
  assign head_compare = check_valid && check_entry == head_pointer && check_last && !check_empty;

  always_comb begin
    for (int block = 0; block < 4; block++) begin
      logic [2:0] set_y;
      logic [1:0] set_x;
      set_y = head_y[5:3] + 3'(block >> 1);
      set_x = head_x[4:3] + 2'(block & 1);
      block_set[block] = {set_y, set_x};
      ways[block] = (fast && !check_empty && check_block == 2'(block)) ? hit_one : head_ways[block];
      block_line[block] = {block_set[block], ways[block]};
      ready_zero[block] = line_ready[{block_set[block], 1'b0}] || !needed[block];
      ready_one[block] = line_ready[{block_set[block], 1'b1}] || !needed[block];
      block_compared[block] = head_compare && check_block == 2'(block);
      block_ready[block] = (block_compared[block] ? hit_one : head_ways[block]) ? ready_one[block] : ready_zero[block];
    end
  end

  assign all_ready = &block_ready;
  assign head_issue = head_exists && head_done && (head_second || slots != '0) && (head_empty || (all_ready && !fill_valid));
  assign head_read = head_issue && !head_empty;
  assign slots_kept = slots + (row_release ? SLOT_WIDTH'(8) : '0);

  always_comb begin
    for (int block = 0; block < 4; block++) begin
      release_valid[block] = head_read && needed[block];
      release_line[block] = block_line[block];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
      write_pointer <= '0;
      slots <= SLOT_WIDTH'(BACKEND_SLOTS);
    end else begin
      if (head_issue) begin
        head_pointer <= head_pointer + 1'b1;
      end
      if (proj_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      slots <= (head_issue && !head_second) ? slots_kept - 1'b1 : slots_kept;
    end
  end

  // pixels reserved from issue at the ray generator until sample b leaves the queue
  logic [RESERVE_WIDTH-1:0] reserved;
  logic [RESERVE_WIDTH-1:0] reserved_kept;
  logic [RESERVE_WIDTH-1:0] reserved_returned;
  logic reserved_leave;

  // both outcomes are formed before the head decision selects one
  assign reserved_kept = reserved + RESERVE_WIDTH'(ray_issue);
  assign reserved_returned = reserved_kept - 1'b1;
  assign reserved_leave = head_issue && head_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_leave ? reserved_returned : reserved_kept;
    end
  end

  // below half the queue is the count's top bit clear, so advance comes from a register without logic
  assign advance = reserved < RESERVE_WIDTH'(QUEUE_DEPTH / 2);

  // banks: {row parity, pair parity}, word {line, row[2:1]}
  // the banks read whenever the head holds a footprint, to keep the issue decision off the enables
  // a read that is not issued is never captured
  logic [3:0] fill_bank;
  logic [7:0] head_address [4];
  logic [63:0] bank_data [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic row_parity;
      logic pair_parity;
      logic [1:0] row_pair;
      logic next_row_block;
      logic next_column_block;
      row_parity = bank[1];
      pair_parity = bank[0];
      row_pair = (head_y[0] && !row_parity) ? head_y[2:1] + 2'd1 : head_y[2:1];
      next_row_block = head_y[0] != row_parity && head_y[2:0] == 3'd7;
      next_column_block = head_x[1] != pair_parity && head_x[2:0] == 3'd7;
      head_address[bank] = {block_line[{next_row_block, next_column_block}], row_pair};
      fill_bank[bank] = fill_valid && {fill_row[0], fill_half} == 2'(bank);
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    svc_ram_256x64 u_bank (
      .clk(clk),
      .enable(fill_bank[bank] || (head_exists && !head_empty)),
      .write(fill_bank[bank]),
      .address(fill_valid ? {fill_line, fill_row[2:1]} : head_address[bank]),
      .write_data(fill_data),
      .read_data(bank_data[bank])
    );
  end

  // bank read and output register
  logic read_valid;
  logic read_empty;
  logic read_second;
  logic [3:0] read_select;
  logic [5:0] read_fx;
  logic [5:0] read_fy;
  logic [7:0] read_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      footprint_valid <= 1'b0;
    end else begin
      read_valid <= head_issue;
      footprint_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_empty <= head_empty;
    read_second <= head_second;
    read_select <= {head_x[2:0], head_y[0]};
    read_fx <= head_data[17:12];
    read_fy <= head_data[23:18];
    read_side <= head_data[31:24];
    footprint_empty <= read_empty;
    footprint_second <= read_second;
    footprint_select <= read_select;
    footprint_fx <= read_fx;
    footprint_fy <= read_fy;
    footprint_side <= read_side;
    if (read_valid && !read_empty) begin
      footprint_words <= {bank_data[3], bank_data[2], bank_data[1], bank_data[0]};
    end
  end

  // samples a and b alternate, and the queue never overflows
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (proj_valid) begin
        assert (proj_second == write_pointer[0]);
        assert ((write_pointer - head_pointer) < (INDEX_WIDTH + 1)'(QUEUE_DEPTH));
      end
      assert (!(allocate && request_count == 2'd2));
    end
  end

endmodule
