// Line streamer

module line_streamer #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         queue_push,
  input  logic [1:0]   queue_kind,
  input  logic [4:0]   queue_ctx,
  input  logic         queue_first,
  input  logic         queue_last,
  input  logic [57:0]  queue_src_line,
  input  logic [51:0]  queue_page_b,
  input  logic [6:0]   queue_lines_a,
  input  logic [6:0]   queue_src_lines,
  input  logic [5:0]   queue_src_offset,
  input  logic [5:0]   queue_src_last,
  input  logic [57:0]  queue_dst_line,
  input  logic [5:0]   queue_dst_offset,
  input  logic [5:0]   queue_dst_last,
  input  logic [6:0]   queue_dst_lines,
  input  logic [50:0]  queue_src_va_line,
  input  logic [2:0]   queue_status,
  input  logic [56:0]  queue_fault_va,
  input  logic [15:0]  queue_tag,
  output logic         queue_pop,

  input  logic         alloc_ready,
  input  logic [5:0]   alloc_tag,
  output logic         alloc_valid,
  output logic [4:0]   alloc_ctx,
  output logic [6:0]   alloc_slot,
  output logic [5:0]   alloc_rotate,
  output logic [5:0]   alloc_first,
  output logic [5:0]   alloc_last,
  input  logic [31:0]  under_limit,
  input  logic [7:0]   retire_pointer,

  output logic         line_req_valid,
  input  logic         line_req_ready,
  output logic [57:0]  line_req_addr,
  output logic [5:0]   line_req_tag,
  output logic         sent_valid,
  output logic [5:0]   sent_tag,

  output logic         record_valid,
  input  logic         record_ready,
  output logic [1:0]   record_kind,
  output logic [4:0]   record_ctx,
  output logic         record_copy_first,
  output logic         record_copy_last,
  output logic [6:0]   record_first_slot,
  output logic [6:0]   record_src_lines,
  output logic [5:0]   record_src_offset,
  output logic [5:0]   record_dst_offset,
  output logic [5:0]   record_dst_last,
  output logic [6:0]   record_dst_lines,
  output logic [57:0]  record_dst_line,
  output logic [5:0]   record_rotate,
  output logic [50:0]  record_src_va_line,
  output logic [2:0]   record_status,
  output logic [56:0]  record_fault_va,
  output logic [15:0]  record_tag
);

  localparam int INDEX = $clog2(QUEUE_DEPTH);
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [8:0] READ_DRAIN = 9'd260;

  // Chunk queue, markers packed into the wide fields
  logic [1:0]   entry_kind      [QUEUE_DEPTH];
  logic [4:0]   entry_ctx       [QUEUE_DEPTH];
  logic         entry_first     [QUEUE_DEPTH];
  logic         entry_last      [QUEUE_DEPTH];
  logic [57:0]  entry_wide_a    [QUEUE_DEPTH];
  logic [51:0]  entry_wide_b    [QUEUE_DEPTH];
  logic [6:0]   entry_lines_a   [QUEUE_DEPTH];
  logic [6:0]   entry_src_lines [QUEUE_DEPTH];
  logic [5:0]   entry_src_offset[QUEUE_DEPTH];
  logic [5:0]   entry_src_last  [QUEUE_DEPTH];
  logic [57:0]  entry_dst_line  [QUEUE_DEPTH];
  logic [5:0]   entry_dst_offset[QUEUE_DEPTH];
  logic [5:0]   entry_dst_last  [QUEUE_DEPTH];
  logic [6:0]   entry_dst_lines [QUEUE_DEPTH];
  logic [50:0]  entry_src_va    [QUEUE_DEPTH];
  logic [INDEX:0] write_pointer;
  logic [INDEX:0] read_pointer;
  logic [INDEX-1:0] head;
  logic         head_valid;
  logic         head_data;

  // Current chunk
  logic         stream_active;
  logic [4:0]   stream_ctx;
  logic [6:0]   stream_left;
  logic [6:0]   stream_page_a_left;
  logic [57:0]  stream_line;
  logic [51:0]  stream_page_b;
  logic [5:0]   stream_rotate;
  logic         stream_first_line;
  logic [5:0]   stream_src_offset;
  logic [5:0]   stream_src_last;
  logic         stream_final;

  logic [7:0]   alloc_pointer;
  logic [7:0]   staging_used;
  logic         slot_free;
  logic [8:0]   drain_count;
  logic         request_ready;
  logic         issue;
  logic         load;

  // Fill the queue
  assign head       = read_pointer[INDEX-1:0];
  assign head_valid = write_pointer != read_pointer;
  assign head_data  = entry_kind[head] == KIND_DATA;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      entry_kind[write_pointer[INDEX-1:0]]       <= queue_kind;
      entry_ctx[write_pointer[INDEX-1:0]]        <= queue_ctx;
      entry_first[write_pointer[INDEX-1:0]]      <= queue_first;
      entry_last[write_pointer[INDEX-1:0]]       <= queue_last;
      entry_lines_a[write_pointer[INDEX-1:0]]    <= queue_lines_a;
      entry_src_lines[write_pointer[INDEX-1:0]]  <= queue_src_lines;
      entry_src_offset[write_pointer[INDEX-1:0]] <= queue_src_offset;
      entry_src_last[write_pointer[INDEX-1:0]]   <= queue_src_last;
      entry_dst_line[write_pointer[INDEX-1:0]]   <= queue_dst_line;
      entry_dst_offset[write_pointer[INDEX-1:0]] <= queue_dst_offset;
      entry_dst_last[write_pointer[INDEX-1:0]]   <= queue_dst_last;
      entry_dst_lines[write_pointer[INDEX-1:0]]  <= queue_dst_lines;
      entry_src_va[write_pointer[INDEX-1:0]]     <= queue_src_va_line;
      if (queue_kind == KIND_DATA) begin
        entry_wide_a[write_pointer[INDEX-1:0]] <= queue_src_line;
        entry_wide_b[write_pointer[INDEX-1:0]] <= queue_page_b;
      end else begin
        entry_wide_a[write_pointer[INDEX-1:0]] <= {1'b0, queue_fault_va};
        entry_wide_b[write_pointer[INDEX-1:0]] <= {33'd0, queue_status, queue_tag};
      end
    end
  end

  // Start the head chunk as the current one finishes, sending its record ahead of its reads
  // The first slot is the one after the current chunk's last, so the record can leave before the first read.
  assign stream_final = stream_active && stream_left == 7'd1;
  assign load         = head_valid && record_ready && (!head_data || !stream_active || (stream_final && issue));
  assign queue_pop    = load;

  assign record_valid       = head_valid && (!head_data || !stream_active || (stream_final && issue));
  assign record_kind        = entry_kind[head];
  assign record_ctx         = entry_ctx[head];
  assign record_copy_first  = entry_first[head];
  assign record_copy_last   = entry_last[head];
  assign record_first_slot  = alloc_pointer[6:0] + 7'(issue);
  assign record_src_lines   = entry_src_lines[head];
  assign record_src_offset  = entry_src_offset[head];
  assign record_dst_offset  = entry_dst_offset[head];
  assign record_dst_last    = entry_dst_last[head];
  assign record_dst_lines   = entry_dst_lines[head];
  assign record_dst_line    = entry_dst_line[head];
  assign record_rotate      = entry_dst_offset[head] - entry_src_offset[head];
  assign record_src_va_line = entry_src_va[head];
  assign record_status      = entry_wide_b[head][18:16];
  assign record_fault_va    = entry_wide_a[head][56:0];
  assign record_tag         = entry_wide_b[head][15:0];

  // Issue one read per cycle
  assign staging_used  = alloc_pointer - retire_pointer;
  assign slot_free     = staging_used != 8'd128;
  assign issue         = stream_active && drain_count == 9'd0 && alloc_ready && slot_free
                      && under_limit[stream_ctx] && request_ready;

  assign alloc_valid  = issue;
  assign alloc_ctx    = stream_ctx;
  assign alloc_slot   = alloc_pointer[6:0];
  assign alloc_rotate = stream_rotate;
  assign alloc_first  = stream_first_line ? stream_src_offset : 6'd0;
  assign alloc_last   = stream_left == 7'd1 ? stream_src_last : 6'd63;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      alloc_pointer <= '0;
    end else begin
      if (load && head_data) begin
        stream_active <= 1'b1;
      end else if (stream_final && issue) begin
        stream_active <= 1'b0;
      end
      if (issue) begin
        alloc_pointer <= alloc_pointer + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && head_data) begin
      stream_ctx         <= entry_ctx[head];
      stream_left        <= entry_src_lines[head];
      stream_page_a_left <= entry_lines_a[head];
      stream_line        <= entry_wide_a[head];
      stream_page_b      <= entry_wide_b[head];
      stream_rotate      <= entry_dst_offset[head] - entry_src_offset[head];
      stream_first_line  <= 1'b1;
      stream_src_offset  <= entry_src_offset[head];
      stream_src_last    <= entry_src_last[head];
    end else if (issue) begin
      stream_left        <= stream_left - 7'd1;
      stream_page_a_left <= stream_page_a_left - 7'd1;
      stream_first_line  <= 1'b0;
      if (stream_page_a_left == 7'd1) begin
        stream_line <= {stream_page_b, 6'd0};
      end else begin
        stream_line[5:0] <= stream_line[5:0] + 6'd1;
      end
    end
  end

  // Hold reads back after a core reset until every earlier return has arrived
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= READ_DRAIN;
    end else if (drain_count != 9'd0) begin
      drain_count <= drain_count - 9'd1;
    end
  end

  // Request port
  output_buffer #(
    .WIDTH (64)
  ) u_request_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (issue),
    .in_ready  (request_ready),
    .in_data   ({stream_line, alloc_tag}),
    .out_valid (line_req_valid),
    .out_ready (line_req_ready),
    .out_data  ({line_req_addr, line_req_tag})
  );

  // Tell the tracker which read the slice has taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= line_req_valid && line_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    sent_tag <= line_req_tag;
  end

  // Check the queue bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      queue_not_full : assert (!queue_push || (write_pointer ^ read_pointer) != {1'b1, {INDEX{1'b0}}});
      pop_when_valid : assert (!queue_pop || head_valid);
    end
  end

endmodule
