module tb_azimuth #(
  parameter int POINT_WIDTH = 29
);

  localparam int SIZE = 1 << 19;
  localparam int LEAD = 64;
  localparam int TURN = 1 << 18;

  logic clk = 1'b0;
  logic signed [POINT_WIDTH-1:0] x = '0;
  logic signed [POINT_WIDTH-1:0] y = '0;
  logic [22:0] major;
  logic major_is_y;
  logic [17:0] angle;

  logic [2*POINT_WIDTH-1:0] points [SIZE];
  logic [2*POINT_WIDTH-1:0] drive [SIZE];
  logic [17:0] record [SIZE];
  int cycle = 0;
  int total;
  int count;

  always #1 clk = !clk;

  svc_azimuth u_azimuth (
    .clk(clk),
    .x(x),
    .y(y),
    .major(major),
    .major_is_y(major_is_y),
    .angle(angle)
  );

  always_ff @(posedge clk) begin
    {x, y} <= drive[cycle];
    record[cycle] <= angle;
    cycle <= cycle + 1;
  end

  function automatic logic near(logic [17:0] value, int target);
    int difference;
    difference = (int'(value) - target + TURN + TURN / 2) % TURN - TURN / 2;
    return difference >= -64 && difference <= 64;
  endfunction

  initial begin
    string path;
    logic signed [POINT_WIDTH-1:0] reach;
    int marker;
    int latency;
    int angles_file;

    if (!$value$plusargs("VECTORS=%s", path)) begin
      $fatal(1, "no +VECTORS=folder given");
    end
    if (!$value$plusargs("COUNT=%d", count)) begin
      $fatal(1, "no +COUNT given");
    end
    if (count + 4 * LEAD > SIZE) begin
      $fatal(1, "%0d points do not fit the bench", count);
    end
    $readmemh({path, "/points.hex"}, points);

    // a half-turn marker between steady points at angle 0 gives the latency
    reach = 1 <<< (POINT_WIDTH - 5);
    marker = LEAD;
    total = count + 4 * LEAD;
    for (int i = 0; i < total; i++) begin
      drive[i] = {reach, POINT_WIDTH'(0)};
    end
    drive[marker] = {-reach, POINT_WIDTH'(0)};
    for (int i = 0; i < count; i++) begin
      drive[2 * LEAD + i] = points[i];
    end

    wait (cycle == total);
    @(posedge clk);

    latency = -1;
    for (int lag = 1; lag < LEAD; lag++) begin
      if (latency < 0 && near(record[marker + lag], TURN / 2)) begin
        latency = lag;
      end
    end
    if (latency < 0) begin
      $fatal(1, "FAIL: the half-turn marker did not reach the angle output within %0d cycles", LEAD);
    end
    if (!near(record[marker + latency - 1], 0) || !near(record[marker + latency + 1], 0)) begin
      $fatal(1, "FAIL: the marker at lag %0d is not a single cycle", latency);
    end

    angles_file = $fopen({path, "/angles.txt"}, "w");
    if (angles_file == 0) begin
      $fatal(1, "cannot write %s/angles.txt", path);
    end
    for (int i = 0; i < count; i++) begin
      logic signed [POINT_WIDTH-1:0] point_x;
      logic signed [POINT_WIDTH-1:0] point_y;
      {point_x, point_y} = points[i];
      $fwrite(angles_file, "%0d %0d %0d\n", point_x, point_y, record[2 * LEAD + i + latency]);
    end
    $fclose(angles_file);
    $display("azimuth latency %0d cycles, %0d angles written to %s/angles.txt", latency, count, path);
    $finish;
  end

endmodule
