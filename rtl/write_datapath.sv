// Write datapath

module write_datapath
  import secded_pkg::*;
(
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
  chunk_t     chunk_fifo [8];
  chunk_t     head;
  logic       head_present;
  logic       head_done;
  logic [2:0] fifo_write_pointer;
  logic [2:0] fifo_read_pointer;
  logic [3:0] fifo_count;
  logic [3:0] fifo_count_next;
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

  assign fifo_push       = chunk_valid && chunk_ready;
  assign fifo_count_next = fifo_count + 4'(fifo_push) - 4'(fifo_pop);
  assign fifo_pop        = (fifo_count != 4'd0) && (!head_present || head_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo_count         <= '0;
      chunk_ready        <= 1'b0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + 3'(fifo_push);
      fifo_read_pointer  <= fifo_read_pointer + 3'(fifo_pop);
      fifo_count         <= fifo_count_next;
      chunk_ready        <= fifo_count_next != 4'd8;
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
      head_present <= fifo_count != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      head <= chunk_fifo[fifo_read_pointer];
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
  logic       load_merge;
  logic       load_encode;

  assign step_read  = step < head.src_lines;
  assign step_emit  = (step != 7'd0) || !head.extra;
  assign step_first = step == 7'(head.extra);
  assign step_last  = step == head.last_step;

  assign issue          = head_present && (!step_read || staging_head_valid) && load_merge;
  assign head_done      = issue && step_last;
  assign staging_retire = issue && step_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (issue) begin
      step <= step_last ? 7'd0 : step + 7'd1;
    end
  end

  // Count line addresses up from the chunk's first lines
  // Incrementing here keeps wide adders out of the merge stage, which starts late behind the macro read.
  logic [57:0] step_address;
  logic [57:0] next_address;
  logic [50:0] step_source_va;
  logic [50:0] next_source_va;

  assign step_address   = step_first ? head.dst_line : next_address;
  assign step_source_va = (step == 7'd0) ? head.src_va_line : next_source_va;

  always_ff @(posedge clk) begin
    if (issue) begin
      next_address   <= step_address + 58'(step_emit);
      next_source_va <= step_source_va + 51'(step_read);
    end
  end

  // Merge stage
  logic        merge_valid;
  logic [1:0]  merge_kind;
  logic [4:0]  merge_ctx;
  logic        merge_copy_first;
  logic        merge_copy_last;
  logic        merge_read;
  logic        merge_emit;
  logic        merge_first;
  logic        merge_last;
  logic        merge_chunk_start;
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
      merge_emit         <= step_emit;
      merge_first        <= step_first;
      merge_last         <= step_last;
      merge_chunk_start  <= step == 7'd0;
      merge_dst_offset   <= head.dst_offset;
      merge_dst_last     <= head.dst_last;
      merge_address      <= step_address;
      merge_source_va    <= step_source_va;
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
    if (merge_consume && merge_read) begin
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

  assign was_aborted = aborted[merge_ctx] && !(merge_copy_first && merge_chunk_start);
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
      pending_valid <= (merge_kind == KIND_DATA) && !merge_last && !abort_here && !pending_valid && ue_next;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_consume && !pending_valid) begin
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
  // line_wr_ready reaches only the occupancy, head and event flops. Each output bit passes one multiplexer whose select is copied per lane.
  logic [575:0] entry_data [2];
  logic [63:0]  entry_be   [2];
  logic [57:0]  entry_addr [2];
  item_t        entry_item [2];
  logic [1:0]   entry_valid;
  logic [1:0]   entry_valid_next;
  logic [1:0]   entry_write;
  logic [1:0]   entry_write_next;
  logic         tail;
  logic         head_entry;
  logic         head_next;
  logic [7:0]   head_lane;
  logic         head_addr;
  logic         head_skip;
  logic         buffer_push;
  logic         buffer_pop;
  item_t        head_item;

  assign buffer_push = encode_valid && buffer_ready;
  assign buffer_pop  = head_skip || (line_wr_valid && line_wr_ready);
  assign head_next   = head_entry ^ buffer_pop;

  always_comb begin
    entry_valid_next = entry_valid;
    entry_write_next = entry_write;
    if (buffer_push) begin
      entry_valid_next[tail] = 1'b1;
      entry_write_next[tail] = encode_write;
    end
    if (buffer_pop) begin
      entry_valid_next[head_entry] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= 2'b00;
      entry_write   <= 2'b00;
      tail          <= 1'b0;
      head_entry    <= 1'b0;
      head_lane     <= '0;
      head_addr     <= 1'b0;
      line_wr_valid <= 1'b0;
      head_skip     <= 1'b0;
      buffer_ready  <= 1'b0;
      event_valid   <= 1'b0;
    end else begin
      entry_valid   <= entry_valid_next;
      entry_write   <= entry_write_next;
      tail          <= tail ^ buffer_push;
      head_entry    <= head_next;
      head_lane     <= {8{head_next}};
      head_addr     <= head_next;
      line_wr_valid <= entry_valid_next[head_next] && entry_write_next[head_next];
      head_skip     <= entry_valid_next[head_next] && !entry_write_next[head_next];
      buffer_ready  <= !(&entry_valid_next);
      event_valid   <= buffer_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      entry_data[tail] <= encoded;
      entry_be[tail]   <= encode_be;
      entry_addr[tail] <= encode_addr;
      entry_item[tail] <= encode_item;
    end
  end

  // Drive the pins
  for (genvar i = 0; i < 8; i++) begin : g_lane
    assign line_wr_data[72*i +: 72] = head_lane[i] ? entry_data[1][72*i +: 72] : entry_data[0][72*i +: 72];
    assign line_wr_be[8*i +: 8]     = head_lane[i] ? entry_be[1][8*i +: 8] : entry_be[0][8*i +: 8];
  end

  assign line_wr_addr = head_addr ? entry_addr[1] : entry_addr[0];

  // Report the item as it leaves
  assign head_item = entry_item[head_entry];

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
    end
  end

endmodule
