module tb_channel;

  localparam int FLITS = 2000;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;

  // east buses, index k is the input of stage k
  logic fill_valid [5];
  logic [1:0] fill_slice [5];
  logic [5:0] fill_line [5];
  logic [2:0] fill_row [5];
  logic fill_half [5];
  logic [63:0] fill_data [5];
  logic control_valid [5];
  logic [3:0] control_mask [5];
  logic [1:0] control_kind [5];
  logic [7:0] control_address [5];
  logic [31:0] control_data [5];
  logic credit_valid [5];
  logic [1:0] credit_slice [5];
  logic credit_write [5];
  logic credit_block [5];

  // request bus, index k is the output of stage k and index 4 the open east end
  logic request_valid [5];
  logic [1:0] request_slice [5];
  logic [1:0] request_kind [5];
  logic [63:0] request_data [5];

  logic slice_valid [4];
  logic [1:0] slice_kind [4];
  logic [63:0] slice_data [4];
  logic slice_ready [4];

  assign request_valid[4] = 1'b0;
  assign request_slice[4] = '0;
  assign request_kind[4] = '0;
  assign request_data[4] = '0;

  for (genvar k = 0; k < 4; k++) begin : g_stage
    svc_channel_stage u_stage (
      .clk_core(clk_core),
      .rst_n(rst_n),
      .slice_id(2'(k)),
      .fill_in_valid(fill_valid[k]),
      .fill_in_slice(fill_slice[k]),
      .fill_in_line(fill_line[k]),
      .fill_in_row(fill_row[k]),
      .fill_in_half(fill_half[k]),
      .fill_in_data(fill_data[k]),
      .fill_out_valid(fill_valid[k+1]),
      .fill_out_slice(fill_slice[k+1]),
      .fill_out_line(fill_line[k+1]),
      .fill_out_row(fill_row[k+1]),
      .fill_out_half(fill_half[k+1]),
      .fill_out_data(fill_data[k+1]),
      .control_in_valid(control_valid[k]),
      .control_in_mask(control_mask[k]),
      .control_in_kind(control_kind[k]),
      .control_in_address(control_address[k]),
      .control_in_data(control_data[k]),
      .control_out_valid(control_valid[k+1]),
      .control_out_mask(control_mask[k+1]),
      .control_out_kind(control_kind[k+1]),
      .control_out_address(control_address[k+1]),
      .control_out_data(control_data[k+1]),
      .credit_in_valid(credit_valid[k]),
      .credit_in_slice(credit_slice[k]),
      .credit_in_write(credit_write[k]),
      .credit_in_block(credit_block[k]),
      .credit_out_valid(credit_valid[k+1]),
      .credit_out_slice(credit_slice[k+1]),
      .credit_out_write(credit_write[k+1]),
      .credit_out_block(credit_block[k+1]),
      .request_in_valid(request_valid[k+1]),
      .request_in_slice(request_slice[k+1]),
      .request_in_kind(request_kind[k+1]),
      .request_in_data(request_data[k+1]),
      .slice_request_valid(slice_valid[k]),
      .slice_request_kind(slice_kind[k]),
      .slice_request_data(slice_data[k]),
      .slice_request_ready(slice_ready[k]),
      .request_out_valid(request_valid[k]),
      .request_out_slice(request_slice[k]),
      .request_out_kind(request_kind[k]),
      .request_out_data(request_data[k])
    );
  end

  always #0.5 clk_core = !clk_core;

  int errors = 0;
  int cycle = 0;
  int rate = 2;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // east buses: a counting pattern at the west end, checked at every mouth
  logic [63:0] east_history [$];

  always @(posedge clk_core) begin
    logic [63:0] value;
    value = {$urandom, $urandom};
    fill_valid[0] <= rst_n && value[0];
    fill_slice[0] <= value[2:1];
    fill_line[0] <= value[8:3];
    fill_row[0] <= value[11:9];
    fill_half[0] <= value[12];
    fill_data[0] <= value;
    control_valid[0] <= rst_n && value[13];
    control_mask[0] <= value[17:14];
    control_kind[0] <= value[19:18];
    control_address[0] <= value[27:20];
    control_data[0] <= value[63:32];
    credit_valid[0] <= rst_n && value[28];
    credit_slice[0] <= value[30:29];
    credit_write[0] <= value[31];
    credit_block[0] <= value[40];
    east_history.push_front(rst_n ? value : 64'd0);
    if (east_history.size() > 8) begin
      void'(east_history.pop_back());
    end
  end

  always @(negedge clk_core) begin
    if (rst_n && cycle > 10) begin
      for (int k = 1; k <= 4; k++) begin
        logic [63:0] sent;
        sent = east_history[k];
        if (fill_valid[k] != sent[0] || (sent[0] && fill_data[k] != sent) || control_valid[k] != sent[13] || (sent[13] && control_data[k] != sent[63:32]) || credit_valid[k] != sent[28] || (sent[28] && {credit_slice[k], credit_write[k], credit_block[k]} != {sent[30:29], sent[31], sent[40]})) begin
          $display("FAIL cycle %0d: east buses at mouth %0d", cycle, k - 1);
          errors++;
        end
      end
    end
  end

  // slices offer numbered flits and hold each until the stage takes it
  int offered [4];
  int received [4];
  int waited [4];

  always @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        slice_valid[k] <= 1'b0;
        offered[k] = 0;
      end else begin
        bit taken;
        taken = slice_valid[k] && slice_ready[k];
        if (taken) begin
          offered[k]++;
        end
        if (slice_valid[k] && !taken) begin
          waited[k]++;
        end
        if (!slice_valid[k] || taken) begin
          slice_valid[k] <= 1'b0;
          if (offered[k] < FLITS && $urandom % rate == 0) begin
            slice_valid[k] <= 1'b1;
            slice_kind[k] <= 2'(offered[k]);
            slice_data[k] <= {16'(k), 16'(offered[k]), $urandom};
          end
        end
      end
    end
  end

  // An upstream flit waits one cycle in the stage's own register and then owns the slot, so a stage must not
  // take its slice's flit in the cycle after an upstream flit reached it.
  logic upstream_held [4];

  always @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      upstream_held[k] <= rst_n && request_valid[k+1];
      if (slice_ready[k] && upstream_held[k]) begin
        $display("FAIL cycle %0d: stage %0d takes its slice's flit over an upstream flit", cycle, k);
        errors++;
      end
    end
    if (rst_n && request_valid[0]) begin
      int s;
      s = request_slice[0];
      if (request_data[0][63:48] != 16'(s) || request_data[0][47:32] != 16'(received[s]) || request_kind[0] != 2'(received[s])) begin
        $display("FAIL cycle %0d: flit %0d of slice %0d arrives as %h", cycle, received[s], s, request_data[0]);
        errors++;
      end
      received[s]++;
    end
  end

  initial begin
    repeat (5) @(posedge clk_core);
    rst_n <= 1'b1;
    while (cycle < 200000 && (received[0] + received[1] + received[2] + received[3]) < 4 * FLITS) begin
      @(posedge clk_core);
      if (cycle == 3000) begin
        rate = 1;
      end
    end
    repeat (10) @(posedge clk_core);
    for (int k = 0; k < 4; k++) begin
      if (received[k] != FLITS) begin
        $display("FAIL slice %0d: %0d flits of %0d", k, received[k], FLITS);
        errors++;
      end
    end
    $display("request bus: %0d flits in %0d cycles, waits per slice %0d %0d %0d %0d", 4 * FLITS, cycle, waited[0], waited[1], waited[2], waited[3]);
    if (errors == 0) begin
      $display("PASS tb_channel");
    end else begin
      $display("FAIL tb_channel: %0d errors", errors);
    end
    $finish;
  end

endmodule
