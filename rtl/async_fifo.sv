// Clock-crossing FIFO

module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             write_clk,
  input  logic             write_hold,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_hold,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int INDEX = $clog2(DEPTH);
  localparam int POINTER = INDEX + 1;

  logic [WIDTH-1:0]   memory [DEPTH];

  logic [POINTER-1:0] write_binary;
  logic [POINTER-1:0] write_gray;
  logic [POINTER-1:0] write_binary_next;
  logic [POINTER-1:0] read_gray_seen;
  logic               write_clear;
  logic               write_running;
  logic               write_seen;
  logic               write_start;
  logic               read_clear_seen;
  logic               write_full;
  logic               push;

  logic [POINTER-1:0] read_binary;
  logic [POINTER-1:0] read_gray;
  logic [POINTER-1:0] read_binary_next;
  logic [POINTER-1:0] write_gray_seen;
  logic               read_clear;
  logic               read_running;
  logic               read_seen;
  logic               read_start;
  logic               write_clear_seen;
  logic               read_empty;
  logic               pop;

  // Synchronize the far pointers and clear flags
  // These have no reset. The clear handshake brings them to zero, and it must run while the resets are held.
  for (genvar b = 0; b < POINTER; b++) begin : g_pointer_sync
    bit_sync u_read_gray_sync (
      .clk   (write_clk),
      .rst_n (1'b1),
      .in    (read_gray[b]),
      .out   (read_gray_seen[b])
    );

    bit_sync u_write_gray_sync (
      .clk   (read_clk),
      .rst_n (1'b1),
      .in    (write_gray[b]),
      .out   (write_gray_seen[b])
    );
  end

  bit_sync u_read_clear_sync (
    .clk   (write_clk),
    .rst_n (1'b1),
    .in    (read_clear),
    .out   (read_clear_seen)
  );

  bit_sync u_write_clear_sync (
    .clk   (read_clk),
    .rst_n (1'b1),
    .in    (write_clear),
    .out   (write_clear_seen)
  );

  // Write side clear handshake
  // A side clears its pointer only once the far side is seen stopped, drops its flag only after that,
  // and runs again only once the far flag has dropped too.
  assign write_start = write_hold || (write_running && read_clear_seen);

  always_ff @(posedge write_clk) begin
    if (write_start) begin
      write_clear <= 1'b1;
    end else if (write_clear && write_seen) begin
      write_clear <= 1'b0;
    end
    write_seen    <= write_clear && (write_seen || read_clear_seen);
    write_running <= !write_clear && !write_start && (write_running || !read_clear_seen);
  end

  // Push
  assign write_full  = write_gray == {~read_gray_seen[POINTER-1:POINTER-2], read_gray_seen[POINTER-3:0]};
  assign write_ready = write_running && !write_full;
  assign push        = write_valid && write_ready;

  assign write_binary_next = write_binary + POINTER'(1);

  always_ff @(posedge write_clk) begin
    if (write_clear && (write_seen || read_clear_seen)) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      memory[write_binary[INDEX-1:0]] <= write_data;
    end
  end

  // Read side clear handshake
  assign read_start = read_hold || (read_running && write_clear_seen);

  always_ff @(posedge read_clk) begin
    if (read_start) begin
      read_clear <= 1'b1;
    end else if (read_clear && read_seen) begin
      read_clear <= 1'b0;
    end
    read_seen    <= read_clear && (read_seen || write_clear_seen);
    read_running <= !read_clear && !read_start && (read_running || !write_clear_seen);
  end

  // Pop
  assign read_empty = read_gray == write_gray_seen;
  assign read_valid = read_running && !read_empty;
  assign pop        = read_valid && read_ready;
  assign read_data  = memory[read_binary[INDEX-1:0]];

  assign read_binary_next = read_binary + POINTER'(1);

  always_ff @(posedge read_clk) begin
    if (read_clear && (read_seen || write_clear_seen)) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
