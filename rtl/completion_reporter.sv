// Completion reporter

module completion_reporter #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load_done,
  input  logic [4:0]   load_done_ctx,
  input  logic         chunk_push,
  input  logic [1:0]   chunk_push_kind,
  input  logic [4:0]   chunk_push_ctx,
  input  logic [31:0]  pending,

  input  logic         event_valid,
  input  logic [4:0]   event_ctx,
  input  logic [6:0]   event_bytes,
  input  logic         event_chunk_done,
  input  logic         event_copy_done,
  input  logic         event_abort,
  input  logic [2:0]   event_status,
  input  logic [56:0]  event_va,
  input  logic         event_inval,
  input  logic [15:0]  event_tag,

  output logic         abort_stop_valid,
  output logic [4:0]   abort_stop_ctx,

  input  logic         reject_valid,
  output logic         reject_ready,
  input  logic [15:0]  reject_tag,

  input  logic         inval_start,
  output logic         inval_credit,

  output logic         note_valid,
  input  logic         note_ready,
  output logic [4:0]   note_ctx,
  output logic [1:0]   note_status,
  output logic [56:0]  note_va,

  output logic         hold_grant,
  output logic         tag_read_valid,
  output logic [4:0]   tag_read_ctx,
  input  logic [56:0]  read_src,
  input  logic [1:0]   read_status,
  input  logic [15:0]  read_tag,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [107:0] cpl_data,
  output logic         release_valid,
  output logic [4:0]   release_ctx
);

  localparam int INDEX = $clog2(QUEUE_DEPTH);
  localparam int ENTRY = 114;
  localparam logic [2:0] STATUS_REJECTED = 3'd4;
  localparam logic [2:0] STATUS_INVAL    = 3'd5;
  localparam logic [1:0] KIND_INVAL      = 2'd2;

  localparam int NOTES = 4;

  localparam logic [1:0] BUILD_IDLE    = 2'd0;
  localparam logic [1:0] BUILD_REQUEST = 2'd1;
  localparam logic [1:0] BUILD_READ    = 2'd2;
  localparam logic [1:0] BUILD_PUSH    = 2'd3;

  // Per-context state
  logic [31:0]  busy;
  logic [31:0]  ended;
  logic [31:0]  queued;
  logic [31:0]  aborted;
  logic [31:0]  bytes      [32];
  logic [4:0]   chunks     [32];
  logic [31:0]  done;
  logic [31:0]  done_first;
  logic [4:0]   done_ctx;
  logic         done_found;

  // Registered chunk push and write-side event
  logic         push_seen;
  logic [4:0]   push_seen_ctx;
  logic         seen_valid;
  logic [4:0]   seen_ctx;
  logic [6:0]   seen_bytes;
  logic         seen_chunk_done;
  logic         seen_copy_done;
  logic         seen_abort;
  logic [2:0]   seen_status;
  logic [56:0]  seen_va;
  logic         seen_inval;
  logic [15:0]  seen_tag;

  // Order of ended copies
  logic [4:0]   order      [32];
  logic [5:0]   order_write;
  logic [5:0]   order_read;
  logic         order_valid;

  // Record builder
  logic [1:0]   build_state;
  logic [4:0]   build_ctx;
  logic [31:0]  build_bytes;
  logic         build_aborted;
  logic [107:16] build_record;
  logic         build_start;
  logic         build_push;
  logic         build_fresh;
  logic [15:0]  held_tag;
  logic [56:0]  held_src;
  logic [1:0]   held_status;
  logic [15:0]  entry_tag;
  logic [56:0]  entry_src;
  logic [1:0]   entry_status;
  logic         seen_inval_event;

  // Abort notes waiting for the context table
  logic [4:0]   note_entry_ctx    [NOTES];
  logic [1:0]   note_entry_status [NOTES];
  logic [56:0]  note_entry_va     [NOTES];
  logic [2:0]   note_write;
  logic [2:0]   note_read;
  logic         note_push;
  logic         note_pop;

  // Completion queue
  logic [ENTRY-1:0] queue_entry [QUEUE_DEPTH];
  logic [INDEX:0]   queue_write;
  logic [INDEX:0]   queue_read;
  logic [INDEX:0]   queue_count;
  logic [1:0]       reserved;
  logic [INDEX+1:0] space;
  logic             push;
  logic [ENTRY-1:0] push_entry;
  logic             pop;
  logic             queue_valid;
  logic             port_ready;
  logic             port_valid;
  logic [ENTRY-1:0] port_entry;

  // Register the chunk queue push
  // The count rises a cycle after the scheduler's pending bit falls, so the context of that push is held back from completion meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_seen <= 1'b0;
    end else begin
      push_seen <= chunk_push && chunk_push_kind != KIND_INVAL;
    end
  end

  always_ff @(posedge clk) begin
    push_seen_ctx <= chunk_push_ctx;
  end

  // Register the write-side event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_valid <= 1'b0;
    end else begin
      seen_valid <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    seen_ctx        <= event_ctx;
    seen_bytes      <= event_bytes;
    seen_chunk_done <= event_chunk_done;
    seen_copy_done  <= event_copy_done;
    seen_abort      <= event_abort;
    seen_status     <= event_status;
    seen_va         <= event_va;
    seen_inval      <= event_inval;
    seen_tag        <= event_tag;
  end

  // Stop the scheduler for an aborting copy
  assign abort_stop_valid = seen_valid && seen_abort && !seen_inval;
  assign abort_stop_ctx   = seen_ctx;

  // Count bytes and chunks per context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy   <= '0;
      ended  <= '0;
      queued <= '0;
      for (int c = 0; c < 32; c++) begin
        chunks[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 32; c++) begin
        logic [4:0] count;
        count = chunks[c];
        if (push_seen && push_seen_ctx == 5'(c)) begin
          count = count + 5'd1;
        end
        if (seen_valid && !seen_inval && seen_chunk_done && seen_ctx == 5'(c)) begin
          count = count - 5'd1;
        end
        chunks[c] <= count;
      end
      if (seen_valid && !seen_inval && (seen_copy_done || seen_abort)) begin
        ended[seen_ctx] <= 1'b1;
      end
      if (done_found) begin
        queued[done_ctx] <= 1'b1;
      end
      if (build_push) begin
        busy[build_ctx] <= 1'b0;
      end
      if (load_done) begin
        busy[load_done_ctx]   <= 1'b1;
        ended[load_done_ctx]  <= 1'b0;
        queued[load_done_ctx] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_done) begin
      bytes[load_done_ctx] <= '0;
    end
    if (seen_valid && !seen_inval) begin
      bytes[seen_ctx] <= bytes[seen_ctx] + 32'(seen_bytes);
    end
  end

  // Park the abort status and address in the copy's context entry
  // The scheduler no longer writes a stopped context, so the note is the entry's last write before the record.
  assign note_push = seen_valid && !seen_inval && seen_abort && !ended[seen_ctx];
  assign note_pop  = note_valid && note_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      note_write <= '0;
      note_read  <= '0;
      aborted    <= '0;
    end else begin
      if (note_push) begin
        note_write       <= note_write + 3'd1;
        aborted[seen_ctx] <= 1'b1;
      end
      if (note_pop) begin
        note_read <= note_read + 3'd1;
      end
      if (load_done) begin
        aborted[load_done_ctx] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (note_push) begin
      note_entry_ctx[note_write[1:0]]    <= seen_ctx;
      note_entry_status[note_write[1:0]] <= seen_status[1:0];
      note_entry_va[note_write[1:0]]     <= seen_va;
    end
  end

  assign note_valid  = note_write != note_read;
  assign note_ctx    = note_entry_ctx[note_read[1:0]];
  assign note_status = note_entry_status[note_read[1:0]];
  assign note_va     = note_entry_va[note_read[1:0]];

  assign seen_inval_event = seen_valid && seen_inval;

  // Queue a copy once nothing of it is left anywhere
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      done[c] = busy[c] && ended[c] && !queued[c] && chunks[c] == 5'd0 && !pending[c]
             && !(push_seen && push_seen_ctx == 5'(c));
    end
  end

  assign done_first = done & ~(done - 32'd1);
  assign done_found = |done;

  always_comb begin
    done_ctx = '0;
    for (int c = 0; c < 32; c++) begin
      if (done_first[c]) begin
        done_ctx = done_ctx | 5'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
    end else if (done_found) begin
      order_write <= order_write + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (done_found) begin
      order[order_write[4:0]] <= done_ctx;
    end
  end

  assign order_valid = order_write != order_read;

  // Build a copy record, reading its tag from the context table
  assign space       = (INDEX+2)'(QUEUE_DEPTH) - (INDEX+2)'(queue_count) - (INDEX+2)'(reserved)
                     - (INDEX+2)'(build_state != BUILD_IDLE);
  assign build_start = build_state == BUILD_IDLE && order_valid && space != '0 && !note_valid;
  assign build_push  = build_state == BUILD_PUSH && !seen_inval_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_state <= BUILD_IDLE;
      order_read  <= '0;
    end else begin
      case (build_state)
        BUILD_IDLE: begin
          if (build_start) begin
            build_state <= BUILD_REQUEST;
            order_read  <= order_read + 6'd1;
          end
        end
        BUILD_REQUEST: begin
          build_state <= BUILD_READ;
        end
        BUILD_READ: begin
          build_state <= BUILD_PUSH;
        end
        default: begin
          if (build_push) begin
            build_state <= BUILD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (build_start) begin
      build_ctx <= order[order_read[4:0]];
    end
    if (build_state == BUILD_READ) begin
      build_bytes   <= bytes[build_ctx];
      build_aborted <= aborted[build_ctx];
    end
  end

  // Keep the context entry after its read
  // An invalidation record can hold the push while the scheduler reads another context, which replaces
  // the table's output, so the entry is taken from the table only in the first cycle of the push state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_fresh <= 1'b0;
    end else begin
      build_fresh <= build_state == BUILD_READ;
    end
  end

  always_ff @(posedge clk) begin
    if (build_fresh) begin
      held_tag    <= read_tag;
      held_src    <= read_src;
      held_status <= read_status;
    end
  end

  assign entry_tag    = build_fresh ? read_tag : held_tag;
  assign entry_src    = build_fresh ? read_src : held_src;
  assign entry_status = build_fresh ? read_status : held_status;

  // An aborted copy's status and address come back from its context entry with the tag
  always_comb begin
    build_record = {57'd0, build_bytes, 3'd0};
    if (build_aborted) begin
      build_record = {entry_src, build_bytes, 1'b0, entry_status};
    end
  end

  // Hold the scheduler's grants so that a note or a tag read finds the context table free
  assign hold_grant     = build_state == BUILD_REQUEST || note_valid;
  assign tag_read_valid = build_state == BUILD_READ;
  assign tag_read_ctx   = build_ctx;

  // Fill the completion queue, invalidation records first
  assign inval_credit = reserved != 2'd2 && space > (INDEX+2)'(build_start);
  assign reject_ready = !seen_inval_event && !build_push && space > (INDEX+2)'(build_start);

  always_comb begin
    push       = 1'b0;
    push_entry = {1'b0, 5'd0, 57'd0, 32'd0, STATUS_REJECTED, reject_tag};
    if (seen_inval_event) begin
      push       = 1'b1;
      push_entry = {1'b0, 5'd0, 57'd0, 32'd0, STATUS_INVAL, seen_tag};
    end else if (build_push) begin
      push       = 1'b1;
      push_entry = {1'b1, build_ctx, build_record, entry_tag};
    end else if (reject_valid && reject_ready) begin
      push = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      reserved    <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + (INDEX+1)'(push) - (INDEX+1)'(pop);
      reserved    <= reserved + 2'(inval_start) - 2'(seen_inval_event);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_entry[queue_write[INDEX-1:0]] <= push_entry;
    end
  end

  assign queue_valid = queue_count != '0;
  assign pop         = queue_valid && port_ready;

  // Completion port
  port_buffer #(
    .WIDTH (ENTRY),
    .LANES (2)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (queue_valid),
    .in_ready  (port_ready),
    .in_data   (queue_entry[queue_read[INDEX-1:0]]),
    .out_valid (port_valid),
    .out_ready (cpl_ready),
    .out_data  (port_entry)
  );

  assign cpl_valid     = port_valid;
  assign cpl_data      = port_entry[107:0];
  assign release_valid = port_valid && cpl_ready && port_entry[113];
  assign release_ctx   = port_entry[112:108];

  // Check the queue bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      abort_status_fits : assert (!note_push || !seen_status[2]);
      notes_not_full : assert (!note_push || (note_write ^ note_read) != 3'b100);
      queue_not_full : assert (!push || queue_count != (INDEX+1)'(QUEUE_DEPTH));
      inval_reserved : assert (!seen_inval_event || reserved != 2'd0);
    end
  end

endmodule
