`timescale 1ns/1ps

module svc_tb_checker (
  input  logic clk,
  input  longint cycle,
  input  logic beat_valid,
  input  logic [39:0] beat_address,
  input  logic [127:0] beat_data
);

  localparam int ENTRIES = 131072;

  // {end marker, view, byte address, data}
  logic [176:0] expected [0:ENTRIES-1];
  int count;
  int index_of [logic [47:0]];
  bit seen [0:ENTRIES-1];

  // set by the bench
  int view;
  bit view_open;

  // NO_CAMERA and REJECTED of each view, and its AXI reads where the case gives them, from the comment lines
  bit [1:0] flags [int];
  int reads [int];

  int failures;
  int written;
  longint beat_edges [$];
  int beat_views [$];

  initial begin
    count = 0;
    view = 0;
    view_open = 0;
    failures = 0;
    written = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      expected[i] = {1'b1, 176'd0};
      seen[i] = 0;
    end
  end

  task automatic fail(input string message);
    if (failures < 20)
      $display("BENCH FAIL output at cycle %0d: %s", cycle, message);
    failures++;
  endtask

  task automatic load(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL expected beats %s cannot be read", path);
      failures++;
      return;
    end
    while (!$feof(file)) begin
      string line;
      int number;
      int no_camera;
      int rejected;
      void'($fgets(line, file));
      if (line.len() > 8 && line.substr(0, 7) == "// view " && $sscanf(line.substr(8, line.len() - 1), "%d", number) == 1) begin
        no_camera = field(line, "NO_CAMERA ");
        rejected = field(line, "REJECTED ");
        if (no_camera < 0 || rejected < 0)
          fail($sformatf("expected.hex: no flags in '%s'", line));
        flags[number] = {rejected[0], no_camera[0]};
        if (field(line, "READS ") >= 0)
          reads[number] = field(line, "READS ");
      end
    end
    $fclose(file);
    $readmemh(path, expected);
    count = 0;
    while (count < ENTRIES && !expected[count][176]) begin
      logic [47:0] key;
      key = expected[count][175:128];
      if (index_of.exists(key))
        fail($sformatf("expected.hex repeats view %0d address %h", key[47:40], key[39:0]));
      index_of[key] = count;
      count++;
    end
    if (count == ENTRIES)
      fail("expected.hex is larger than the bench holds");
  endtask

  // the number after a label in a line, or -1
  function automatic int field(input string line, input string label);
    int value;
    for (int i = 0; i + label.len() < line.len(); i++)
      if (line.substr(i, i + label.len() - 1) == label && $sscanf(line.substr(i + label.len(), line.len() - 1), "%d", value) == 1)
        return value;
    return -1;
  endfunction

  function automatic int beats_of(input int number);
    int total;
    total = 0;
    for (int i = 0; i < count; i++)
      if (expected[i][175:168] == number[7:0])
        total++;
    return total;
  endfunction

  // a reset abandons the views seen so far
  task automatic restart();
    for (int i = 0; i < count; i++)
      seen[i] = 0;
    beat_edges.delete();
    beat_views.delete();
  endtask

  task automatic check_view(input int number);
    int missing;
    int total;
    missing = 0;
    total = 0;
    for (int i = 0; i < count; i++) begin
      if (expected[i][175:168] == number[7:0]) begin
        total++;
        if (!seen[i]) begin
          if (missing < 5)
            fail($sformatf("view %0d beat at %h never written", number, expected[i][167:128]));
          missing++;
        end
      end
    end
    if (missing > 0)
      fail($sformatf("view %0d: %0d of %0d beats missing", number, missing, total));
    else
      $display("view %0d: %0d beats checked at cycle %0d", number, total, cycle);
  endtask

  always @(posedge clk) begin
    if (beat_valid) begin
      logic [47:0] key;
      key = {view[7:0], beat_address};
      written++;
      beat_edges.push_back(cycle);
      beat_views.push_back(view);
      if (!view_open)
        fail($sformatf("write to %h while no view runs", beat_address));
      else if (!index_of.exists(key))
        fail($sformatf("view %0d write to %h, which the view does not write", view, beat_address));
      else begin
        int index;
        index = index_of[key];
        if (seen[index])
          fail($sformatf("view %0d writes %h twice", view, beat_address));
        else if (expected[index][127:0] != beat_data)
          fail($sformatf("view %0d beat at %h is %h, expected %h", view, beat_address, beat_data, expected[index][127:0]));
        seen[index] = 1;
      end
    end
  end

endmodule
