`timescale 1ns/1ps

module svc_tb_memory (
  input  logic clk,
  input  logic rst_n,
  input  longint cycle,

  input  logic [39:0] araddr,
  input  logic arvalid,
  output logic arready,
  output logic [127:0] rdata,
  output logic [1:0] rresp,
  output logic rvalid,
  input  logic rready,

  input  logic [39:0] awaddr,
  input  logic awvalid,
  output logic awready,
  input  logic [127:0] wdata,
  input  logic wvalid,
  output logic wready,
  output logic [1:0] bresp,
  output logic bvalid,
  input  logic bready,

  output logic beat_valid,
  output logic [39:0] beat_address,
  output logic [127:0] beat_data
);

  localparam int WORDS = 65536;
  localparam int READ_LIMIT = 64;
  localparam int WRITE_LIMIT = 40;

  logic [127:0] words [0:WORDS-1];

  // settings, written by the bench before reset ends
  int read_latency;
  int read_extra;
  int slow_permille;
  int slow_extra;
  int write_latency;
  int write_extra;
  int address_stall_percent;
  int data_stall_percent;
  int response_gap_percent;
  int read_error_permille;
  int write_error_permille;

  // scripted responses
  bit hold_read;
  bit hold_write;
  bit hold_wdata;
  longint read_release_edge;
  longint write_release_edge;
  logic [1:0] release_response;

  // results
  int failures;
  int reads;
  int writes;
  int read_errors;
  int write_errors;
  int outside;
  int read_peak;
  int write_peak;
  int reads_outstanding;
  int writes_outstanding;

  // queues
  logic [39:0] read_address [$];
  longint read_ready [$];
  logic [1:0] read_response [$];
  logic [39:0] write_address [$];
  logic [127:0] write_data [$];
  longint write_ready [$];
  logic [1:0] write_response [$];

  // ports
  logic arready_port;
  logic awready_port;
  logic wready_port;
  logic rvalid_port;
  logic bvalid_port;
  logic [127:0] rdata_port;
  logic [1:0] rresp_port;
  logic [1:0] bresp_port;
  logic read_valid;
  logic write_valid;
  logic [127:0] read_data;
  logic [1:0] read_resp;
  logic [1:0] write_resp;
  logic arready_next;
  logic awready_next;
  logic wready_next;

  logic ar_waiting;
  logic [39:0] ar_waiting_address;
  logic aw_waiting;
  logic [39:0] aw_waiting_address;
  logic w_waiting;
  logic [127:0] w_waiting_data;

  initial begin
    read_latency = 120;
    read_extra = 0;
    slow_permille = 0;
    slow_extra = 0;
    write_latency = 16;
    write_extra = 0;
    address_stall_percent = 0;
    data_stall_percent = 0;
    response_gap_percent = 0;
    read_error_permille = 0;
    write_error_permille = 0;
    hold_read = 0;
    hold_write = 0;
    hold_wdata = 0;
    read_release_edge = -1;
    write_release_edge = -1;
    release_response = 2'b00;
    failures = 0;
    reads = 0;
    writes = 0;
    read_errors = 0;
    write_errors = 0;
    outside = 0;
    read_peak = 0;
    write_peak = 0;
    reads_outstanding = 0;
    writes_outstanding = 0;
    arready_next = 0;
    awready_next = 0;
    wready_next = 0;
    read_valid = 0;
    read_data = '0;
    read_resp = 2'b00;
    write_valid = 0;
    write_resp = 2'b00;
    arready_port = 0;
    awready_port = 0;
    wready_port = 0;
    rvalid_port = 0;
    bvalid_port = 0;
    rdata_port = '0;
    rresp_port = 2'b00;
    bresp_port = 2'b00;
    beat_valid = 0;
    beat_address = '0;
    beat_data = '0;
    ar_waiting = 0;
    ar_waiting_address = '0;
    aw_waiting = 0;
    aw_waiting_address = '0;
    w_waiting = 0;
    w_waiting_data = '0;
    for (int i = 0; i < WORDS; i++)
      words[i] = '0;
  end

  // ports change at the falling edge, so that flops behind the block's clock gates sample the same values as the rest
  always @(negedge clk) begin
    arready_port <= arready_next;
    awready_port <= awready_next;
    wready_port <= wready_next && !hold_wdata;
    rvalid_port <= read_valid;
    bvalid_port <= write_valid;
    rdata_port <= read_data;
    rresp_port <= read_resp;
    bresp_port <= write_resp;
  end

  // a NoC port that core_rst_n resets takes and gives nothing in reset
  assign arready = rst_n && arready_port;
  assign awready = rst_n && awready_port;
  assign wready = rst_n && wready_port;
  assign rvalid = rst_n && rvalid_port;
  assign bvalid = rst_n && bvalid_port;
  assign rdata = rdata_port;
  assign rresp = rresp_port;
  assign bresp = bresp_port;

  task automatic load(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL memory image %s cannot be read", path);
      failures++;
      return;
    end
    $fclose(file);
    $readmemh(path, words);
  endtask

  function automatic bit inside_memory(input logic [39:0] address);
    return address[39:20] == 0;
  endfunction

  function automatic logic [1:0] draw_error(input int permille);
    if (permille > 0 && $urandom_range(999) < permille)
      return ($urandom_range(1) == 1) ? 2'b11 : 2'b10;
    return 2'b00;
  endfunction

  function automatic bit draw_stall(input int percent);
    return percent > 0 && $urandom_range(99) < percent;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL memory at cycle %0d: %s", cycle, message);
    failures++;
  endtask

  always @(posedge clk) begin
    beat_valid <= 0;

    if (!rst_n) begin
      read_address.delete();
      read_ready.delete();
      read_response.delete();
      write_address.delete();
      write_data.delete();
      write_ready.delete();
      write_response.delete();
      reads_outstanding = 0;
      writes_outstanding = 0;
      read_valid <= 0;
      write_valid <= 0;
      arready_next <= 0;
      awready_next <= 0;
      wready_next <= 0;
      ar_waiting <= 0;
      aw_waiting <= 0;
      w_waiting <= 0;
    end else begin

      // valid and payload held until taken
      if (ar_waiting && !(arvalid && araddr == ar_waiting_address))
        fail($sformatf("read address %h withdrawn before arready", ar_waiting_address));
      if (aw_waiting && !(awvalid && awaddr == aw_waiting_address))
        fail($sformatf("write address %h withdrawn before awready", aw_waiting_address));
      if (w_waiting && !(wvalid && wdata == w_waiting_data))
        fail("write data withdrawn or changed before wready");
      ar_waiting <= arvalid && !arready;
      ar_waiting_address <= araddr;
      aw_waiting <= awvalid && !awready;
      aw_waiting_address <= awaddr;
      w_waiting <= wvalid && !wready;
      w_waiting_data <= wdata;

      // read address
      if (arvalid && arready) begin
        longint ready;
        logic [1:0] response;
        ready = cycle + read_latency;
        if (read_extra > 0)
          ready += $urandom_range(read_extra);
        if (slow_permille > 0 && $urandom_range(999) < slow_permille)
          ready += slow_extra;
        if (read_ready.size() > 0 && read_ready[$] > ready)
          ready = read_ready[$];
        response = draw_error(read_error_permille);
        if (araddr[3:0] != 0)
          fail($sformatf("read address %h not 16-byte aligned", araddr));
        if (!inside_memory(araddr)) begin
          fail($sformatf("read address %h outside the 1 MiB memory", araddr));
          outside++;
          response = 2'b11;
        end
        read_address.push_back(araddr);
        read_ready.push_back(ready);
        read_response.push_back(response);
        reads++;
        reads_outstanding++;
        if (reads_outstanding > read_peak)
          read_peak = reads_outstanding;
        if (reads_outstanding > READ_LIMIT)
          fail($sformatf("%0d reads outstanding, more than %0d", reads_outstanding, READ_LIMIT));
      end

      // write address and data, paired in order
      if (awvalid && awready) begin
        if (awaddr[3:0] != 0)
          fail($sformatf("write address %h not 16-byte aligned", awaddr));
        write_address.push_back(awaddr);
        writes_outstanding++;
        if (writes_outstanding > write_peak)
          write_peak = writes_outstanding;
        if (writes_outstanding > WRITE_LIMIT)
          fail($sformatf("%0d writes outstanding, more than %0d", writes_outstanding, WRITE_LIMIT));
      end
      if (wvalid && wready)
        write_data.push_back(wdata);
      if (write_address.size() > write_ready.size() && write_data.size() > write_ready.size()) begin
        int index;
        logic [39:0] address;
        logic [1:0] response;
        longint ready;
        index = write_ready.size();
        address = write_address[index];
        response = draw_error(write_error_permille);
        if (inside_memory(address))
          words[address[19:4]] = write_data[index];
        else begin
          fail($sformatf("write address %h outside the 1 MiB memory", address));
          outside++;
          response = 2'b11;
        end
        beat_valid <= 1;
        beat_address <= address;
        beat_data <= write_data[index];
        ready = cycle + write_latency;
        if (write_extra > 0)
          ready += $urandom_range(write_extra);
        if (write_ready.size() > 0 && write_ready[$] > ready)
          ready = write_ready[$];
        write_ready.push_back(ready);
        write_response.push_back(response);
        writes++;
      end

      // read data, in order
      if (rvalid && rready) begin
        if (rresp != 2'b00)
          read_errors++;
        void'(read_address.pop_front());
        void'(read_ready.pop_front());
        void'(read_response.pop_front());
        reads_outstanding--;
      end
      if (!rvalid || rready) begin
        bit present;
        present = read_address.size() > 0 && read_ready[0] <= cycle + 1 && !hold_read && !draw_stall(response_gap_percent);
        if (read_address.size() > 0 && read_release_edge == cycle + 1)
          present = 1;
        if (present) begin
          logic [39:0] address;
          address = read_address[0];
          read_valid <= 1;
          read_data <= inside_memory(address) ? words[address[19:4]] : '0;
          read_resp <= (read_release_edge == cycle + 1) ? release_response : read_response[0];
        end else begin
          read_valid <= 0;
        end
      end

      // write response, in order
      if (bvalid && bready) begin
        if (bresp != 2'b00)
          write_errors++;
        void'(write_address.pop_front());
        void'(write_data.pop_front());
        void'(write_ready.pop_front());
        void'(write_response.pop_front());
        writes_outstanding--;
      end
      if (!bvalid || bready) begin
        bit present;
        present = write_ready.size() > 0 && write_ready[0] <= cycle + 1 && !hold_write && !draw_stall(response_gap_percent);
        if (write_ready.size() > 0 && write_release_edge == cycle + 1)
          present = 1;
        if (present) begin
          write_valid <= 1;
          write_resp <= (write_release_edge == cycle + 1) ? release_response : write_response[0];
        end else begin
          write_valid <= 0;
        end
      end

      // ready for the next cycle
      arready_next <= !draw_stall(address_stall_percent);
      awready_next <= !draw_stall(address_stall_percent);
      wready_next <= !draw_stall(data_stall_percent);
    end
  end

endmodule
