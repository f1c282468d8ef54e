// IOTLB and miss buffer

module iotlb #(
  parameter int QUEUE_DEPTH = 4,
  parameter int SETS = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         chunk_valid,
  input  logic [4:0]   chunk_ctx,
  input  logic [19:0]  chunk_pasid,
  input  logic [56:0]  chunk_src,
  input  logic [56:0]  chunk_dst,
  input  logic         chunk_first,
  input  logic         chunk_last,
  input  logic [6:0]   chunk_src_lines,
  input  logic [6:0]   chunk_dst_lines,
  input  logic [5:0]   chunk_src_last,
  input  logic [5:0]   chunk_dst_last,
  input  logic [6:0]   chunk_lines_a,
  input  logic         chunk_two_pages,

  input  logic [31:0]  stopped,
  output logic [31:0]  fault_stop,
  output logic         release_a_valid,
  output logic [4:0]   release_a_ctx,
  output logic         release_b_valid,
  output logic [4:0]   release_b_ctx,

  output logic         queue_push,
  output logic [1:0]   queue_kind,
  output logic [4:0]   queue_ctx,
  output logic         queue_first,
  output logic         queue_last,
  output logic [57:0]  queue_src_line,
  output logic [51:0]  queue_page_b,
  output logic [6:0]   queue_lines_a,
  output logic [6:0]   queue_src_lines,
  output logic [5:0]   queue_src_offset,
  output logic [5:0]   queue_src_last,
  output logic [57:0]  queue_dst_line,
  output logic [5:0]   queue_dst_offset,
  output logic [5:0]   queue_dst_last,
  output logic [6:0]   queue_dst_lines,
  output logic [50:0]  queue_src_va_line,
  output logic [2:0]   queue_status,
  output logic [56:0]  queue_fault_va,
  output logic [15:0]  queue_tag,
  input  logic         queue_pop,

  input  logic         inval_valid,
  output logic         inval_ready,
  input  logic [1:0]   inval_scope,
  input  logic [19:0]  inval_pasid,
  input  logic [44:0]  inval_vpn,
  input  logic [15:0]  inval_tag,
  input  logic         stale_mark,

  output logic         request_valid,
  input  logic         request_ready,
  output logic [1:0]   request_id,
  output logic [19:0]  request_pasid,
  output logic [44:0]  request_vpn,
  output logic         request_write,

  input  logic         response_valid,
  output logic         response_ready,
  input  logic [1:0]   response_id,
  input  logic [51:0]  response_ppn,
  input  logic         response_fault,
  input  logic         response_read,
  input  logic         response_write,

  input  logic         mmu_reset_seen
);

  localparam int SLOTS = 4;

  // Set index and tag widths
  localparam int SET_BITS = $clog2(SETS);
  localparam int TAG_VPN_BITS = 45 - SET_BITS;
  localparam int TAG_BITS = 20 + TAG_VPN_BITS;

  localparam logic [2:0] SLOT_FREE  = 3'd0;
  localparam logic [2:0] SLOT_WAIT  = 3'd1;
  localparam logic [2:0] SLOT_BUSY  = 3'd2;
  localparam logic [2:0] SLOT_MISS  = 3'd3;
  localparam logic [2:0] SLOT_FAULT = 3'd4;

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_FILL   = 2'd1;
  localparam logic [1:0] OP_WALK   = 2'd2;

  localparam logic [1:0] INVAL_IDLE  = 2'd0;
  localparam logic [1:0] INVAL_DRAIN = 2'd1;
  localparam logic [1:0] INVAL_WALK  = 2'd2;
  localparam logic [1:0] INVAL_MARK  = 2'd3;

  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_ABORT = 2'd1;
  localparam logic [1:0] KIND_INVAL = 2'd2;

  // Slots
  logic [2:0]   slot_state     [SLOTS];
  logic [4:0]   slot_ctx       [SLOTS];
  logic [19:0]  slot_pasid     [SLOTS];
  logic [56:0]  slot_src       [SLOTS];
  logic [56:0]  slot_dst       [SLOTS];
  logic         slot_first     [SLOTS];
  logic         slot_last      [SLOTS];
  logic [6:0]   slot_src_lines [SLOTS];
  logic [6:0]   slot_dst_lines [SLOTS];
  logic [5:0]   slot_src_last  [SLOTS];
  logic [5:0]   slot_dst_last  [SLOTS];
  logic [6:0]   slot_lines_a   [SLOTS];
  logic         slot_two_pages [SLOTS];
  logic [1:0]   slot_wait_id   [SLOTS];
  logic [1:0]   slot_miss_page [SLOTS];
  logic [SLOTS-1:0] request_owned;
  logic [SLOTS-1:0] request_sent;
  logic [SLOTS-1:0] request_stale;
  logic [SLOTS-1:0] request_is_write;
  logic [44:0]  request_page   [SLOTS];

  logic [SLOTS-1:0] slot_stopped;
  logic [SLOTS-1:0] slot_is_free;
  logic [SLOTS-1:0] slot_can_start;
  logic [1:0]       free_slot;

  // Sequencer and pipeline
  logic         sequence_active;
  logic [1:0]   sequence_slot;
  logic [1:0]   sequence_page;
  logic [1:0]   sequence_last_page;
  logic [1:0]   start_pointer;
  logic         start;
  logic [1:0]   start_slot;
  logic         start_found;
  logic         issue_last;

  logic         op_valid;
  logic [1:0]   op_kind;
  logic [1:0]   op_slot;
  logic [1:0]   op_page;
  logic         op_last;
  logic [19:0]  op_pasid;
  logic [44:0]  op_vpn;
  logic         op_write;
  logic [SET_BITS-1:0] op_set;
  logic [44:0]  op_src_page;

  logic         compare_valid;
  logic [1:0]   compare_kind;
  logic [1:0]   compare_slot;
  logic [1:0]   compare_page;
  logic         compare_last;
  logic [19:0]  compare_pasid;
  logic [44:0]  compare_vpn;
  logic         compare_write;
  logic [SET_BITS-1:0] compare_set;
  logic [3:0]   compare_valid_ways;
  logic [63:0]  tag_word   [4];
  logic [63:0]  entry_word [4];
  logic [3:0]   compare_match;
  logic [3:0]   compare_walk_match;
  logic [3:0]   compare_fill_way;
  logic         compare_hit;
  logic [53:0]  compare_entry;
  logic         compare_ok;

  logic         result_valid;
  logic [1:0]   result_kind;
  logic [1:0]   result_slot;
  logic [1:0]   result_page;
  logic         result_last;
  logic [44:0]  result_vpn;
  logic         result_write;
  logic [SET_BITS-1:0] result_set;
  logic         result_hit;
  logic         result_ok;
  logic [51:0]  result_ppn;
  logic [3:0]   result_way;
  logic [3:0]   result_walk_match;

  // Assembly of one chunk's results
  logic         gather_ok;
  logic [1:0]   gather_miss_page;
  logic [44:0]  gather_miss_vpn;
  logic         gather_miss_write;
  logic [51:0]  gather_ppn_dst;
  logic [51:0]  gather_ppn_a;
  logic         chunk_ok;
  logic [1:0]   chunk_miss_page;
  logic [44:0]  chunk_miss_vpn;
  logic         chunk_miss_write;
  logic [51:0]  chunk_ppn_a;
  logic [51:0]  chunk_ppn_b;

  logic         decide;
  logic         decide_drop;
  logic         decide_push;
  logic         decide_miss;
  logic [SLOTS-1:0] merge_match;
  logic         merge_found;
  logic [1:0]   merge_id;

  // Translation state in flops
  logic [3:0]   entry_valid [SETS];
  logic [2:0]   lru         [SETS];

  // Responses and fills
  logic         hold_valid;
  logic [1:0]   hold_id;
  logic [51:0]  hold_ppn;
  logic         hold_fault;
  logic         hold_read;
  logic         hold_write;
  logic         hold_process;
  logic         hold_stale;
  logic         hold_install;
  logic [SLOTS-1:0] waiter;
  logic [SLOTS-1:0] waiter_fault;

  logic         fill_pending;
  logic         fill_busy;
  logic         fill_issue;
  logic [19:0]  fill_pasid;
  logic [44:0]  fill_vpn;
  logic [51:0]  fill_ppn;
  logic         fill_read;
  logic         fill_write;

  logic         ram_write;
  logic [3:0]   ram_write_way;
  logic [SET_BITS-1:0] ram_write_set;
  logic [63:0]  ram_write_tag;
  logic [63:0]  ram_write_entry;

  // Invalidation
  logic [1:0]   inval_state;
  logic [1:0]   inval_scope_held;
  logic [19:0]  inval_pasid_held;
  logic [44:0]  inval_vpn_held;
  logic [15:0]  inval_tag_held;
  logic [SET_BITS:0] walk_set;
  logic         walk_issue;
  logic         pipe_empty;
  logic         clear_all;

  // Chunk queue credit and markers
  logic [3:0]   queue_credit;
  logic         marker_push;
  logic [1:0]   marker_slot;
  logic         marker_found;
  logic         inval_marker_push;
  logic         drop_found;
  logic [1:0]   drop_slot;
  logic         cancel;

  // Requests
  logic         send_found;
  logic [1:0]   send_slot;

  // Derive slot status

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_stopped[s]   = stopped[slot_ctx[s]];
      slot_is_free[s]   = slot_state[s] == SLOT_FREE;
      slot_can_start[s] = slot_state[s] == SLOT_WAIT && !slot_stopped[s];
    end
  end

  // Take the lowest free slot for a new chunk
  always_comb begin
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_is_free[s]) begin
        free_slot = 2'(s);
      end
    end
  end

  // Pick the next slot to look up, round robin
  always_comb begin
    start_found = 1'b0;
    start_slot  = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_can_start[2'(start_pointer + 2'(i))]) begin
        start_found = 1'b1;
        start_slot  = start_pointer + 2'(i);
      end
    end
  end

  assign issue_last = sequence_active && sequence_page == sequence_last_page;
  assign start      = start_found
                   && (!sequence_active || issue_last)
                   && inval_state == INVAL_IDLE
                   && !fill_pending
                   && !fill_busy
                   && !hold_valid
                   && queue_credit != 4'd0;

  // Drive the set address to the macros

  assign fill_issue = !sequence_active && fill_pending && inval_state != INVAL_WALK;
  assign walk_issue = !sequence_active && inval_state == INVAL_WALK && inval_scope_held != 2'd0 && !walk_set[SET_BITS];

  assign op_src_page = slot_src[sequence_slot][56:12];

  always_comb begin
    op_valid = 1'b0;
    op_kind  = OP_LOOKUP;
    op_slot  = sequence_slot;
    op_page  = sequence_page;
    op_last  = issue_last;
    op_pasid = slot_pasid[sequence_slot];
    op_vpn   = slot_dst[sequence_slot][56:12];
    op_write = 1'b1;
    if (sequence_active) begin
      op_valid = 1'b1;
      if (sequence_page == 2'd1) begin
        op_vpn   = op_src_page;
        op_write = 1'b0;
      end else if (sequence_page == 2'd2) begin
        op_vpn   = op_src_page + 45'd1;
        op_write = 1'b0;
      end
    end else if (fill_issue) begin
      op_valid = 1'b1;
      op_kind  = OP_FILL;
      op_pasid = fill_pasid;
      op_vpn   = fill_vpn;
    end else if (walk_issue) begin
      op_valid = 1'b1;
      op_kind  = OP_WALK;
      op_pasid = inval_pasid_held;
      op_vpn   = inval_vpn_held;
      if (inval_scope_held == 2'd1) begin
        op_vpn[SET_BITS-1:0] = walk_set[SET_BITS-1:0];
      end
    end
  end

  assign op_set = op_vpn[SET_BITS-1:0];

  // Advance the sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      start_pointer   <= '0;
    end else begin
      if (start) begin
        sequence_active <= 1'b1;
        start_pointer   <= start_slot + 2'd1;
      end else if (issue_last) begin
        sequence_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sequence_slot      <= start_slot;
      sequence_page      <= 2'd0;
      sequence_last_page <= slot_two_pages[start_slot] ? 2'd2 : 2'd1;
    end else if (sequence_active) begin
      sequence_page <= sequence_page + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_kind       <= op_kind;
    compare_slot       <= op_slot;
    compare_page       <= op_page;
    compare_last       <= op_last;
    compare_pasid      <= op_pasid;
    compare_vpn        <= op_vpn;
    compare_write      <= op_write;
    compare_set        <= op_set;
    compare_valid_ways <= entry_valid[op_set];
  end

  // Instantiate the tag and translation macros
  // They stand here without their wrappers, because a wrapper chosen by SETS
  // would add a level to the names g_way[i].u_tag_ram.u_macro and
  // g_way[i].u_ppn_ram.u_macro, by which the floorplan finds them.

  for (genvar w = 0; w < 4; w++) begin : g_way
    if (SETS == 128) begin : u_tag_ram
      fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (op_valid),
        .wen_in    (ram_write && ram_write_way[w]),
        .raddr_in  (op_set),
        .waddr_in  (ram_write_set),
        .wdata_in  (ram_write_tag),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (tag_word[w])
      );
    end else begin : u_tag_ram
      fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (op_valid),
        .wen_in    (ram_write && ram_write_way[w]),
        .raddr_in  (op_set),
        .waddr_in  (ram_write_set),
        .wdata_in  (ram_write_tag),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (tag_word[w])
      );
    end

    if (SETS == 128) begin : u_ppn_ram
      fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (op_valid && op_kind != OP_WALK),
        .wen_in    (ram_write && ram_write_way[w]),
        .raddr_in  (op_set),
        .waddr_in  (ram_write_set),
        .wdata_in  (ram_write_entry),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (entry_word[w])
      );
    end else begin : u_ppn_ram
      fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (op_valid && op_kind != OP_WALK),
        .wen_in    (ram_write && ram_write_way[w]),
        .raddr_in  (op_set),
        .waddr_in  (ram_write_set),
        .wdata_in  (ram_write_entry),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (entry_word[w])
      );
    end
  end

  // Compare the four ways and select the hit

  always_comb begin
    compare_entry = '0;
    for (int w = 0; w < 4; w++) begin
      compare_match[w]      = compare_valid_ways[w]
                           && tag_word[w] == {(64 - TAG_BITS)'(0), compare_pasid, compare_vpn[44:SET_BITS]};
      compare_walk_match[w] = tag_word[w][TAG_BITS-1:TAG_VPN_BITS] == compare_pasid
                           && (inval_scope_held == 2'd1
                               || tag_word[w][TAG_VPN_BITS-1:0] == compare_vpn[44:SET_BITS]);
      compare_entry = compare_entry | ({54{compare_match[w]}} & entry_word[w][53:0]);
    end
  end

  assign compare_hit = |compare_match;
  assign compare_ok  = compare_hit && (compare_write ? compare_entry[0] : compare_entry[1]);

  // Fill the page's own way, else an empty way, else the pseudo-LRU victim
  always_comb begin
    compare_fill_way = '0;
    if (compare_hit) begin
      compare_fill_way = compare_match;
    end else if (compare_valid_ways != 4'hF) begin
      for (int w = 3; w >= 0; w--) begin
        if (!compare_valid_ways[w]) begin
          compare_fill_way = 4'(1 << w);
        end
      end
    end else begin
      case ({lru[compare_set][0], lru[compare_set][lru[compare_set][0] ? 2 : 1]})
        2'b00: compare_fill_way = 4'b0001;
        2'b01: compare_fill_way = 4'b0010;
        2'b10: compare_fill_way = 4'b0100;
        default: compare_fill_way = 4'b1000;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_kind       <= compare_kind;
    result_slot       <= compare_slot;
    result_page       <= compare_page;
    result_last       <= compare_last;
    result_vpn        <= compare_vpn;
    result_write      <= compare_write;
    result_set        <= compare_set;
    result_hit        <= compare_hit;
    result_ok         <= compare_ok;
    result_ppn        <= compare_entry[53:2];
    result_way        <= compare_kind == OP_FILL ? compare_fill_way : compare_match;
    result_walk_match <= compare_walk_match;
  end

  // Gather the chunk's translations and decide

  always_comb begin
    chunk_ok          = result_ok;
    chunk_miss_page   = result_page;
    chunk_miss_vpn    = result_vpn;
    chunk_miss_write  = result_write;
    if (result_page != 2'd0) begin
      chunk_ok = gather_ok && result_ok;
      if (!gather_ok) begin
        chunk_miss_page  = gather_miss_page;
        chunk_miss_vpn   = gather_miss_vpn;
        chunk_miss_write = gather_miss_write;
      end
    end
    chunk_ppn_a = result_page == 2'd1 ? result_ppn : gather_ppn_a;
    chunk_ppn_b = result_page == 2'd2 ? result_ppn : chunk_ppn_a;
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_kind == OP_LOOKUP) begin
      gather_ok         <= chunk_ok;
      gather_miss_page  <= chunk_miss_page;
      gather_miss_vpn   <= chunk_miss_vpn;
      gather_miss_write <= chunk_miss_write;
      if (result_page == 2'd0) begin
        gather_ppn_dst <= result_ppn;
      end
      if (result_page == 2'd1) begin
        gather_ppn_a <= result_ppn;
      end
    end
  end

  assign decide      = result_valid && result_kind == OP_LOOKUP && result_last;
  assign decide_drop = decide && slot_stopped[result_slot];
  assign decide_push = decide && !slot_stopped[result_slot] && chunk_ok;
  assign decide_miss = decide && !slot_stopped[result_slot] && !chunk_ok;

  // Merge a miss into a live request for the same page
  // A read miss joins any request and a write miss only a write request, so no fill duplicates an entry.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      merge_match[s] = request_owned[s]
                    && !request_stale[s]
                    && slot_pasid[s] == slot_pasid[result_slot]
                    && request_page[s] == chunk_miss_vpn
                    && (request_is_write[s] || !chunk_miss_write);
    end
  end

  always_comb begin
    merge_found = 1'b0;
    merge_id    = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (merge_match[s]) begin
        merge_found = 1'b1;
        merge_id    = 2'(s);
      end
    end
  end

  // Take one response at a time and let its fill land before the next
  assign response_ready = !hold_valid && !fill_pending && !fill_busy
                       && (inval_state == INVAL_IDLE || inval_state == INVAL_DRAIN);

  // Drop a held response on an MMU reset. Its request may have been cancelled and its id reused, and every live request is sent again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (mmu_reset_seen) begin
      hold_valid <= 1'b0;
    end else if (response_valid && response_ready) begin
      hold_valid <= 1'b1;
    end else if (hold_process) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid && response_ready) begin
      hold_id    <= response_id;
      hold_ppn   <= response_ppn;
      hold_fault <= response_fault;
      hold_read  <= response_read;
      hold_write <= response_write;
    end
  end

  // Keep a response apart from a miss decision and from a cancel in the same cycle
  assign hold_process = hold_valid && !decide && !stale_mark && !mmu_reset_seen;
  assign hold_stale   = request_stale[hold_id];
  assign hold_install = hold_process && request_owned[hold_id] && !hold_stale && !hold_fault;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      waiter[s]       = hold_process && request_owned[hold_id]
                     && slot_state[s] == SLOT_MISS && slot_wait_id[s] == hold_id;
      waiter_fault[s] = waiter[s] && !hold_stale
                     && (hold_fault
                         || (slot_miss_page[s] == 2'd0 && !hold_write)
                         || (slot_miss_page[s] != 2'd0 && !request_is_write[hold_id] && !hold_read));
    end
  end

  always_comb begin
    fault_stop = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (waiter_fault[s]) begin
        fault_stop[slot_ctx[s]] = 1'b1;
      end
    end
  end

  // Fill the entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending <= 1'b0;
      fill_busy    <= 1'b0;
    end else begin
      if (hold_install) begin
        fill_pending <= 1'b1;
      end else if (fill_issue) begin
        fill_pending <= 1'b0;
      end
      if (fill_issue) begin
        fill_busy <= 1'b1;
      end else if (result_valid && result_kind == OP_FILL) begin
        fill_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold_install) begin
      fill_pasid <= slot_pasid[hold_id];
      fill_vpn   <= request_page[hold_id];
      fill_ppn   <= hold_ppn;
      fill_read  <= hold_read;
      fill_write <= hold_write;
    end
  end

  assign ram_write       = result_valid && result_kind == OP_FILL;
  assign ram_write_way   = result_way;
  assign ram_write_set   = result_set;
  assign ram_write_tag   = {(64 - TAG_BITS)'(0), fill_pasid, fill_vpn[44:SET_BITS]};
  assign ram_write_entry = {10'd0, fill_ppn, fill_read, fill_write};

  // Update the valid bits
  assign clear_all = inval_state == INVAL_WALK && inval_scope_held == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_all) begin
      for (int set = 0; set < SETS; set++) begin
        entry_valid[set] <= '0;
      end
    end else if (result_valid) begin
      if (result_kind == OP_FILL) begin
        entry_valid[result_set] <= entry_valid[result_set] | result_way;
      end else if (result_kind == OP_WALK) begin
        entry_valid[result_set] <= entry_valid[result_set] & ~result_walk_match;
      end
    end
  end

  // Point the tree away from the way just used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < SETS; set++) begin
        lru[set] <= '0;
      end
    end else if (result_valid && (result_kind == OP_FILL || (result_kind == OP_LOOKUP && result_hit))) begin
      if (result_way[0] || result_way[1]) begin
        lru[result_set][0] <= 1'b1;
        lru[result_set][1] <= result_way[0];
      end else begin
        lru[result_set][0] <= 1'b0;
        lru[result_set][2] <= result_way[2];
      end
    end
  end

  // Walk an invalidation
  assign pipe_empty  = !sequence_active && !compare_valid && !result_valid;
  assign inval_ready = inval_state == INVAL_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inval_state <= INVAL_IDLE;
    end else begin
      case (inval_state)
        INVAL_IDLE: begin
          if (inval_valid) begin
            inval_state <= INVAL_DRAIN;
          end
        end
        INVAL_DRAIN: begin
          if (pipe_empty && !hold_valid && !fill_pending && !fill_busy) begin
            inval_state <= INVAL_WALK;
          end
        end
        INVAL_WALK: begin
          if (inval_scope_held == 2'd0 || walk_set[SET_BITS] || (walk_issue && inval_scope_held == 2'd2)) begin
            inval_state <= INVAL_MARK;
          end
        end
        default: begin
          if (inval_marker_push) begin
            inval_state <= INVAL_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (inval_valid && inval_ready) begin
      inval_scope_held <= inval_scope;
      inval_pasid_held <= inval_pasid;
      inval_vpn_held   <= inval_vpn;
      inval_tag_held   <= inval_tag;
      walk_set         <= '0;
    end else if (walk_issue) begin
      walk_set <= walk_set + (SET_BITS + 1)'(1);
    end
  end

  assign cancel = stale_mark;

  // Find a faulted slot and a stopped slot to retire
  always_comb begin
    marker_found = 1'b0;
    marker_slot  = '0;
    drop_found   = 1'b0;
    drop_slot    = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_state[s] == SLOT_FAULT) begin
        marker_found = 1'b1;
        marker_slot  = 2'(s);
      end
      if (slot_state[s] == SLOT_WAIT && slot_stopped[s]) begin
        drop_found = 1'b1;
        drop_slot  = 2'(s);
      end
    end
  end

  // Push markers in free queue cycles with spare credit
  assign inval_marker_push = inval_state == INVAL_MARK && pipe_empty && !decide_push
                          && queue_credit > 4'(start);
  assign marker_push       = marker_found && !decide_push && !inval_marker_push
                          && queue_credit > 4'(start);

  always_comb begin
    queue_push        = decide_push || inval_marker_push || marker_push;
    queue_kind        = KIND_DATA;
    queue_ctx         = slot_ctx[result_slot];
    queue_first       = slot_first[result_slot];
    queue_last        = slot_last[result_slot];
    queue_src_line    = {chunk_ppn_a, slot_src[result_slot][11:6]};
    queue_page_b      = chunk_ppn_b;
    queue_lines_a     = slot_lines_a[result_slot];
    queue_src_lines   = slot_src_lines[result_slot];
    queue_src_offset  = slot_src[result_slot][5:0];
    queue_src_last    = slot_src_last[result_slot];
    queue_dst_line    = {gather_ppn_dst, slot_dst[result_slot][11:6]};
    queue_dst_offset  = slot_dst[result_slot][5:0];
    queue_dst_last    = slot_dst_last[result_slot];
    queue_dst_lines   = slot_dst_lines[result_slot];
    queue_src_va_line = slot_src[result_slot][56:6];
    queue_status      = 3'd0;
    queue_fault_va    = '0;
    queue_tag         = inval_tag_held;
    if (!decide_push) begin
      if (inval_marker_push) begin
        queue_kind = KIND_INVAL;
      end else begin
        queue_kind  = KIND_ABORT;
        queue_ctx   = slot_ctx[marker_slot];
        queue_first = slot_first[marker_slot];
        queue_last  = slot_last[marker_slot];
        case (slot_miss_page[marker_slot])
          2'd0: begin
            queue_status   = 3'd2;
            queue_fault_va = slot_dst[marker_slot];
          end
          2'd1: begin
            queue_status   = 3'd1;
            queue_fault_va = slot_src[marker_slot];
          end
          default: begin
            queue_status   = 3'd1;
            queue_fault_va = {slot_src[marker_slot][56:12] + 45'd1, 12'd0};
          end
        endcase
      end
    end
  end

  // Reserve a queue entry per chunk looked up, so a translated chunk never waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_credit <= 4'(QUEUE_DEPTH);
    end else begin
      queue_credit <= queue_credit
                    - 4'(start)
                    - 4'(inval_marker_push)
                    - 4'(marker_push)
                    + 4'(decide_drop || decide_miss)
                    + 4'(queue_pop);
    end
  end

  // Release the context to the scheduler
  assign release_a_valid = decide_push || decide_drop;
  assign release_a_ctx   = slot_ctx[result_slot];
  assign release_b_valid = marker_push || (drop_found && !marker_push);
  assign release_b_ctx   = marker_push ? slot_ctx[marker_slot] : slot_ctx[drop_slot];

  // Send requests to the MMU

  always_comb begin
    send_found = 1'b0;
    send_slot  = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (request_owned[s] && !request_sent[s] && !(hold_valid && hold_id == 2'(s))) begin
        send_found = 1'b1;
        send_slot  = 2'(s);
      end
    end
  end

  assign request_valid = send_found && !mmu_reset_seen;
  assign request_id    = send_slot;
  assign request_pasid = slot_pasid[send_slot];
  assign request_vpn   = request_page[send_slot];
  assign request_write = request_is_write[send_slot];

  // Update slot state

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s] <= SLOT_FREE;
      end
      request_owned <= '0;
      request_sent  <= '0;
      request_stale <= '0;
    end else begin
      // Load a new chunk
      if (chunk_valid) begin
        slot_state[free_slot] <= SLOT_WAIT;
      end

      // Start its lookups
      if (start) begin
        slot_state[start_slot] <= SLOT_BUSY;
      end

      // Decide after the last lookup
      if (decide_push || decide_drop) begin
        slot_state[result_slot] <= SLOT_FREE;
      end else if (decide_miss) begin
        slot_miss_page[result_slot] <= chunk_miss_page;
        if (cancel) begin
          slot_state[result_slot] <= SLOT_WAIT;
        end else if (merge_found) begin
          slot_state[result_slot]   <= SLOT_MISS;
          slot_wait_id[result_slot] <= merge_id;
        end else begin
          slot_state[result_slot]       <= SLOT_MISS;
          slot_wait_id[result_slot]     <= result_slot;
          request_owned[result_slot]    <= 1'b1;
          request_sent[result_slot]     <= 1'b0;
          request_stale[result_slot]    <= 1'b0;
          request_is_write[result_slot] <= chunk_miss_write;
          request_page[result_slot]     <= chunk_miss_vpn;
        end
      end

      // Send a request
      if (request_valid && request_ready) begin
        request_sent[send_slot] <= 1'b1;
      end

      // Answer the waiters of a response
      if (hold_process) begin
        request_owned[hold_id] <= 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
          if (waiter_fault[s]) begin
            slot_state[s] <= SLOT_FAULT;
          end else if (waiter[s]) begin
            slot_state[s] <= SLOT_WAIT;
          end
        end
      end

      // Retire a faulted or stopped slot
      if (marker_push) begin
        slot_state[marker_slot] <= SLOT_FREE;
      end else if (drop_found) begin
        slot_state[drop_slot] <= SLOT_FREE;
      end

      // Mark requests stale on an invalidation, and drop those not yet sent
      if (stale_mark) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (request_owned[j]) begin
            if (request_sent[j] || (request_valid && request_ready && send_slot == 2'(j))) begin
              request_stale[j] <= 1'b1;
            end else begin
              request_owned[j] <= 1'b0;
              for (int s = 0; s < SLOTS; s++) begin
                if (slot_state[s] == SLOT_MISS && slot_wait_id[s] == 2'(j)) begin
                  slot_state[s] <= SLOT_WAIT;
                end
              end
            end
          end
        end
      end

      // Resend live requests after an MMU reset, and drop stale ones
      if (mmu_reset_seen) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (request_owned[j]) begin
            if (request_stale[j]) begin
              request_owned[j] <= 1'b0;
              for (int s = 0; s < SLOTS; s++) begin
                if (slot_state[s] == SLOT_MISS && slot_wait_id[s] == 2'(j)) begin
                  slot_state[s] <= SLOT_WAIT;
                end
              end
            end else begin
              request_sent[j] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // Store a new chunk
  always_ff @(posedge clk) begin
    if (chunk_valid) begin
      slot_ctx[free_slot]       <= chunk_ctx;
      slot_pasid[free_slot]     <= chunk_pasid;
      slot_src[free_slot]       <= chunk_src;
      slot_dst[free_slot]       <= chunk_dst;
      slot_first[free_slot]     <= chunk_first;
      slot_last[free_slot]      <= chunk_last;
      slot_src_lines[free_slot] <= chunk_src_lines;
      slot_dst_lines[free_slot] <= chunk_dst_lines;
      slot_src_last[free_slot]  <= chunk_src_last;
      slot_dst_last[free_slot]  <= chunk_dst_last;
      slot_lines_a[free_slot]   <= chunk_lines_a;
      slot_two_pages[free_slot] <= chunk_two_pages;
    end
  end

  // Check the slot rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      free_slot_exists : assert (!chunk_valid || slot_is_free != '0);
      credit_in_range : assert (queue_credit <= 4'(QUEUE_DEPTH));
      one_lookup_user : assert (!(fill_issue && walk_issue));
    end
  end

endmodule
