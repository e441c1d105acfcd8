module svc_async_fifo #(
  parameter int WIDTH = 24
) (
  input  logic write_clock,
  input  logic write_reset,
  input  logic write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic write_ready,

  input  logic read_clock,
  input  logic read_reset,
  input  logic read_pop,
  output logic read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] REQUEST = 2'd2;

  logic [1:0] write_state;
  logic [1:0] read_state;
  logic write_request;
  logic read_request;
  logic write_acknowledge;
  logic read_acknowledge;
  logic write_request_seen;
  logic read_request_seen;
  logic write_acknowledge_seen;
  logic read_acknowledge_seen;
  logic write_hold;
  logic read_hold;
  logic write_clear;
  logic read_clear;

  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_seen;
  logic [3:0] read_gray_seen;
  logic full;
  logic empty;

  logic [WIDTH-1:0] memory [8];

  // reset handshake crossings
  svc_sync u_read_request_sync (
    .clk(write_clock),
    .d(read_request),
    .q(read_request_seen)
  );

  svc_sync u_read_acknowledge_sync (
    .clk(write_clock),
    .d(read_acknowledge),
    .q(read_acknowledge_seen)
  );

  svc_sync u_write_request_sync (
    .clk(read_clock),
    .d(write_request),
    .q(write_request_seen)
  );

  svc_sync u_write_acknowledge_sync (
    .clk(read_clock),
    .d(write_acknowledge),
    .q(write_acknowledge_seen)
  );

  // A side raises its request only after the acknowledge of its previous request has fallen,
  // and drops it only once the other side acknowledges with its pointer cleared. A reset that
  // one side alone sampled therefore always clears both pointers. A request already raised is
  // kept through a new reset, because the other side may have cleared its pointer for it.
  // An unknown state goes to PENDING, so the state is known after power-up.
  always_ff @(posedge write_clock) begin
    case (write_state)
      IDLE: begin
        if (write_reset) begin
          write_state <= PENDING;
        end
      end
      PENDING: begin
        if (!write_reset && !read_acknowledge_seen) begin
          write_state <= REQUEST;
        end
      end
      REQUEST: begin
        if (read_acknowledge_seen) begin
          write_state <= IDLE;
        end
      end
      default: begin
        write_state <= PENDING;
      end
    endcase
  end

  always_ff @(posedge read_clock) begin
    case (read_state)
      IDLE: begin
        if (read_reset) begin
          read_state <= PENDING;
        end
      end
      PENDING: begin
        if (!read_reset && !write_acknowledge_seen) begin
          read_state <= REQUEST;
        end
      end
      REQUEST: begin
        if (write_acknowledge_seen) begin
          read_state <= IDLE;
        end
      end
      default: begin
        read_state <= PENDING;
      end
    endcase
  end

  assign write_request = write_state == REQUEST;
  assign read_request = read_state == REQUEST;

  // The acknowledge rises in the same edge that clears the pointer. A side in reset sends none,
  // so the other side's state is known when that reset ends.
  always_ff @(posedge write_clock) begin
    write_acknowledge <= !write_reset && read_request_seen;
  end

  always_ff @(posedge read_clock) begin
    read_acknowledge <= !read_reset && write_request_seen;
  end

  // hold and pointer clear
  // A side's own reset holds it but leaves its pointer alone, since the other side may still be
  // reading that pointer. A pointer is cleared only while the other side is held. The registered
  // acknowledge keeps a side held one cycle after the other side's request falls, because that
  // fall and the other side's pointer clear leave in the same edge.
  assign write_hold = write_reset || write_state != IDLE || read_request_seen || write_acknowledge;
  assign read_hold = read_reset || read_state != IDLE || write_request_seen || read_acknowledge;
  assign write_clear = read_request_seen || (write_request && read_acknowledge_seen);
  assign read_clear = write_request_seen || (read_request && write_acknowledge_seen);

  // write side
  assign write_binary_next = write_binary + 4'd1;
  assign full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign write_ready = !write_hold && !full;

  always_ff @(posedge write_clock) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_valid && write_ready) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clock) begin
    if (write_valid && write_ready) begin
      memory[write_binary[2:0]] <= write_data;
    end
  end

  svc_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk(write_clock),
    .d(read_gray),
    .q(read_gray_seen)
  );

  // read side
  assign read_binary_next = read_binary + 4'd1;
  assign empty = read_gray == write_gray_seen;
  assign read_valid = !read_hold && !empty;
  assign read_data = memory[read_binary[2:0]];

  always_ff @(posedge read_clock) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_pop && read_valid) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  svc_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk(read_clock),
    .d(write_gray),
    .q(write_gray_seen)
  );

endmodule
