module tb_rays;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ray_valid = 1'b0;
  logic [15:0] ray_x = '0;
  logic [15:0] ray_y = '0;
  logic [65:0] ray_direction = '0;
  logic ray_last = 1'b0;
  logic grid_write = 1'b0;
  logic [7:0] grid_address = '0;
  logic [31:0] grid_data = '0;

  logic [31:0] regs [32];
  logic [31:0] grid [256];
  logic [67:0] rays [65536];

  logic hit_valid;
  logic signed [25:0] hit_x;
  logic signed [25:0] hit_y;
  logic signed [25:0] hit_z;
  logic [15:0] hit_azimuth;
  logic hit_accepted;
  logic [15:0] hit_ray_x;
  logic [15:0] hit_ray_y;
  logic hit_ray_last;

  int count;
  int received = 0;
  int misordered = 0;
  int hits_file;

  always #1 clk = !clk;

  svc_secant_loop u_loop (
    .clk(clk), .rst_n(rst_n),
    .ray_valid(ray_valid), .ray_x(ray_x), .ray_y(ray_y), .ray_direction(ray_direction), .ray_last(ray_last),
    .eye_x(regs[0][23:0]), .eye_y(regs[1][23:0]), .eye_z(regs[2][23:0]), .bowl_k(regs[14]), .far_t(regs[15][23:0]),
    .residual_bound(regs[16][23:0]), .step_bound(regs[17][23:0]),
    .grid_write(grid_write), .grid_address(grid_address), .grid_data(grid_data),
    .hit_valid(hit_valid), .hit_x(hit_x), .hit_y(hit_y), .hit_z(hit_z), .hit_azimuth(hit_azimuth),
    .hit_accepted(hit_accepted), .hit_ray_x(hit_ray_x), .hit_ray_y(hit_ray_y), .hit_ray_last(hit_ray_last)
  );

  // hits in ray order, one line each
  always_ff @(posedge clk) begin
    if (hit_valid) begin
      if ({hit_ray_y, hit_ray_x} != 32'(received) || hit_ray_last != (received == count - 1)) begin
        misordered <= misordered + 1;
      end
      $fwrite(hits_file, "%0d %0d %0d %0d %0d %0d\n", {hit_ray_y, hit_ray_x}, hit_x, hit_y, hit_z, hit_azimuth,
              hit_accepted);
      received <= received + 1;
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("VECTORS=%s", path)) begin
      $fatal(1, "no +VECTORS=folder given");
    end
    if (!$value$plusargs("COUNT=%d", count)) begin
      $fatal(1, "no +COUNT given");
    end
    $readmemh({path, "/regs.hex"}, regs);
    $readmemh({path, "/grid.hex"}, grid);
    $readmemh({path, "/rays.hex"}, rays);
    hits_file = $fopen({path, "/hits.txt"}, "w");
    if (hits_file == 0) begin
      $fatal(1, "cannot write %s/hits.txt", path);
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    for (int sector = 0; sector < 256; sector++) begin
      @(posedge clk);
      grid_write <= 1'b1;
      grid_address <= sector[7:0];
      grid_data <= grid[sector];
    end
    @(posedge clk);
    grid_write <= 1'b0;

    // one ray per interval, the ray index in the pixel fields
    for (int ray = 0; ray < count; ray++) begin
      @(posedge clk);
      ray_valid <= 1'b1;
      {ray_y, ray_x} <= 32'(ray);
      ray_direction <= rays[ray][65:0];
      ray_last <= ray == count - 1;
      @(posedge clk);
      ray_valid <= 1'b0;
      repeat (svc_pkg::PIXEL_INTERVAL - 2) @(posedge clk);
    end

    fork
      wait (received == count);
      begin
        repeat (2000) @(posedge clk);
      end
    join_any
    repeat (200) @(posedge clk);
    $fclose(hits_file);
    if (received != count) begin
      $display("FAIL: %0d hits for %0d rays", received, count);
      $fatal(1);
    end
    if (misordered != 0) begin
      $display("FAIL: %0d hits out of ray order", misordered);
      $fatal(1);
    end
    $display("%0d hits written to %s/hits.txt", received, path);
    $finish;
  end

endmodule
