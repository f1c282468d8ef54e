// Line datapath testbench

`timescale 1ns / 1ps

module tb_line_datapath;
  import secded_pkg::*;

  localparam int TAGS = 48;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.625 clk = ~clk;

  // Read side
  logic         line_rd_valid = 1'b0;
  logic         line_rd_ready;
  logic [5:0]   line_rd_tag = '0;
  logic [575:0] line_rd_data = '0;
  logic         lookup_valid;
  logic [5:0]   lookup_tag;
  logic         lookup_hit;
  logic [6:0]   lookup_slot;
  logic [5:0]   lookup_rotate;
  logic [5:0]   lookup_first;
  logic [5:0]   lookup_last;
  logic         free_valid;
  logic [5:0]   free_tag;
  logic         staging_write_valid;
  logic [6:0]   staging_write_slot;
  logic [511:0] staging_write_data;
  logic         staging_write_ue;
  logic [5:0]   staging_write_ue_pos;

  // Staging
  logic         staging_retire;
  logic         staging_head_valid;
  logic [7:0]   retire_pointer;
  logic [511:0] staging_read_data;
  logic         staging_read_ue;
  logic [5:0]   staging_read_ue_pos;

  // Chunks
  logic         chunk_valid = 1'b0;
  logic         chunk_ready;
  logic [1:0]   chunk_kind = '0;
  logic [4:0]   chunk_ctx = '0;
  logic         chunk_copy_first = 1'b0;
  logic         chunk_copy_last = 1'b0;
  logic [6:0]   chunk_first_slot = '0;
  logic [6:0]   chunk_src_lines = '0;
  logic [5:0]   chunk_src_offset = '0;
  logic [5:0]   chunk_dst_offset = '0;
  logic [5:0]   chunk_dst_last = '0;
  logic [6:0]   chunk_dst_lines = '0;
  logic [57:0]  chunk_dst_line = '0;
  logic [5:0]   chunk_rotate = '0;
  logic [50:0]  chunk_src_va_line = '0;
  logic [2:0]   chunk_status = '0;
  logic [56:0]  chunk_fault_va = '0;
  logic [15:0]  chunk_tag = '0;

  // Write port and events
  logic         line_wr_valid;
  logic         line_wr_ready = 1'b0;
  logic [57:0]  line_wr_addr;
  logic [575:0] line_wr_data;
  logic [63:0]  line_wr_be;
  logic         event_valid;
  logic [4:0]   event_ctx;
  logic [6:0]   event_bytes;
  logic         event_chunk_done;
  logic         event_copy_done;
  logic         event_abort;
  logic [2:0]   event_status;
  logic [56:0]  event_va;
  logic         event_inval;
  logic [15:0]  event_tag;

  read_datapath u_read_datapath (.*);

  staging_buffer u_staging_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_valid    (staging_write_valid),
    .write_slot     (staging_write_slot),
    .write_data     (staging_write_data),
    .write_ue       (staging_write_ue),
    .write_ue_pos   (staging_write_ue_pos),
    .retire         (staging_retire),
    .head_valid     (staging_head_valid),
    .retire_pointer (retire_pointer),
    .read_data      (staging_read_data),
    .read_ue        (staging_read_ue),
    .read_ue_pos    (staging_read_ue_pos)
  );

  write_datapath u_write_datapath (.*);

  // Source contents and injected errors
  logic [7:0] bad_words [longint];
  bit         lines_read [longint];

  function automatic logic [7:0] source_byte(longint address);
    longint mixed;
    mixed = address * 64'h9E3779B97F4A7C15;
    return mixed[47:40] ^ address[7:0];
  endfunction

  // Model the tracker
  typedef struct {
    logic       valid;
    logic [6:0] slot;
    logic [5:0] rotate;
    logic [5:0] first;
    logic [5:0] last;
    longint     line;
  } entry_t;

  entry_t entry [64];

  assign lookup_hit    = lookup_valid && entry[lookup_tag].valid;
  assign lookup_slot   = entry[lookup_tag].slot;
  assign lookup_rotate = entry[lookup_tag].rotate;
  assign lookup_first  = entry[lookup_tag].first;
  assign lookup_last   = entry[lookup_tag].last;

  // Records, reads and expected results
  typedef struct {
    logic [1:0]  kind;
    logic [4:0]  ctx;
    logic        copy_first;
    logic        copy_last;
    logic [6:0]  first_slot;
    logic [6:0]  src_lines;
    logic [5:0]  src_offset;
    logic [5:0]  dst_offset;
    logic [5:0]  dst_last;
    logic [6:0]  dst_lines;
    logic [57:0] dst_line;
    logic [5:0]  rotate;
    logic [50:0] src_va_line;
    logic [2:0]  status;
    logic [56:0] fault_va;
    logic [15:0] tag;
  } record_t;

  typedef struct {
    longint     line;
    logic [5:0] rotate;
    logic [5:0] first;
    logic [5:0] last;
  } read_t;

  typedef struct {
    read_t read;
    int    due;
    int    tag;
    logic [6:0] slot;
  } return_t;

  typedef struct {
    logic [57:0]  addr;
    logic [63:0]  be;
    logic [511:0] data;
  } write_t;

  typedef struct {
    logic [4:0]  ctx;
    logic [6:0]  bytes;
    logic        chunk_done;
    logic        copy_done;
    logic        abort;
    logic [2:0]  status;
    logic [56:0] va;
    logic        inval;
    logic [15:0] tag;
  } event_t;

  record_t records [$];
  read_t   reads [$];
  return_t returns [$];
  write_t  expected_writes [$];
  event_t  expected_events [$];
  int      free_tags [$];

  int      errors = 0;
  int      cycle = 0;
  int      slots_allocated = 0;
  logic [7:0] alloc_pointer = '0;
  logic    aborted [32];
  int      return_delay_max = 8;
  int      ready_percent = 100;
  int      writes_checked = 0;
  int      events_checked = 0;
  int      first_write_cycle = -1;
  int      last_write_cycle = -1;
  int      ue_here_count = 0;
  int      ue_next_count = 0;
  int      ue_unused_count = 0;
  int      rotate_seen [64];
  bit      hold_records = 1'b0;
  bit      sequence_start = 1'b1;
  bit      previous_tail = 1'b0;
  int      forced_idle = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Queue a chunk and its expected writes and events
  task automatic add_chunk(int ctx, longint src, longint dst, int length, bit copy_first, bit copy_last);
    record_t record;
    int      src_offset;
    int      dst_offset;
    int      src_lines;
    int      dst_lines;
    longint  lowest_dest;
    longint  lowest_word_va;
    int      abort_line;
    event_t  event_item;

    src_offset = int'(src & 63);
    dst_offset = int'(dst & 63);
    src_lines  = (src_offset + length + 63) / 64;
    dst_lines  = (dst_offset + length + 63) / 64;

    record              = '{default: '0};
    record.kind         = 2'd0;
    record.ctx          = 5'(ctx);
    record.copy_first   = copy_first;
    record.copy_last    = copy_last;
    record.first_slot   = 7'(slots_allocated);
    record.src_lines    = 7'(src_lines);
    record.src_offset   = 6'(src_offset);
    record.dst_offset   = 6'(dst_offset);
    record.dst_last     = 6'((dst + length - 1) & 63);
    record.dst_lines    = 7'(dst_lines);
    record.dst_line     = 58'(dst >> 6);
    record.rotate       = 6'(dst_offset - src_offset);
    record.src_va_line  = 51'(src >> 6);
    records.push_back(record);
    rotate_seen[record.rotate]++;

    // Count the write cycles that the staging buffer's one read a cycle must leave idle
    // A residue-only first line costs a cycle unless the chunk before ends on a residue-only line.
    begin
      bit extra;
      bit tail;
      extra = dst_offset < src_offset;
      tail  = src_lines - int'(extra) < dst_lines;
      if (extra && !previous_tail && !sequence_start) begin
        forced_idle++;
      end
      previous_tail  = tail;
      sequence_start = 1'b0;
    end

    // Queue the source reads with their used byte ranges
    for (int k = 0; k < src_lines; k++) begin
      read_t read;
      read.line   = (src >> 6) + k;
      read.rotate = record.rotate;
      read.first  = (k == 0) ? 6'(src_offset) : 6'd0;
      read.last   = (k == src_lines - 1) ? 6'((src + length - 1) & 63) : 6'd63;
      reads.push_back(read);
      lines_read[read.line] = 1'b1;
      slots_allocated++;
    end

    if (copy_first) begin
      aborted[ctx] = 1'b0;
    end

    // Find the lowest destination byte of an uncorrectable word that the chunk uses
    lowest_dest = -1;
    lowest_word_va = 0;
    for (longint address = src; address < src + length; address++) begin
      if (bad_words.exists(address >> 6) && bad_words[address >> 6][(address >> 3) & 7]) begin
        lowest_dest = dst + (address - src);
        lowest_word_va = address & ~longint'(7);
        break;
      end
    end
    for (longint line = src >> 6; line <= (src + length - 1) >> 6; line++) begin
      if (bad_words.exists(line)) begin
        for (int w = 0; w < 8; w++) begin
          longint word_base = line * 64 + 8 * w;
          if (bad_words[line][w] && (word_base + 7 < src || word_base >= src + length)) begin
            ue_unused_count++;
          end
        end
      end
    end
    abort_line = (lowest_dest < 0) ? -1 : int'((lowest_dest >> 6) - (dst >> 6));
    // Count whether the word's first used byte wraps into the next destination line
    if (lowest_dest >= 0 && !aborted[ctx]) begin
      int used_byte;
      used_byte = int'((src + (lowest_dest - dst)) & 63);
      if (used_byte + int'(record.rotate) >= 64) begin
        ue_next_count++;
      end else begin
        ue_here_count++;
      end
    end

    // Expect one result per destination line
    for (int j = 0; j < dst_lines; j++) begin
      event_item = '{default: '0};
      event_item.ctx = 5'(ctx);
      event_item.chunk_done = (j == dst_lines - 1);
      if (aborted[ctx]) begin
        if (event_item.chunk_done) begin
          expected_events.push_back(event_item);
        end
      end else if (j == abort_line) begin
        event_item.abort  = 1'b1;
        event_item.status = 3'd3;
        event_item.va     = 57'(lowest_word_va);
        expected_events.push_back(event_item);
        aborted[ctx] = 1'b1;
      end else begin
        write_t write;
        longint line_base;
        line_base  = ((dst >> 6) + j) * 64;
        write.addr = 58'((dst >> 6) + j);
        write.be   = '0;
        write.data = '0;
        for (int p = 0; p < 64; p++) begin
          if (line_base + p >= dst && line_base + p < dst + length) begin
            write.be[p] = 1'b1;
            write.data[8*p +: 8] = source_byte(src + (line_base + p - dst));
          end
        end
        expected_writes.push_back(write);
        event_item.bytes = 7'($countones(write.be));
        event_item.copy_done = event_item.chunk_done && copy_last;
        expected_events.push_back(event_item);
      end
    end
  endtask

  // Cut a copy at destination pages
  typedef struct {
    int     ctx;
    longint src;
    longint dst;
    int     length;
    bit     copy_first;
    bit     copy_last;
    bit     fault;
  } piece_t;

  task automatic cut_copy(ref piece_t pieces[$], input int ctx, input longint src, input longint dst,
                          input int length, input int fault_chunk);
    longint offset = 0;
    int     chunk = 0;
    while (offset < length) begin
      piece_t piece;
      piece.ctx        = ctx;
      piece.src        = src + offset;
      piece.dst        = dst + offset;
      piece.length     = int'(4096 - ((dst + offset) & 4095));
      if (piece.length > length - offset) begin
        piece.length = int'(length - offset);
      end
      piece.copy_first = chunk == 0;
      piece.copy_last  = offset + piece.length == length;
      piece.fault      = chunk == fault_chunk;
      pieces.push_back(piece);
      if (piece.fault) begin
        return;
      end
      offset += piece.length;
      chunk++;
    end
  endtask

  task automatic add_piece(piece_t piece);
    if (piece.fault) begin
      add_abort(piece.ctx, piece.copy_first, 3'd1, 57'(piece.src));
    end else begin
      add_chunk(piece.ctx, piece.src, piece.dst, piece.length, piece.copy_first, piece.copy_last);
    end
  endtask

  task automatic add_copy(int ctx, longint src, longint dst, int length, int fault_chunk = -1);
    piece_t pieces [$];
    cut_copy(pieces, ctx, src, dst, length, fault_chunk);
    foreach (pieces[i]) begin
      add_piece(pieces[i]);
    end
  endtask

  // Interleave the chunks of two copies in random order
  task automatic add_two_copies(int ctx_a, longint src_a, longint dst_a, int length_a, int fault_a,
                                int ctx_b, longint src_b, longint dst_b, int length_b, int fault_b);
    piece_t pieces_a [$];
    piece_t pieces_b [$];
    cut_copy(pieces_a, ctx_a, src_a, dst_a, length_a, fault_a);
    cut_copy(pieces_b, ctx_b, src_b, dst_b, length_b, fault_b);
    while (pieces_a.size() > 0 || pieces_b.size() > 0) begin
      if (pieces_b.size() == 0 || (pieces_a.size() > 0 && $urandom_range(0, 1) == 0)) begin
        add_piece(pieces_a.pop_front());
      end else begin
        add_piece(pieces_b.pop_front());
      end
    end
  endtask

  task automatic add_abort(int ctx, bit copy_first, logic [2:0] status, logic [56:0] va);
    record_t record;
    event_t  event_item;
    record = '{default: '0};
    record.kind       = 2'd1;
    record.ctx        = 5'(ctx);
    record.copy_first = copy_first;
    record.status     = status;
    record.fault_va   = va;
    records.push_back(record);
    previous_tail = 1'b0;
    if (copy_first) begin
      aborted[ctx] = 1'b0;
    end
    event_item = '{default: '0};
    event_item.ctx        = 5'(ctx);
    event_item.chunk_done = 1'b1;
    if (!aborted[ctx]) begin
      event_item.abort  = 1'b1;
      event_item.status = status;
      event_item.va     = va;
    end
    expected_events.push_back(event_item);
    aborted[ctx] = 1'b1;
  endtask

  task automatic add_inval(logic [15:0] tag);
    record_t record;
    event_t  event_item;
    record = '{default: '0};
    record.kind = 2'd2;
    record.tag  = tag;
    records.push_back(record);
    previous_tail = 1'b0;
    event_item = '{default: '0};
    event_item.inval = 1'b1;
    event_item.tag   = tag;
    expected_events.push_back(event_item);
  endtask

  // Build a source line with ECC and errors
  function automatic logic [575:0] source_line(longint line);
    logic [575:0] data;
    for (int w = 0; w < 8; w++) begin
      logic [63:0] word;
      int a;
      int b;
      for (int b8 = 0; b8 < 8; b8++) begin
        word[8*b8 +: 8] = source_byte(line * 64 + 8 * w + b8);
      end
      data[72*w +: 72] = {secded_encode(word), word};
      a = $urandom_range(0, 71);
      b = (a + $urandom_range(1, 71)) % 72;
      if (bad_words.exists(line) && bad_words[line][w]) begin
        data[72*w + a] ^= 1'b1;
        data[72*w + b] ^= 1'b1;
      end else if ($urandom_range(0, 4) == 0) begin
        data[72*w + a] ^= 1'b1;
      end
    end
    return data;
  endfunction

  // Run one clock cycle of the environment at the falling edge
  logic         accept_chunk = 1'b0;
  logic         accept_write = 1'b0;
  write_t       held_write;
  logic         held_valid = 1'b0;
  logic [575:0] held_check_data;
  int           pending_free [$];

  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      // Commit transfers of the previous rising edge
      if (accept_chunk) begin
        void'(records.pop_front());
      end
      while (pending_free.size() > 0) begin
        int tag;
        tag = pending_free.pop_front();
        entry[tag].valid = 1'b0;
        free_tags.push_back(tag);
      end

      // Check line writes
      if (accept_write) begin
        write_t expected;
        if (expected_writes.size() == 0) begin
          fail($sformatf("unexpected write to line %h", line_wr_addr));
        end else begin
          expected = expected_writes.pop_front();
          if (held_write.addr !== expected.addr || held_write.be !== expected.be ||
              (held_write.data & expected_mask(expected.be)) !== (expected.data & expected_mask(expected.be))) begin
            fail($sformatf("write to %h be %h, expected %h be %h%s", held_write.addr, held_write.be,
                           expected.addr, expected.be,
                           ((held_write.data & expected_mask(expected.be)) !== (expected.data & expected_mask(expected.be))) ?
                           " with wrong data" : ""));
          end
        end
        writes_checked++;
        if (first_write_cycle < 0) begin
          first_write_cycle = cycle;
        end
        last_write_cycle = cycle;
      end

      // Check that an offered write holds until accepted
      if (held_valid && !accept_write) begin
        if (!line_wr_valid || line_wr_addr !== held_write.addr || line_wr_be !== held_write.be ||
            line_wr_data !== held_check_data) begin
          fail("write changed before it was accepted");
        end
      end

      // Check ECC as driven
      if (line_wr_valid) begin
        for (int w = 0; w < 8; w++) begin
          if (line_wr_data[72*w + 64 +: 8] !== secded_encode(line_wr_data[72*w +: 64])) begin
            fail($sformatf("check bits of word %0d do not match the driven data", w));
          end
        end
      end

      // Check events that carry something
      if (event_valid && (event_bytes != 0 || event_chunk_done || event_copy_done || event_abort || event_inval)) begin
        event_t expected;
        if (expected_events.size() == 0) begin
          fail("unexpected event");
        end else begin
          expected = expected_events.pop_front();
          if (event_inval !== expected.inval || (expected.inval && event_tag !== expected.tag) ||
              (!expected.inval && (event_ctx !== expected.ctx || event_chunk_done !== expected.chunk_done)) ||
              event_bytes !== expected.bytes || event_copy_done !== expected.copy_done ||
              event_abort !== expected.abort ||
              (expected.abort && (event_status !== expected.status || event_va !== expected.va))) begin
            fail($sformatf("event ctx %0d bytes %0d done %0d/%0d abort %0d status %0d va %h inval %0d tag %h, expected ctx %0d bytes %0d done %0d/%0d abort %0d status %0d va %h inval %0d tag %h",
                           event_ctx, event_bytes, event_chunk_done, event_copy_done, event_abort, event_status, event_va, event_inval, event_tag,
                           expected.ctx, expected.bytes, expected.chunk_done, expected.copy_done, expected.abort, expected.status, expected.va, expected.inval, expected.tag));
          end
        end
        events_checked++;
      end

      // Free tracker entries as their lines reach staging
      if (free_valid) begin
        pending_free.push_back(int'(free_tag));
      end

      // Offer the next chunk record
      chunk_valid = records.size() > 0 && !hold_records;
      if (records.size() > 0) begin
        record_t record;
        record = records[0];
        chunk_kind        = record.kind;
        chunk_ctx         = record.ctx;
        chunk_copy_first  = record.copy_first;
        chunk_copy_last   = record.copy_last;
        chunk_first_slot  = record.first_slot;
        chunk_src_lines   = record.src_lines;
        chunk_src_offset  = record.src_offset;
        chunk_dst_offset  = record.dst_offset;
        chunk_dst_last    = record.dst_last;
        chunk_dst_lines   = record.dst_lines;
        chunk_dst_line    = record.dst_line;
        chunk_rotate      = record.rotate;
        chunk_src_va_line = record.src_va_line;
        chunk_status      = record.status;
        chunk_fault_va    = record.fault_va;
        chunk_tag         = record.tag;
      end

      // Issue one read when a tag and a slot are free
      if (reads.size() > 0 && free_tags.size() > 0 && 8'(alloc_pointer - retire_pointer) < 8'd128) begin
        return_t item;
        int index;
        index = $urandom_range(0, free_tags.size() - 1);
        item.tag  = free_tags[index];
        free_tags.delete(index);
        item.read = reads.pop_front();
        item.slot = alloc_pointer[6:0];
        item.due  = cycle + $urandom_range(1, return_delay_max);
        entry[item.tag].valid  = 1'b1;
        entry[item.tag].slot   = item.slot;
        entry[item.tag].rotate = item.read.rotate;
        entry[item.tag].first  = item.read.first;
        entry[item.tag].last   = item.read.last;
        entry[item.tag].line   = item.read.line;
        returns.push_back(item);
        alloc_pointer++;
      end

      // Return one due read, or now and then a stray one
      line_rd_valid = 1'b0;
      line_rd_data  = {18{$urandom}};
      line_rd_tag   = 6'($urandom);
      for (int i = 0; i < returns.size(); i++) begin
        if (returns[i].due <= cycle) begin
          line_rd_valid = 1'b1;
          line_rd_tag   = 6'(returns[i].tag);
          line_rd_data  = source_line(returns[i].read.line);
          returns.delete(i);
          break;
        end
      end
      if (!line_rd_valid && $urandom_range(0, 19) == 0) begin
        line_rd_valid = 1'b1;
        line_rd_tag   = 6'($urandom_range(TAGS, 63));
      end

      // Apply back-pressure
      line_wr_ready = $urandom_range(0, 99) < ready_percent;

      // Note the transfers at the next rising edge
      accept_chunk    = chunk_valid && chunk_ready;
      accept_write    = line_wr_valid && line_wr_ready;
      held_valid      = line_wr_valid;
      held_write.addr = line_wr_addr;
      held_write.be   = line_wr_be;
      held_write.data = data_of(line_wr_data);
      held_check_data = line_wr_data;
    end
  end

  function automatic logic [511:0] expected_mask(logic [63:0] be);
    logic [511:0] mask;
    for (int p = 0; p < 64; p++) begin
      mask[8*p +: 8] = {8{be[p]}};
    end
    return mask;
  endfunction

  function automatic logic [511:0] data_of(logic [575:0] line);
    logic [511:0] data;
    for (int w = 0; w < 8; w++) begin
      data[64*w +: 64] = line[72*w +: 64];
    end
    return data;
  endfunction

  // Wait until every expected result has appeared
  task automatic drain(string phase);
    int idle = 0;
    int left = 0;
    while ((expected_writes.size() > 0 || expected_events.size() > 0) && idle < 2000) begin
      left = expected_writes.size() + expected_events.size();
      @(negedge clk);
      idle = (expected_writes.size() + expected_events.size() == left) ? idle + 1 : 0;
    end
    repeat (10) @(negedge clk);
    if (expected_writes.size() > 0 || expected_events.size() > 0 || records.size() > 0 || reads.size() > 0) begin
      fail($sformatf("%s: %0d writes and %0d events never came", phase, expected_writes.size(), expected_events.size()));
      expected_writes.delete();
      expected_events.delete();
    end
    $display("%s: done at cycle %0d, %0d writes and %0d events checked so far", phase, cycle, writes_checked, events_checked);
  endtask

  // Release the held chunks once every slot is valid
  task automatic release_staged();
    int wait_cycles = 0;
    while ((reads.size() > 0 || returns.size() > 0) && wait_cycles < 2000) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (reads.size() > 0 || returns.size() > 0) begin
      fail("the held chunks' reads never all returned");
    end
    repeat (10) @(negedge clk);
    hold_records = 1'b0;
  endtask

  // Stream queued chunks whose slots are all valid and check the write cycles
  task automatic stream_staged(string phase);
    int writes_before;
    writes_before = writes_checked;
    first_write_cycle = -1;
    release_staged();
    drain(phase);
    $display("%s: %0d lines written in %0d cycles, %0d idle cycles forced by residue-only first lines",
             phase, writes_checked - writes_before, last_write_cycle - first_write_cycle + 1, forced_idle);
    if (last_write_cycle - first_write_cycle + 1 != writes_checked - writes_before + forced_idle) begin
      fail($sformatf("%s: lines were not written on consecutive cycles across chunk boundaries", phase));
    end
  endtask

  task automatic hold_sequence();
    ready_percent = 100;
    return_delay_max = 1;
    hold_records = 1'b1;
    sequence_start = 1'b1;
    forced_idle = 0;
  endtask

  initial begin
    for (int t = 0; t < 64; t++) begin
      entry[t] = '{default: '0};
    end
    for (int t = 0; t < TAGS; t++) begin
      free_tags.push_back(t);
    end
    for (int c = 0; c < 32; c++) begin
      aborted[c] = 1'b0;
    end

    $display("resetting");
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Directed chunks
    $display("directed chunks: partial lines, one-line chunks, residue-only first line");
    add_copy(1, 64'h10_0000, 64'h20_0000, 64);
    add_copy(2, 64'h10_1005, 64'h20_2013, 37);
    add_copy(3, 64'h10_2030, 64'h20_3008, 20);
    add_copy(4, 64'h10_3028, 64'h20_4008, 100);
    add_copy(5, 64'h10_4004, 64'h20_5000, 8192);
    add_copy(6, 64'h10_8000, 64'h20_8003, 13);
    add_inval(16'hBEEF);
    add_copy(7, 64'h10_9011, 64'h20_9FF0, 300);
    drain("directed");

    // Uncorrectable words in lines that a chunk uses and does not use
    $display("uncorrectable words: used in line j and j+1, unused, abort markers after them");
    bad_words[64'h11_0000 >> 6] = 8'b0000_0001;
    add_copy(8, 64'h11_0020, 64'h21_0000, 256);
    bad_words[(64'h11_1000 >> 6) + 1] = 8'b0000_0001;
    add_copy(9, 64'h11_1000, 64'h21_1020, 256);
    bad_words[(64'h11_2000 >> 6) + 1] = 8'b0000_0100;
    add_copy(10, 64'h11_2000, 64'h21_2020, 256);
    bad_words[64'h11_3000 >> 6] = 8'b1000_0001;
    add_copy(11, 64'h11_3008, 64'h21_3000, 40);
    bad_words[(64'h11_4000 >> 6) + 3] = 8'b0001_0000;
    add_copy(12, 64'h11_4000, 64'h21_5000, 9000, 2);
    add_copy(13, 64'h11_8000, 64'h21_8000, 64, 0);
    add_inval(16'h1234);
    drain("uncorrectable");

    // Uncorrectable words on both sides of a residue-only first line read during a residue-only last line
    $display("uncorrectable words around residue-only lines with staged slots");
    hold_sequence();
    bad_words[(64'hD20_0000 >> 6) + 2] = 8'b0001_0000;
    add_copy(1, 64'hD20_0000, 64'hE20_0020, 170);
    bad_words[64'hD21_0000 >> 6] = 8'b0100_0000;
    add_copy(2, 64'hD21_0030, 64'hE21_0010, 200);
    bad_words[(64'hD22_0000 >> 6) + 2] = 8'b0001_0000;
    add_copy(3, 64'hD22_0000, 64'hE22_0020, 170);
    add_copy(3, 64'hD23_0030, 64'hE23_0010, 200);
    add_copy(4, 64'hD24_0000, 64'hE24_0020, 170);
    bad_words[64'hD25_0000 >> 6] = 8'b0000_0001;
    add_copy(5, 64'hD25_0030, 64'hE25_0010, 200);
    add_copy(6, 64'hD26_0000, 64'hE26_0020, 170);
    bad_words[64'hD27_0000 >> 6] = 8'b0010_0000;
    add_copy(7, 64'hD27_0028, 64'hE27_0005, 10);
    bad_words[64'hD28_0000 >> 6] = 8'b1000_0000;
    add_copy(8, 64'hD28_003C, 64'hE28_0002, 10);
    add_copy(9, 64'hD29_0000, 64'hE29_0020, 170);
    bad_words[(64'hD2A_0000 >> 6) + 1] = 8'b0000_0100;
    add_copy(10, 64'hD2A_0030, 64'hE2A_0010, 200);
    add_copy(11, 64'hD2B_0000, 64'hE2B_0000, 128);
    release_staged();
    drain("residue-only uncorrectable");

    // Sweep every rotate amount from random offsets
    $display("rotate sweep: every rotate amount from random source offsets");
    ready_percent = 80;
    for (int r = 0; r < 64; r++) begin
      longint src;
      longint dst;
      src = 64'h200_0000 + 64'h1000 * r + $urandom_range(0, 63);
      dst = 64'h600_0000 + 64'h1000 * r + ((src + r) & 63);
      add_copy(r % 32, src, dst, $urandom_range(1, 400));
    end
    drain("rotate sweep");

    // Random copies with interleaved contexts, markers and back-pressure
    $display("random copies with back-pressure");
    ready_percent = 70;
    return_delay_max = 30;
    for (int n = 0; n < 300; n++) begin
      longint src [2];
      longint dst [2];
      int     length [2];
      int     fault [2];
      for (int c = 0; c < 2; c++) begin
        src[c] = (longint'($urandom_range(0, 1 << 20)) << 6) + $urandom_range(0, 63) + 64'h100_0000;
        dst[c] = (longint'($urandom_range(0, 1 << 20)) << 6) + $urandom_range(0, 63) + 64'h800_0000;
        length[c] = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 9000) : $urandom_range(1, 300);
        fault[c] = ($urandom_range(0, 9) == 0) ? $urandom_range(0, 2) : -1;
        // Leave lines that queued copies read, because their results are already expected
        if ($urandom_range(0, 4) == 0) begin
          longint line;
          line = (src[c] >> 6) + $urandom_range(0, (length[c] + 63) / 64);
          if (!lines_read.exists(line)) begin
            bad_words[line] = 8'(1 << $urandom_range(0, 7));
          end
        end
      end
      if (n % 2 == 0) begin
        add_copy(n % 16, src[0], dst[0], length[0], fault[0]);
      end else begin
        add_two_copies(n % 16, src[0], dst[0], length[0], fault[0],
                       16 + n % 16, src[1], dst[1], length[1], fault[1]);
      end
      if ($urandom_range(0, 19) == 0) begin
        add_inval(16'($urandom));
      end
      if (n % 20 == 19) begin
        ready_percent = $urandom_range(20, 100);
      end
    end
    drain("random");

    // Stream aligned page chunks with no back-pressure
    $display("throughput: aligned 4 KB chunks with returns in order");
    ready_percent = 100;
    return_delay_max = 1;
    first_write_cycle = -1;
    writes_checked = 0;
    add_copy(20, 64'h300_0010, 64'h400_0010, 4 * 4096 - 32);
    drain("throughput");
    $display("%0d lines written in %0d cycles", writes_checked, last_write_cycle - first_write_cycle + 1);
    if (last_write_cycle - first_write_cycle + 1 != writes_checked) begin
      fail("aligned chunks were not written at one line per cycle");
    end

    // Chunks of every step pattern back to back, each residue-only first line after a residue-only last line
    $display("throughput: mixed chunks with staged slots, no idle cycle allowed");
    hold_sequence();
    add_copy(21, 64'hD00_0000, 64'hE00_0000, 256);
    add_copy(22, 64'hD01_0008, 64'hE01_0030, 230);
    add_copy(23, 64'hD02_0030, 64'hE02_0008, 230);
    add_copy(24, 64'hD03_0004, 64'hE03_000A, 20);
    add_copy(25, 64'hD04_0000, 64'hE04_0020, 170);
    add_copy(26, 64'hD05_0030, 64'hE05_0010, 200);
    add_copy(27, 64'hD06_0028, 64'hE06_0005, 10);
    add_copy(28, 64'hD07_003C, 64'hE07_0002, 10);
    add_copy(29, 64'hD08_0000, 64'hE08_0000, 192);
    add_copy(30, 64'hD09_0F40, 64'hE09_0F40, 384);
    add_copy(31, 64'hD0A_0010, 64'hE0A_0018, 64);
    add_copy(21, 64'hD0B_0008, 64'hE0B_0030, 100);
    add_copy(22, 64'hD0C_0030, 64'hE0C_0010, 1270);
    add_copy(23, 64'hD0D_0011, 64'hE0D_0001, 300);
    if (forced_idle != 0) begin
      fail("the mixed sequence holds a residue-only first line after a line read");
    end
    stream_staged("mixed chunks");

    // Unaligned page-crossing copies, whose later chunks start with a residue-only line after a line read
    $display("throughput: page-crossing copies with staged slots, idle only where the staging read is busy");
    hold_sequence();
    add_copy(23, 64'hD10_0000, 64'hE10_0000, 192);
    add_copy(24, 64'hD11_0020, 64'hE11_0F48, 484);
    add_copy(25, 64'hD12_0004, 64'hE12_0001, 5);
    add_copy(26, 64'hD13_0030, 64'hE13_0010, 200);
    add_copy(27, 64'hD14_0039, 64'hE14_0F61, 4000);
    stream_staged("page-crossing copies");
    if (forced_idle == 0) begin
      fail("the page-crossing sequence forced no idle cycle");
    end

    $display("uncorrectable cases: %0d landing in line j, %0d in line j+1, %0d unused words",
             ue_here_count, ue_next_count, ue_unused_count);
    if (ue_here_count == 0 || ue_next_count == 0 || ue_unused_count == 0) begin
      fail("an uncorrectable case was not covered");
    end
    for (int r = 0; r < 64; r++) begin
      if (rotate_seen[r] == 0) begin
        fail($sformatf("rotate amount %0d never used", r));
      end
    end
    if (errors == 0) begin
      $display("PASS tb_line_datapath");
    end else begin
      $display("FAIL tb_line_datapath (%0d errors)", errors);
    end
    $finish;
  end

endmodule
