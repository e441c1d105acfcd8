module svc_grid_copy (
  input  logic clk_core,
  input  logic rst_n,
  output logic init_done,

  input  logic copy_request,
  output logic copy_done,
  output logic grid_word_valid,
  output logic [7:0] grid_word_address,
  output logic [31:0] grid_word_data,

  output logic filter_hold,
  input  logic filter_idle,
  input  logic filter_enable,
  input  logic filter_write,
  input  logic [7:0] filter_address,
  input  logic [23:0] filter_write_data,
  output logic [23:0] filter_read_data
);

  // 255.996 m, beyond any wall the range sensors report
  localparam logic [15:0] FAR_RADIUS = 16'hffff;

  logic init_active;
  logic [7:0] init_address;

  logic next_select;
  logic copy_pending;
  logic copy_start;
  logic read_active;
  logic [7:0] read_address;
  logic fetch_valid;
  logic [7:0] fetch_address;
  logic word_valid;
  logic [7:0] word_address;
  logic [31:0] word_value;
  logic [15:0] previous_radius;
  logic [15:0] first_radius;
  logic final_pending;

  logic [1:0] grid_enable;
  logic [1:0] grid_write;
  logic [7:0] grid_address [2];
  logic [31:0] grid_write_data [2];
  logic [31:0] grid_read_data [2];
  logic [31:0] current_read_data;

  // initialization after reset
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_address <= '0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'd255) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // copy sequencing
  assign copy_start = copy_pending && filter_idle && init_done;
  assign filter_hold = !init_done || copy_pending || read_active || fetch_valid || word_valid || final_pending;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      next_select <= 1'b0;
      copy_pending <= 1'b0;
      read_active <= 1'b0;
      read_address <= '0;
      fetch_valid <= 1'b0;
      word_valid <= 1'b0;
      final_pending <= 1'b0;
    end else begin
      if (copy_request) begin
        copy_pending <= 1'b1;
      end else if (copy_start) begin
        copy_pending <= 1'b0;
      end
      if (copy_start) begin
        next_select <= !next_select;
        read_active <= 1'b1;
        read_address <= '0;
      end else if (read_active) begin
        read_address <= read_address + 8'd1;
        if (read_address == 8'd255) begin
          read_active <= 1'b0;
        end
      end
      fetch_valid <= read_active;
      word_valid <= fetch_valid;
      final_pending <= word_valid && word_address == 8'd255;
    end
  end

  always_ff @(posedge clk_core) begin
    fetch_address <= read_address;
    word_address <= fetch_address;
    word_value <= current_read_data;
    if (word_valid) begin
      previous_radius <= word_value[23:8];
    end
    if (word_valid && word_address == 8'd0) begin
      first_radius <= word_value[23:8];
    end
  end

  // grid words {R(s + 1), R(s)}, sector 255 last with R(0)
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      grid_word_valid <= 1'b0;
      copy_done <= 1'b0;
    end else begin
      grid_word_valid <= (word_valid && word_address != 8'd0) || final_pending;
      copy_done <= final_pending;
    end
  end

  always_ff @(posedge clk_core) begin
    if (final_pending) begin
      grid_word_address <= 8'd255;
      grid_word_data <= {first_radius, previous_radius};
    end else begin
      grid_word_address <= word_address - 8'd1;
      grid_word_data <= {word_value[23:8], previous_radius};
    end
  end

  // macro ports
  assign current_read_data = next_select ? grid_read_data[0] : grid_read_data[1];
  assign filter_read_data = next_select ? grid_read_data[1][23:0] : grid_read_data[0][23:0];

  for (genvar g = 0; g < 2; g++) begin : gen_grid
    logic is_next;

    assign is_next = next_select == 1'(g);

    always_comb begin
      if (init_active) begin
        grid_enable[g] = 1'b1;
        grid_write[g] = 1'b1;
        grid_address[g] = init_address;
        grid_write_data[g] = {8'd0, FAR_RADIUS, 8'd0};
      end else if (!is_next) begin
        grid_enable[g] = read_active;
        grid_write[g] = 1'b0;
        grid_address[g] = read_address;
        grid_write_data[g] = word_value;
      end else if (word_valid) begin
        grid_enable[g] = 1'b1;
        grid_write[g] = 1'b1;
        grid_address[g] = word_address;
        grid_write_data[g] = word_value;
      end else begin
        grid_enable[g] = filter_enable;
        grid_write[g] = filter_write;
        grid_address[g] = filter_address;
        grid_write_data[g] = {8'd0, filter_write_data};
      end
    end

    svc_ram_256x32 u_grid (
      .clk(clk_core),
      .enable(grid_enable[g]),
      .write(grid_write[g]),
      .address(grid_address[g]),
      .write_data(grid_write_data[g]),
      .read_data(grid_read_data[g])
    );
  end

endmodule
