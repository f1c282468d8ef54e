// Write datapath

module write_datapath
  import secded_pkg::*;
#(
  parameter int CHUNK_FIFO_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         chunk_valid,
  output logic         chunk_ready,
  input  logic [1:0]   chunk_kind,
  input  logic [4:0]   chunk_ctx,
  input  logic         chunk_copy_first,
  input  logic         chunk_copy_last,
  input  logic [6:0]   chunk_first_slot,
  input  logic [6:0]   chunk_src_lines,
  input  logic [5:0]   chunk_src_offset,
  input  logic [5:0]   chunk_dst_offset,
  input  logic [5:0]   chunk_dst_last,
  input  logic [6:0]   chunk_dst_lines,
  input  logic [57:0]  chunk_dst_line,
  input  logic [5:0]   chunk_rotate,
  input  logic [50:0]  chunk_src_va_line,
  input  logic [2:0]   chunk_status,
  input  logic [56:0]  chunk_fault_va,
  input  logic [15:0]  chunk_tag,

  output logic         staging_retire,
  input  logic         staging_head_valid,
  input  logic [7:0]   retire_pointer,
  input  logic [511:0] staging_read_data,
  input  logic         staging_read_ue,
  input  logic [5:0]   staging_read_ue_pos,

  output logic         line_wr_valid,
  input  logic         line_wr_ready,
  output logic [57:0]  line_wr_addr,
  output logic [575:0] line_wr_data,
  output logic [63:0]  line_wr_be,

  output logic         event_valid,
  output logic [4:0]   event_ctx,
  output logic [6:0]   event_bytes,
  output logic         event_chunk_done,
  output logic         event_copy_done,
  output logic         event_abort,
  output logic [2:0]   event_status,
  output logic [56:0]  event_va,
  output logic         event_inval,
  output logic [15:0]  event_tag
);

  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_ABORT = 2'd1;
  localparam logic [1:0] KIND_INVAL = 2'd2;

  localparam logic [2:0] STATUS_UNCORRECTABLE = 3'd3;

  localparam int FIFO_POINTER = $clog2(CHUNK_FIFO_DEPTH);
  localparam int FIFO_COUNT = $clog2(CHUNK_FIFO_DEPTH + 1);

  // Markers carry fault_va in dst_line and tag in src_va_line, which they do not use otherwise.
  typedef struct packed {
    logic [1:0]  kind;
    logic [4:0]  ctx;
    logic        copy_first;
    logic        copy_last;
    logic [6:0]  first_slot;
    logic [6:0]  src_lines;
    logic        extra;
    logic [6:0]  last_step;
    logic [5:0]  dst_offset;
    logic [5:0]  dst_last;
    logic [57:0] dst_line;
    logic [5:0]  rotate;
    logic [50:0] src_va_line;
    logic [2:0]  status;
  } chunk_t;

  // Item that enters the write-port buffer
  typedef struct packed {
    logic [4:0]  ctx;
    logic [6:0]  bytes;
    logic        chunk_done;
    logic        copy_done;
    logic        copy_abort;
    logic [2:0]  status;
    logic [56:0] va;
    logic        inval;
    logic [15:0] tag;
  } item_t;

  // Chunk FIFO
  chunk_t     chunk_in;
  chunk_t     chunk_fifo [CHUNK_FIFO_DEPTH];
  chunk_t     fifo_front;
  chunk_t     head;
  logic       head_present;
  logic       head_done;
  logic [FIFO_POINTER-1:0] fifo_write_pointer;
  logic [FIFO_POINTER-1:0] fifo_read_pointer;
  logic [FIFO_COUNT-1:0]   fifo_count;
  logic [FIFO_COUNT-1:0]   fifo_count_next;
  logic       fifo_push;
  logic       fifo_pop;

  // Derive the step counts of a data chunk
  // A chunk whose destination offset lies below its source offset reads one source line that only fills the residue.
  always_comb begin
    chunk_in             = '0;
    chunk_in.kind        = chunk_kind;
    chunk_in.ctx         = chunk_ctx;
    chunk_in.copy_first  = chunk_copy_first;
    chunk_in.copy_last   = chunk_copy_last;
    chunk_in.first_slot  = chunk_first_slot;
    chunk_in.dst_offset  = chunk_dst_offset;
    chunk_in.dst_last    = chunk_dst_last;
    chunk_in.rotate      = chunk_rotate;
    chunk_in.status      = chunk_status;
    if (chunk_kind == KIND_DATA) begin
      chunk_in.src_lines   = chunk_src_lines;
      chunk_in.extra       = chunk_dst_offset < chunk_src_offset;
      chunk_in.last_step   = chunk_dst_lines - 7'd1 + 7'(chunk_dst_offset < chunk_src_offset);
      chunk_in.dst_line    = chunk_dst_line;
      chunk_in.src_va_line = chunk_src_va_line;
    end else begin
      chunk_in.dst_line    = {1'b0, chunk_fault_va};
      chunk_in.src_va_line = {35'd0, chunk_tag};
    end
  end

  assign fifo_front      = chunk_fifo[fifo_read_pointer];
  assign fifo_push       = chunk_valid && chunk_ready;
  assign fifo_count_next = fifo_count + FIFO_COUNT'(fifo_push) - FIFO_COUNT'(fifo_pop);
  assign fifo_pop        = (fifo_count != '0) && (!head_present || head_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo_count         <= '0;
      chunk_ready        <= 1'b0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + FIFO_POINTER'(fifo_push);
      fifo_read_pointer  <= fifo_read_pointer + FIFO_POINTER'(fifo_pop);
      fifo_count         <= fifo_count_next;
      chunk_ready        <= fifo_count_next != FIFO_COUNT'(CHUNK_FIFO_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      chunk_fifo[fifo_write_pointer] <= chunk_in;
    end
  end

  // Hold the chunk being stepped in its own register
  // The step logic then starts from flops rather than from the FIFO's read multiplexer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_present <= 1'b0;
    end else if (!head_present || head_done) begin
      head_present <= fifo_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      head <= fifo_front;
    end
  end

  // Step sequencer
  // Step k reads source line k while k < src_lines and emits destination line k - extra from k = extra on.
  logic [6:0] step;
  logic       step_read;
  logic       step_emit;
  logic       step_first;
  logic       step_last;
  logic       issue;
  logic       preload_ready;
  logic       preload;
  logic       retire_wanted;
  logic       load_merge;
  logic       load_encode;

  assign step_read  = step < head.src_lines;
  assign step_emit  = (step != 7'd0) || !head.extra;
  assign step_first = step == 7'(head.extra);
  assign step_last  = step == head.last_step;

  // Read the next chunk's residue-only first line during a last step that reads nothing
  // The staging buffer retires one slot a cycle, so this is the only way such a step costs no write cycle.
  assign preload_ready = head_present && (head.kind == KIND_DATA) && step_last && !step_read
                      && (fifo_count != '0) && fifo_front.extra;

  // Gate the retire last with the slot's valid bit, which comes late from the staging buffer
  assign retire_wanted  = head_present && load_merge && (step_read || preload_ready);
  assign staging_retire = retire_wanted && staging_head_valid;
  assign preload        = staging_retire && preload_ready;
  assign issue          = head_present && (!step_read || staging_head_valid) && load_merge;
  assign head_done      = issue && step_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (issue) begin
      step <= step_last ? 7'(preload) : step + 7'd1;
    end
  end

  // Count line addresses up from the chunk's first lines
  // Incrementing here keeps wide adders out of the merge stage, which starts late behind the macro read.
  logic [57:0] step_address;
  logic [57:0] next_address;
  logic [50:0] step_source_va;
  logic [50:0] front_source_va;
  logic [50:0] next_source_va;

  assign step_address   = step_first ? head.dst_line : next_address;
  assign step_source_va = (step == 7'd0) ? head.src_va_line : next_source_va;

  // Select a preloaded chunk's second line after the incrementers, keeping preload_ready off the carry chains
  assign front_source_va = fifo_front.src_va_line + 51'd1;

  always_ff @(posedge clk) begin
    if (issue) begin
      next_address   <= step_address + 58'(step_emit);
      next_source_va <= preload_ready ? front_source_va : step_source_va + 51'(step_read);
    end
  end

  // Merge stage
  logic        merge_valid;
  logic [1:0]  merge_kind;
  logic [4:0]  merge_ctx;
  logic        merge_copy_first;
  logic        merge_copy_last;
  logic        merge_read;
  logic        merge_preload;
  logic        merge_emit;
  logic        merge_first;
  logic        merge_last;
  logic [5:0]  merge_dst_offset;
  logic [5:0]  merge_dst_last;
  logic [57:0] merge_address;
  logic [50:0] merge_source_va;
  logic [2:0]  merge_status;
  logic [5:0]  merge_rotate [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else if (load_merge) begin
      merge_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (load_merge) begin
      merge_kind         <= head.kind;
      merge_ctx          <= head.ctx;
      merge_copy_first   <= head.copy_first;
      merge_copy_last    <= head.copy_last;
      merge_read         <= step_read;
      merge_preload      <= preload;
      merge_emit         <= step_emit;
      merge_first        <= step_first;
      merge_last         <= step_last;
      merge_dst_offset   <= head.dst_offset;
      merge_dst_last     <= head.dst_last;
      merge_address      <= step_address;
      merge_source_va    <= preload_ready ? fifo_front.src_va_line : step_source_va;
      merge_status       <= head.status;
      for (int i = 0; i < 8; i++) begin
        merge_rotate[i] <= head.rotate;
      end
    end
  end

  // Keep the previous source line as residue
  logic [511:0] residue;
  logic         merge_consume;

  assign merge_consume = merge_valid && load_encode;

  always_ff @(posedge clk) begin
    if (merge_consume && (merge_read || merge_preload)) begin
      residue <= staging_read_data;
    end
  end

  // Merge residue and current line under the byte enables
  logic [63:0]  merge_be;
  logic [511:0] merged;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      logic low_enable;
      logic high_enable;
      logic from_residue;
      low_enable   = !merge_first || (6'(p) >= merge_dst_offset);
      high_enable  = !merge_last || (6'(p) <= merge_dst_last);
      from_residue = 6'(p) < merge_rotate[p / 8];
      merge_be[p]  = low_enable && high_enable;
      merged[8*p +: 8] = !merge_be[p] ? 8'h00 :
                         from_residue ? residue[8*p +: 8] : staging_read_data[8*p +: 8];
    end
  end

  // Count the bytes written
  logic [6:0] merge_bytes;

  assign merge_bytes = 7'(merge_last ? merge_dst_last : 6'd63) - 7'(merge_first ? merge_dst_offset : 6'd0) + 7'd1;

  // Resolve uncorrectable errors and aborts
  // A bad word whose bytes wrap past the rotate amount lands in the next destination line, so it is held as pending.
  // A copy's aborted bit clears at its first chunk's first emitting step, after any residue-only read.
  logic [31:0] aborted;
  logic        pending_valid;
  logic [56:0] pending_va;
  logic        was_aborted;
  logic        ue_wraps;
  logic [56:0] ue_va;
  logic        ue_here;
  logic        ue_next;
  logic        abort_here;
  logic        item_valid;
  logic        item_write;
  item_t       item;

  assign was_aborted = aborted[merge_ctx] && !(merge_copy_first && merge_first);
  assign ue_wraps    = 7'(staging_read_ue_pos) + 7'(merge_rotate[0]) >= 7'd64;
  assign ue_va       = {merge_source_va, staging_read_ue_pos[5:3], 3'b000};
  assign ue_here     = merge_read && staging_read_ue && merge_emit && !ue_wraps;
  assign ue_next     = merge_read && staging_read_ue && !ue_here;
  assign abort_here  = merge_emit && (pending_valid || ue_here);

  always_comb begin
    item            = '0;
    item.ctx        = merge_ctx;
    item_valid      = 1'b1;
    item_write      = 1'b0;
    case (merge_kind)
      KIND_DATA: begin
        item_valid      = merge_emit;
        item_write      = !was_aborted && !abort_here;
        item.bytes      = item_write ? merge_bytes : 7'd0;
        item.chunk_done = merge_last;
        item.copy_done  = merge_last && merge_copy_last && item_write;
        item.copy_abort = abort_here && !was_aborted;
        item.status     = STATUS_UNCORRECTABLE;
        item.va         = pending_valid ? pending_va : ue_va;
      end
      KIND_ABORT: begin
        item.chunk_done = 1'b1;
        item.copy_abort = !was_aborted;
        item.status     = merge_status;
        item.va         = merge_address[56:0];
      end
      KIND_INVAL: begin
        item.inval      = 1'b1;
        item.tag        = merge_source_va[15:0];
      end
      default: begin
        item_valid      = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborted       <= '0;
      pending_valid <= 1'b0;
    end else if (merge_consume) begin
      if (merge_kind == KIND_DATA) begin
        aborted[merge_ctx] <= was_aborted || abort_here;
      end else if (merge_kind == KIND_ABORT) begin
        aborted[merge_ctx] <= 1'b1;
      end
      if (merge_preload) begin
        pending_valid <= staging_read_ue;
      end else begin
        pending_valid <= (merge_kind == KIND_DATA) && !merge_last && !abort_here && !pending_valid && ue_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_consume && (!pending_valid || merge_preload)) begin
      pending_va <= ue_va;
    end
  end

  // Encode stage
  logic         encode_valid;
  logic         encode_write;
  item_t        encode_item;
  logic [511:0] encode_data;
  logic [63:0]  encode_be;
  logic [57:0]  encode_addr;
  logic [575:0] encoded;
  logic         buffer_ready;

  assign load_encode = !encode_valid || buffer_ready;
  assign load_merge  = !merge_valid || load_encode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      encode_valid <= 1'b0;
    end else if (load_encode) begin
      encode_valid <= merge_valid && item_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_encode) begin
      encode_write <= item_write;
      encode_item  <= item;
      encode_data  <= merged;
      encode_be    <= item_write ? merge_be : 64'd0;
      encode_addr  <= merge_address;
    end
  end

  // Regenerate check bits
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      encoded[72*w +: 72] = {secded_encode(encode_data[64*w +: 64]), encode_data[64*w +: 64]};
    end
  end

  // Write-port buffer
  // The head entry is the output register, so the pins see no logic after
  // it. line_wr_ready arrives late from the pins and must reach every head
  // flip-flop, so it only chooses between two load enables made without it,
  // one for each of nine lanes: the eight data lanes and the address. Each
  // lane has its own copy of the head's valid flop for that. The head's data
  // select is the skid entry's valid flop, whose wide fanout is buffered on
  // a path that ready does not take. The items' context and flags do not
  // leave by the pins, so they wait in a ring of their own, and ready
  // reaches only its head pointer.
  logic [575:0] skid_data;
  logic [63:0]  skid_be;
  logic [57:0]  skid_addr;
  logic         skid_write;
  logic         skid_valid;
  logic         head_skip;
  logic [8:0]   head_valid_lane;
  logic [8:0]   load_lane;
  item_t        item_ring [2];
  logic         item_tail;
  logic         item_head;
  item_t        head_item;
  logic         buffer_push;
  logic         buffer_pop;
  logic         have_item;
  logic         next_write;
  logic         load_head;

  assign buffer_push = encode_valid && buffer_ready;
  assign buffer_pop  = head_skip || (line_wr_valid && line_wr_ready);
  assign have_item   = skid_valid || buffer_push;
  assign next_write  = skid_valid ? skid_write : encode_write;
  assign load_head   = line_wr_ready || !line_wr_valid;

  // Update occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_wr_valid   <= 1'b0;
      head_valid_lane <= '0;
      head_skip       <= 1'b0;
      skid_valid      <= 1'b0;
      buffer_ready    <= 1'b0;
    end else if (load_head) begin
      line_wr_valid   <= have_item && next_write;
      head_valid_lane <= {9{have_item && next_write}};
      head_skip       <= have_item && !next_write;
      skid_valid      <= 1'b0;
      buffer_ready    <= 1'b1;
    end else begin
      skid_valid      <= have_item;
      buffer_ready    <= !have_item;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      item_tail   <= 1'b0;
      item_head   <= 1'b0;
    end else begin
      event_valid <= buffer_pop;
      item_tail   <= item_tail ^ buffer_push;
      item_head   <= item_head ^ buffer_pop;
    end
  end

  // Hold a line that arrives while the head is full
  always_ff @(posedge clk) begin
    if (buffer_push) begin
      skid_data  <= encoded;
      skid_be    <= encode_be;
      skid_addr  <= encode_addr;
      skid_write <= encode_write;
      item_ring[item_tail] <= encode_item;
    end
  end

  // Load the head, lane by lane
  for (genvar i = 0; i < 9; i++) begin : g_load
    assign load_lane[i] = line_wr_ready ? have_item : have_item && !head_valid_lane[i];
  end

  for (genvar i = 0; i < 8; i++) begin : g_lane
    logic [71:0] head_data;
    logic [7:0]  head_be;

    always_ff @(posedge clk) begin
      if (load_lane[i]) begin
        head_data <= skid_valid ? skid_data[72*i +: 72] : encoded[72*i +: 72];
        head_be   <= skid_valid ? skid_be[8*i +: 8] : encode_be[8*i +: 8];
      end
    end

    assign line_wr_data[72*i +: 72] = head_data;
    assign line_wr_be[8*i +: 8]     = head_be;
  end

  always_ff @(posedge clk) begin
    if (load_lane[8]) begin
      line_wr_addr <= skid_valid ? skid_addr : encode_addr;
    end
  end

  assign head_item = item_ring[item_head];

  // Report the item as it leaves
  always_ff @(posedge clk) begin
    event_ctx        <= head_item.ctx;
    event_bytes      <= head_item.bytes;
    event_chunk_done <= head_item.chunk_done;
    event_copy_done  <= head_item.copy_done;
    event_abort      <= head_item.copy_abort;
    event_status     <= head_item.status;
    event_va         <= head_item.va;
    event_inval      <= head_item.inval;
    event_tag        <= head_item.tag;
  end

  // Check the chunk stream
  logic unused_wrap;

  assign unused_wrap = retire_pointer[7];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      chunk_kind_known : assert (!fifo_push || chunk_kind != 2'd3);
      chunk_fits_steps : assert (!(fifo_push && chunk_kind == KIND_DATA) || chunk_in.src_lines <= chunk_in.last_step + 7'd1);
      chunk_starts_at_head_slot : assert (!(staging_retire && step == 7'd0) || retire_pointer[6:0] == head.first_slot);
      preload_at_next_slot : assert (!preload || retire_pointer[6:0] == fifo_front.first_slot);
    end
  end

endmodule
