// Control bring-up testbench

`timescale 1ns/1ps

module control_tb;

  parameter int TRACKER_DEPTH = 48;
  parameter int IOTLB_SETS = 64;
  parameter int CHUNK_FIFO_DEPTH = 8;

  //--------------------------------------------------------------------------
  // Clocks and design
  //--------------------------------------------------------------------------

  logic clk = 1'b0;
  logic mmu_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mmu_rst_n = 1'b0;

  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         cpl_valid;
  logic         cpl_ready = 1'b1;
  logic [107:0] cpl_data;

  logic         line_req_valid;
  logic         line_req_ready = 1'b1;
  logic [57:0]  line_req_addr;
  logic [5:0]   line_req_tag;
  logic         line_rd_valid = 1'b0;
  logic         line_rd_ready;
  logic [5:0]   line_rd_tag = '0;
  logic [575:0] line_rd_data = '0;
  logic         line_wr_valid;
  logic         line_wr_ready = 1'b1;
  logic [57:0]  line_wr_addr;
  logic [575:0] line_wr_data;
  logic [63:0]  line_wr_be;

  logic         mmu_req_valid;
  logic         mmu_req_ready = 1'b1;
  logic [1:0]   mmu_req_id;
  logic [19:0]  mmu_req_pasid;
  logic [44:0]  mmu_req_vpn;
  logic         mmu_req_write;
  logic         mmu_rsp_valid = 1'b0;
  logic         mmu_rsp_ready;
  logic [1:0]   mmu_rsp_id = '0;
  logic [51:0]  mmu_rsp_ppn = '0;
  logic         mmu_rsp_fault = 1'b0;
  logic         mmu_rsp_read = 1'b0;
  logic         mmu_rsp_write = 1'b0;
  logic [15:0]  scan_out;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  // Take the real top where the sizes are one of the two designs
  if (TRACKER_DEPTH == 32 && IOTLB_SETS == 64 && CHUNK_FIFO_DEPTH == 8) begin : g_dut
    bathinda_dma dut (.*);
  end else if (TRACKER_DEPTH == 64 && IOTLB_SETS == 128 && CHUNK_FIFO_DEPTH == 16) begin : g_dut
    bathinda_dma_large dut (.*);
  end else begin : g_dut
    control_dut #(
      .TRACKER_DEPTH    (TRACKER_DEPTH),
      .IOTLB_SETS       (IOTLB_SETS),
      .CHUNK_FIFO_DEPTH (CHUNK_FIFO_DEPTH)
    ) dut (.*);
  end

  always #0.625 clk = ~clk;
  always #0.8335 mmu_clk = ~mmu_clk;

  longint unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  //--------------------------------------------------------------------------
  // Check code, written from the interface description
  //--------------------------------------------------------------------------

  logic [7:0] column [64];

  function automatic int ones(input int value);
    int count = 0;
    for (int b = 0; b < 8; b++) count += (value >> b) & 1;
    return count;
  endfunction

  initial begin
    int n = 0;
    for (int v = 0; v < 256; v++) if (ones(v) == 3) column[n++] = 8'(v);
    for (int v = 0; v < 256 && n < 64; v++) if (ones(v) == 5) column[n++] = 8'(v);
  end

  function automatic logic [7:0] check_bits(input logic [63:0] data);
    logic [7:0] check = '0;
    for (int i = 0; i < 64; i++) if (data[i]) check ^= column[i];
    return check;
  endfunction

  //--------------------------------------------------------------------------
  // Physical memory of the slice
  //--------------------------------------------------------------------------

  logic [511:0] memory [logic [57:0]];
  logic [575:0] flips  [logic [57:0]];

  function automatic logic [7:0] initial_byte(input logic [63:0] address);
    logic [63:0] mixed;
    mixed = address * 64'h9E37_79B9_7F4A_7C15;
    return mixed[47:40] ^ address[7:0];
  endfunction

  function automatic logic [511:0] read_line(input logic [57:0] line);
    logic [511:0] data;
    if (memory.exists(line)) return memory[line];
    for (int b = 0; b < 64; b++) data[8*b +: 8] = initial_byte({line, 6'(b)});
    return data;
  endfunction

  function automatic logic [7:0] read_byte(input logic [63:0] address);
    logic [511:0] data;
    data = read_line(address[63:6]);
    return data[8*address[5:0] +: 8];
  endfunction

  //--------------------------------------------------------------------------
  // Page tables
  //--------------------------------------------------------------------------

  // Each entry: {valid, read, write, ppn}
  logic [54:0] page_table [logic [64:0]];

  function automatic logic [51:0] default_ppn(input logic [19:0] pasid, input logic [44:0] vpn);
    return {7'd0, 45'(vpn ^ 45'h5_A5A5) + 45'(pasid) * 45'h1_0000_0000};
  endfunction

  function automatic logic [54:0] page_entry(input logic [19:0] pasid, input logic [44:0] vpn);
    if (page_table.exists({pasid, vpn})) return page_table[{pasid, vpn}];
    return {1'b1, 1'b1, 1'b1, default_ppn(pasid, vpn)};
  endfunction

  function automatic logic [63:0] translate(input logic [19:0] pasid, input logic [56:0] va);
    logic [54:0] entry;
    entry = page_entry(pasid, va[56:12]);
    return {entry[51:0], va[11:0]};
  endfunction

  //--------------------------------------------------------------------------
  // Slice model
  //--------------------------------------------------------------------------

  typedef struct {
    logic [5:0]      tag;
    logic [57:0]     line;
    longint unsigned due;
  } read_t;

  read_t      reads_out [$];
  int         read_latency_min = 2;
  int         read_latency_max = 12;
  int         req_ready_percent = 100;
  int         wr_ready_percent = 100;
  int         reads_issued = 0;
  int         writes_seen = 0;
  int         max_in_flight = 0;
  logic [63:0] tags_in_flight = '0;
  int         first_request_cycle = -1;
  int         first_write_cycle = -1;
  int         last_write_cycle = 0;
  longint unsigned request_cycle [logic [57:0]];
  int         hit_latency_sum = 0;
  int         hit_latency_count = 0;
  bit         slice_hold = 1'b0;
  bit         limit_watch = 1'b0;
  int         limit_watch_from = 0;
  int         limit_watch_value = 64;
  int         limit_excess = 0;

  always @(posedge clk) begin
    line_req_ready <= ($urandom_range(99) < req_ready_percent);
    line_wr_ready  <= ($urandom_range(99) < wr_ready_percent);
  end

  // Accept read requests
  always @(posedge clk) begin
    if (line_req_valid && line_req_ready) begin
      read_t r;
      if (tags_in_flight[line_req_tag]) fail($sformatf("tag %0d reused while in flight", line_req_tag));
      tags_in_flight[line_req_tag] = 1'b1;
      r.tag  = line_req_tag;
      r.line = line_req_addr;
      r.due  = cycle + $urandom_range(read_latency_max, read_latency_min);
      reads_out.push_back(r);
      reads_issued++;
      if (first_request_cycle < 0) first_request_cycle = int'(cycle);
      request_cycle[line_req_addr] = cycle;
      if (reads_out.size() > max_in_flight) max_in_flight = reads_out.size();
      if (limit_watch && int'(cycle) > limit_watch_from && reads_out.size() > limit_watch_value) limit_excess++;
    end
  end

  // Return reads in any order once due
  int  ghost_percent = 0;
  int  ghosts_sent = 0;

  // Repeat a return one to three cycles after it, while its entry still waits for the staging write
  int              repeat_percent = 0;
  int              repeats_sent = 0;
  bit              repeat_pending = 1'b0;
  logic [5:0]      repeat_tag;
  longint unsigned repeat_due;

  always @(posedge clk) begin
    int pick;
    if (!(line_rd_valid && !line_rd_ready)) begin
      line_rd_valid <= 1'b0;
      pick = -1;
      if (repeat_pending && repeat_due <= cycle && !tags_in_flight[repeat_tag]) begin
        line_rd_valid  <= 1'b1;
        line_rd_tag    <= repeat_tag;
        line_rd_data   <= {9{64'hFEED_0BAD_DEAD_BEEF}};
        repeat_pending = 1'b0;
        repeats_sent++;
      end else if (!slice_hold) begin
        for (int i = 0; i < reads_out.size(); i++) begin
          if (reads_out[i].due <= cycle && (pick < 0 || $urandom_range(1))) pick = i;
        end
      end
      if (pick >= 0) begin
        logic [511:0] data;
        logic [575:0] word;
        data = read_line(reads_out[pick].line);
        for (int w = 0; w < 8; w++) begin
          word[72*w +: 72] = {check_bits(data[64*w +: 64]), data[64*w +: 64]};
        end
        if (flips.exists(reads_out[pick].line)) word ^= flips[reads_out[pick].line];
        line_rd_valid <= 1'b1;
        line_rd_tag   <= reads_out[pick].tag;
        line_rd_data  <= word;
        tags_in_flight[reads_out[pick].tag] = 1'b0;
        if (!repeat_pending && $urandom_range(99) < repeat_percent) begin
          repeat_pending = 1'b1;
          repeat_tag     = reads_out[pick].tag;
          repeat_due     = cycle + longint'($urandom_range(3, 1));
        end
        reads_out.delete(pick);
      end else if ($urandom_range(99) < ghost_percent) begin
        // Send a return that matches no read in flight: an idle tag, or a live entry under the other generation
        logic [5:0] tag;
        tag = 6'($urandom_range(63));
        if (TRACKER_DEPTH <= 32 && tags_in_flight[tag]) tag = tag ^ 6'h20;
        if (!tags_in_flight[tag]) begin
          line_rd_valid <= 1'b1;
          line_rd_tag   <= tag;
          line_rd_data  <= {9{64'hDEAD_BEEF_0BAD_F00D}};
          ghosts_sent++;
        end
      end
    end
  end

  // Store writes, merging partial words
  always @(posedge clk) begin
    if (line_wr_valid && line_wr_ready) begin
      logic [511:0] data;
      data = read_line(line_wr_addr);
      for (int w = 0; w < 8; w++) begin
        logic [63:0] word;
        word = line_wr_data[72*w +: 64];
        if (line_wr_be[8*w +: 8] == 8'hFF && line_wr_data[72*w + 64 +: 8] != check_bits(word)) begin
          fail($sformatf("write to line %h word %0d has wrong check bits", line_wr_addr, w));
        end
        for (int b = 0; b < 8; b++) begin
          if (line_wr_be[8*w + b]) data[64*w + 8*b +: 8] = word[8*b +: 8];
        end
      end
      memory[line_wr_addr] = data;
      writes_seen++;
      last_write_cycle = int'(cycle);
      if (first_write_cycle < 0) first_write_cycle = int'(cycle);
    end
  end

  //--------------------------------------------------------------------------
  // MMU model
  //--------------------------------------------------------------------------

  typedef struct {
    logic [1:0]      id;
    logic [19:0]     pasid;
    logic [44:0]     vpn;
    logic            write;
    logic [54:0]     entry;
    longint unsigned due;
  } mmu_t;

  mmu_t       mmu_out [$];
  int         slow_pages [logic [64:0]];
  int         mmu_latency_min = 4;
  int         mmu_latency_max = 40;
  bit         write_grant_only = 1'b0;
  bit         mmu_hold = 1'b0;
  bit         mmu_ready_low = 1'b0;
  int         mmu_requests = 0;
  int         mmu_write_requests [logic [64:0]];
  int         mmu_read_requests  [logic [64:0]];
  longint unsigned mmu_cycle = 0;
  logic [3:0] ids_out = '0;

  always @(posedge mmu_clk) mmu_cycle <= mmu_cycle + 1;

  always @(posedge mmu_clk) begin
    mmu_req_ready <= !mmu_ready_low && ($urandom_range(99) < 80);
  end

  // Answer with the mapping seen when the request was accepted
  always @(posedge mmu_clk) begin
    if (mmu_req_valid && mmu_req_ready) begin
      mmu_t m;
      m.id    = mmu_req_id;
      m.pasid = mmu_req_pasid;
      m.vpn   = mmu_req_vpn;
      m.write = mmu_req_write;
      m.entry = page_entry(mmu_req_pasid, mmu_req_vpn);
      if (write_grant_only && !mmu_req_write) m.entry[52] = 1'b0;
      m.due   = mmu_cycle + $urandom_range(mmu_latency_max, mmu_latency_min);
      if (slow_pages.exists({mmu_req_pasid, mmu_req_vpn})) m.due = mmu_cycle + slow_pages[{mmu_req_pasid, mmu_req_vpn}];
      if (ids_out[mmu_req_id]) fail($sformatf("MMU id %0d reused while outstanding", mmu_req_id));
      ids_out[mmu_req_id] = 1'b1;
      mmu_out.push_back(m);
      mmu_requests++;
      if (mmu_req_write) begin
        if (!mmu_write_requests.exists({mmu_req_pasid, mmu_req_vpn})) mmu_write_requests[{mmu_req_pasid, mmu_req_vpn}] = 0;
        mmu_write_requests[{mmu_req_pasid, mmu_req_vpn}]++;
      end else begin
        if (!mmu_read_requests.exists({mmu_req_pasid, mmu_req_vpn})) mmu_read_requests[{mmu_req_pasid, mmu_req_vpn}] = 0;
        mmu_read_requests[{mmu_req_pasid, mmu_req_vpn}]++;
      end
    end
  end

  always @(posedge mmu_clk) begin
    if (mmu_rsp_valid && mmu_rsp_ready) begin
      mmu_rsp_valid <= 1'b0;
    end
    if ((!mmu_rsp_valid || mmu_rsp_ready) && !mmu_hold) begin
      for (int i = 0; i < mmu_out.size(); i++) begin
        if (mmu_out[i].due <= mmu_cycle) begin
          mmu_rsp_valid <= 1'b1;
          mmu_rsp_id    <= mmu_out[i].id;
          mmu_rsp_ppn   <= mmu_out[i].entry[51:0];
          mmu_rsp_fault <= !mmu_out[i].entry[54];
          mmu_rsp_read  <= mmu_out[i].entry[53];
          mmu_rsp_write <= mmu_out[i].entry[52];
          ids_out[mmu_out[i].id] = 1'b0;
          mmu_out.delete(i);
          break;
        end
      end
    end
  end

  // Forget outstanding MMU work on an MMU port reset
  task automatic mmu_forget();
    mmu_out.delete();
    ids_out = '0;
    @(negedge mmu_clk);
    mmu_rsp_valid = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // Reset behaviour at the ports
  //--------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      #0.01;
      if (cmd_ready || cpl_valid || line_req_valid || line_wr_valid || line_rd_ready) begin
        fail("a core port is open during core reset");
      end
    end
  end

  always @(posedge mmu_clk or negedge mmu_rst_n or negedge rst_n) begin
    if (!mmu_rst_n || !rst_n) begin
      #0.01;
      if (mmu_req_valid || mmu_rsp_ready) fail("an MMU port is open during a reset");
    end
  end

  // Hold the MMU port quiet for the drain after either reset
  int mmu_quiet = 0;

  always @(posedge mmu_clk) begin
    if (!mmu_rst_n || !rst_n) begin
      mmu_quiet = 512;
    end else if (mmu_quiet > 0) begin
      if (mmu_req_valid) fail("MMU request during the drain");
      if (mmu_quiet < 500 && !mmu_rsp_ready) fail("MMU response port closed during the drain");
      mmu_quiet--;
    end
  end

  // Open the command port within four cycles of the core reset
  int core_release_wait = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_release_wait = 0;
    end else if (core_release_wait >= 0) begin
      if (cmd_ready) begin
        if (core_release_wait > 4) fail($sformatf("command port opened %0d cycles after the core reset", core_release_wait));
        core_release_wait = -1;
      end else begin
        core_release_wait++;
      end
    end
  end

  // Watch a destination range for late writes
  logic [63:0] guard_low = '1;
  logic [63:0] guard_high = '0;
  bit          guard_on = 1'b0;

  always @(posedge clk) begin
    if (guard_on && line_wr_valid && line_wr_ready
        && {line_wr_addr, 6'd0} + 64'd63 >= guard_low && {line_wr_addr, 6'd0} < guard_high) begin
      fail($sformatf("write to line %h of a copy that has already reported", line_wr_addr));
    end
  end

  //--------------------------------------------------------------------------
  // Commands and records
  //--------------------------------------------------------------------------

  typedef struct {
    logic [15:0]  tag;
    logic [2:0]   status;
    logic [31:0]  bytes;
    logic [56:0]  va;
  } record_t;

  record_t records [$];
  int      cpl_ready_percent = 100;
  int      last_record_cycle = 0;

  always @(posedge clk) begin
    cpl_ready <= ($urandom_range(99) < cpl_ready_percent);
  end

  always @(posedge clk) begin
    if (cpl_valid && cpl_ready) begin
      record_t r;
      r.tag    = cpl_data[15:0];
      r.status = cpl_data[18:16];
      r.bytes  = cpl_data[50:19];
      r.va     = cpl_data[107:51];
      records.push_back(r);
      last_record_cycle = int'(cycle);
      $display("  record tag %h status %0d bytes %0d va %h at cycle %0d", r.tag, r.status, r.bytes, r.va, cycle);
    end
  end

  // Drive the command port from the falling edge, where ready holds the value that the next rising edge sees
  logic [127:0] beat_queue [$];
  int           beats_queued = 0;
  int           beats_taken = 0;
  int           last_beat_cycle = 0;
  bit           take_pending = 1'b0;

  always @(negedge clk) begin
    if (take_pending) begin
      void'(beat_queue.pop_front());
      beats_taken++;
      last_beat_cycle = int'(cycle);
    end
    if (beat_queue.size() != 0) begin
      cmd_data  = beat_queue[0];
      cmd_valid = 1'b1;
    end else begin
      cmd_valid = 1'b0;
    end
    take_pending = cmd_valid && cmd_ready;
  end

  task automatic send_beat(input logic [127:0] beat);
    int index;
    beat_queue.push_back(beat);
    beats_queued++;
    index = beats_queued;
    wait (beats_taken >= index);
  endtask

  task automatic send_copy(input logic [15:0] tag, input logic [19:0] pasid, input logic [56:0] src,
                           input logic [56:0] dst, input logic [31:0] length);
    logic [127:0] beat;
    beat = '0;
    beat[3:0]   = 4'h1;
    beat[23:8]  = tag;
    beat[43:24] = pasid;
    beat[75:44] = length;
    send_beat(beat);
    beat = '0;
    beat[56:0]   = src;
    beat[120:64] = dst;
    send_beat(beat);
  endtask

  task automatic send_limits(input logic [15:0] tag, input logic [6:0] inflight, input logic [31:0] max_length);
    logic [127:0] beat;
    beat = '0;
    beat[3:0]   = 4'h2;
    beat[23:8]  = tag;
    beat[30:24] = inflight;
    beat[63:32] = max_length;
    send_beat(beat);
  endtask

  task automatic send_inval(input logic [15:0] tag, input logic [1:0] scope, input logic [19:0] pasid,
                            input logic [44:0] vpn);
    logic [127:0] beat;
    beat = '0;
    beat[3:0]   = 4'h3;
    beat[5:4]   = scope;
    beat[23:8]  = tag;
    beat[43:24] = pasid;
    beat[88:44] = vpn;
    send_beat(beat);
  endtask

  task automatic wait_record(input logic [15:0] tag, output record_t r, input int timeout = 200000);
    int waited = 0;
    forever begin
      for (int i = 0; i < records.size(); i++) begin
        if (records[i].tag == tag) begin
          r = records[i];
          records.delete(i);
          return;
        end
      end
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("no record for tag %h", tag));
        r.tag = tag;
        r.status = 3'd7;
        r.bytes = '0;
        r.va = '0;
        return;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Copy expectations
  //--------------------------------------------------------------------------

  typedef struct {
    logic [15:0] tag;
    logic [19:0] pasid;
    logic [56:0] src;
    logic [56:0] dst;
    int          length;
    logic [7:0]  source [];
    logic [7:0]  original [];
  } copy_t;

  copy_t copies [logic [15:0]];

  task automatic start_copy(input logic [15:0] tag, input logic [19:0] pasid, input logic [56:0] src,
                            input logic [56:0] dst, input int length);
    copy_t c;
    c.tag    = tag;
    c.pasid  = pasid;
    c.src    = src;
    c.dst    = dst;
    c.length = length;
    c.source = new[length];
    c.original = new[length + 128];
    for (int i = 0; i < length; i++) c.source[i] = read_byte(translate(pasid, src + 57'(i)));
    for (int i = -64; i < length + 64; i++) c.original[i + 64] = read_byte(translate(pasid, dst + 57'(i)));
    copies[tag] = c;
    send_copy(tag, pasid, src, dst, 32'(length));
  endtask

  // Compare the destination with the source up to the written count, and the rest with its old content
  task automatic check_copy(input logic [15:0] tag, input record_t r, input logic [2:0] status,
                            input int bytes, input logic [56:0] va);
    copy_t c;
    int mismatches = 0;
    c = copies[tag];
    if (r.status != status) fail($sformatf("tag %h status %0d, expected %0d", tag, r.status, status));
    if (int'(r.bytes) != bytes) fail($sformatf("tag %h bytes %0d, expected %0d", tag, r.bytes, bytes));
    if (r.va != va) fail($sformatf("tag %h va %h, expected %h", tag, r.va, va));
    for (int i = -64; i < c.length + 64; i++) begin
      logic [7:0] expected;
      logic [7:0] seen;
      seen = read_byte(translate(c.pasid, c.dst + 57'(i)));
      expected = (i >= 0 && i < bytes) ? c.source[i] : c.original[i + 64];
      if (seen !== expected) begin
        if (mismatches < 8) fail($sformatf("tag %h byte %0d is %h, expected %h", tag, i, seen, expected));
        mismatches++;
      end
    end
    if (mismatches > 8) fail($sformatf("tag %h has %0d wrong bytes", tag, mismatches));
  endtask

  task automatic copy_and_check(input logic [15:0] tag, input logic [19:0] pasid, input logic [56:0] src,
                                input logic [56:0] dst, input int length);
    record_t r;
    start_copy(tag, pasid, src, dst, length);
    wait_record(tag, r);
    check_copy(tag, r, 3'd0, length, '0);
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  task automatic reset_both();
    rst_n = 1'b0;
    mmu_rst_n = 1'b0;
    #100;
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge mmu_clk);
    mmu_rst_n <= 1'b1;
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_read_drain();
    repeat (300) @(posedge clk);
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------

  task automatic refresh_source(input logic [15:0] tag);
    for (int i = 0; i < copies[tag].length; i++) begin
      copies[tag].source[i] = read_byte(translate(copies[tag].pasid, copies[tag].src + 57'(i)));
    end
  endtask

  task automatic test_aligned();
    $display("test aligned: one 4 KB copy between aligned pages");
    wait_read_drain();
    copy_and_check(16'h0101, 20'h00011, 57'h0000_0010_0000, 57'h0000_0020_0000, 4096);
  endtask

  task automatic test_unaligned();
    $display("test unaligned: short copies at odd offsets within a page");
    wait_read_drain();
    copy_and_check(16'h0201, 20'h00012, 57'h0000_0010_0013, 57'h0000_0020_002F, 300);
    copy_and_check(16'h0202, 20'h00012, 57'h0000_0010_013F, 57'h0000_0020_0101, 1);
    copy_and_check(16'h0203, 20'h00012, 57'h0000_0010_0205, 57'h0000_0020_023A, 13);
    copy_and_check(16'h0204, 20'h00012, 57'h0000_0010_0320, 57'h0000_0020_0310, 64);
    copy_and_check(16'h0205, 20'h00012, 57'h0000_0010_0400, 57'h0000_0020_0400, 64);
    copy_and_check(16'h0206, 20'h00012, 57'h0000_0010_053C, 57'h0000_0020_0502, 130);
    copy_and_check(16'h0207, 20'h00012, 57'h0000_0010_0608, 57'h0000_0020_0603, 13);
    copy_and_check(16'h0208, 20'h00012, 57'h0000_0010_0701, 57'h0000_0020_073F, 2);
  endtask

  task automatic test_crossing();
    $display("test crossing: copies over destination and source page boundaries");
    wait_read_drain();
    copy_and_check(16'h0301, 20'h00013, 57'h0000_0030_0123, 57'h0000_0040_0F80, 10000);
    copy_and_check(16'h0302, 20'h00013, 57'h0000_0050_0004, 57'h0000_0060_0000, 8192);
    copy_and_check(16'h0303, 20'h00013, 57'h0000_0070_0FF0, 57'h0000_0080_0010, 4196);
    copy_and_check(16'h0304, 20'h00013, 57'h0000_0090_0FFF, 57'h0000_00A0_0FFF, 2);
    copy_and_check(16'h0305, 20'h00013, 57'h0000_00B0_0040, 57'h0000_00C0_0FC1, 20000);
  endtask

  task automatic test_concurrent();
    record_t r;
    $display("test concurrent: 24 copies at once under random port stalls");
    req_ready_percent = 70;
    wr_ready_percent = 70;
    cpl_ready_percent = 40;
    read_latency_min = 2;
    read_latency_max = 60;
    wait_read_drain();
    for (int i = 0; i < 24; i++) begin
      logic [56:0] src;
      logic [56:0] dst;
      int length;
      length = $urandom_range(1, 1 + (i % 4 == 0 ? 24000 : 3000));
      src = 57'h0001_0000_0000 + 57'(i) * 57'h10_0000 + 57'($urandom_range(8191));
      dst = 57'h0002_0000_0000 + 57'(i) * 57'h10_0000 + 57'($urandom_range(8191));
      start_copy(16'h0400 + 16'(i), 20'h00014 + 20'(i % 3), src, dst, length);
    end
    for (int i = 0; i < 24; i++) begin
      wait_record(16'h0400 + 16'(i), r);
      check_copy(16'h0400 + 16'(i), r, 3'd0, copies[16'h0400 + 16'(i)].length, '0);
    end
  endtask

  task automatic test_contexts();
    record_t r;
    logic [127:0] beat;
    int held;
    int first_record;
    $display("test contexts: 40 copies with 32 contexts, command port holds the second beat");
    read_latency_min = 150;
    read_latency_max = 180;
    cpl_ready_percent = 0;
    wait_read_drain();
    for (int i = 0; i < 32; i++) begin
      start_copy(16'h0500 + 16'(i), 20'h00015, 57'h0003_0000_0000 + 57'(i) * 57'h1_0000,
                 57'h0004_0000_0000 + 57'(i) * 57'h1_0000, 200);
    end
    // Offer one more copy and see its second beat held while no context is free
    $display("  32 copies sent at cycle %0d", cycle);
    beat = '0;
    beat[3:0]   = 4'h1;
    beat[23:8]  = 16'h05FF;
    beat[43:24] = 20'h00015;
    beat[75:44] = 32'd100;
    send_beat(beat);
    beat_queue.push_back({7'd0, 57'h0006_0000_0000, 7'd0, 57'h0005_0000_0000});
    beats_queued++;
    held = 0;
    repeat (400) begin
      @(posedge clk);
      if (beats_taken == beats_queued) fail("second beat accepted while every context is busy");
      held++;
    end
    cpl_ready_percent = 100;
    wait (records.size() != 0);
    first_record = last_record_cycle;
    wait (beats_taken == beats_queued);
    $display("  second beat held for %0d cycles while every context was busy", held);
    $display("  second beat accepted %0d cycles after the first record", last_beat_cycle - first_record);
    if (last_beat_cycle - first_record > 2) fail("freed context taken late");
    for (int i = 0; i < 32; i++) begin
      wait_record(16'h0500 + 16'(i), r);
      check_copy(16'h0500 + 16'(i), r, 3'd0, 200, '0);
    end
    wait_record(16'h05FF, r);
    if (r.status != 3'd0 || r.bytes != 32'd100) fail("late copy did not complete");
  endtask

  task automatic test_merge();
    record_t r;
    logic [64:0] key;
    $display("test merge: same-page copy from cold with write permission only for write requests");
    write_grant_only = 1'b1;
    wait_read_drain();
    copy_and_check(16'h0601, 20'h00016, 57'h0000_0700_0000, 57'h0000_0700_0800, 1024);
    key = {20'h00016, 45'h0_0000_7000};
    if (!mmu_write_requests.exists(key) || mmu_write_requests[key] != 1) fail("same-page copy did not send exactly one write request");
    // One context reads page P, a later one writes it
    copy_and_check(16'h0602, 20'h00016, 57'h0000_0710_0000, 57'h0000_0720_0000, 512);
    copy_and_check(16'h0603, 20'h00016, 57'h0000_0730_0000, 57'h0000_0710_0400, 512);
    key = {20'h00016, 45'h0_0000_7100};
    if (!mmu_write_requests.exists(key) || mmu_write_requests[key] != 1) fail("read-then-write did not send exactly one write request");
    // Two copies missing on one source page send one request
    start_copy(16'h0604, 20'h00016, 57'h0000_0740_0000, 57'h0000_0750_0000, 256);
    start_copy(16'h0605, 20'h00016, 57'h0000_0740_0800, 57'h0000_0760_0000, 256);
    wait_record(16'h0604, r);
    check_copy(16'h0604, r, 3'd0, 256, '0);
    wait_record(16'h0605, r);
    check_copy(16'h0605, r, 3'd0, 256, '0);
    key = {20'h00016, 45'h0_0000_7400};
    if (!mmu_read_requests.exists(key) || mmu_read_requests[key] != 1) fail("two read misses on one page did not merge");
    $display("  %0d MMU requests in all", mmu_requests);
  endtask

  task automatic test_faults();
    record_t r;
    $display("test faults: source and destination translation faults");
    wait_read_drain();
    // Destination page 2 of 3 unmapped
    page_table[{20'h00017, 45'h0_0000_8001}] = '0;
    start_copy(16'h0701, 20'h00017, 57'h0000_0900_0100, 57'h0000_0800_0200, 9000);
    wait_record(16'h0701, r);
    check_copy(16'h0701, r, 3'd2, 4096 - 512, 57'h0000_0800_1000);
    // Source page of the second chunk unmapped
    page_table[{20'h00017, 45'h0_0000_9101}] = '0;
    start_copy(16'h0702, 20'h00017, 57'h0000_0910_0000, 57'h0000_0A00_0000, 9000);
    wait_record(16'h0702, r);
    check_copy(16'h0702, r, 3'd1, 4096, 57'h0000_0910_1000);
    // Second source page of the first chunk unmapped
    page_table[{20'h00017, 45'h0_0000_9201}] = '0;
    start_copy(16'h0703, 20'h00017, 57'h0000_0920_0F00, 57'h0000_0A10_0000, 1000);
    wait_record(16'h0703, r);
    check_copy(16'h0703, r, 3'd1, 0, 57'h0000_0920_1000);
    // Source page without read permission
    page_table[{20'h00017, 45'h0_0000_9300}] = {1'b1, 1'b0, 1'b1, default_ppn(20'h00017, 45'h0_0000_9300)};
    start_copy(16'h0704, 20'h00017, 57'h0000_0930_0010, 57'h0000_0A20_0000, 100);
    wait_record(16'h0704, r);
    check_copy(16'h0704, r, 3'd1, 0, 57'h0000_0930_0010);
    // Destination page without write permission, in the middle of a chunk run
    page_table[{20'h00017, 45'h0_0000_A302}] = {1'b1, 1'b1, 1'b0, default_ppn(20'h00017, 45'h0_0000_A302)};
    start_copy(16'h0705, 20'h00017, 57'h0000_0940_0000, 57'h0000_0A30_0000, 16384);
    wait_record(16'h0705, r);
    check_copy(16'h0705, r, 3'd2, 8192, 57'h0000_0A30_2000);
    // A healthy copy still runs afterwards
    copy_and_check(16'h0706, 20'h00017, 57'h0000_0950_0033, 57'h0000_0A40_0044, 5000);
  endtask

  // Expected record of a double-bit error in the source word at va
  task automatic expect_ue(input logic [15:0] tag, input logic [56:0] word_va);
    record_t r;
    copy_t c;
    longint first_used;
    longint line_base;
    c = copies[tag];
    first_used = longint'(word_va) - longint'(c.src);
    if (first_used < 0) first_used = 0;
    line_base = (longint'(c.dst) + first_used) & ~longint'(63);
    wait_record(tag, r);
    check_copy(tag, r, 3'd3, (line_base > longint'(c.dst)) ? int'(line_base - longint'(c.dst)) : 0, word_va);
  endtask

  task automatic flip_two_bits(input logic [19:0] pasid, input logic [56:0] word_va);
    logic [63:0] pa;
    logic [575:0] mask;
    pa = translate(pasid, word_va);
    mask = '0;
    mask[72 * pa[5:3] + 3] = 1'b1;
    mask[72 * pa[5:3] + 41] = 1'b1;
    flips[pa[63:6]] = mask;
  endtask

  task automatic test_uncorrectable();
    record_t r;
    logic [63:0] pa;
    $display("test uncorrectable: double-bit errors in used and unused words");
    wait_read_drain();
    // Used word in the second chunk
    flip_two_bits(20'h00018, 57'h0000_0B00_1238);
    start_copy(16'h0801, 20'h00018, 57'h0000_0B00_0010, 57'h0000_0C00_0020, 12000);
    expect_ue(16'h0801, 57'h0000_0B00_1238);
    // Used word whose bytes wrap into the next destination line
    flip_two_bits(20'h00018, 57'h0000_0B10_0438);
    start_copy(16'h0802, 20'h00018, 57'h0000_0B10_0400, 57'h0000_0C10_0405, 300);
    expect_ue(16'h0802, 57'h0000_0B10_0438);
    // Unused words of the first and last source lines
    flip_two_bits(20'h00018, 57'h0000_0B20_0000);
    pa = translate(20'h00018, 57'h0000_0B20_0138);
    flips[pa[63:6]] = 576'(1) << (72 * 7 + 5) | 576'(1) << (72 * 7 + 66);
    copy_and_check(16'h0803, 20'h00018, 57'h0000_0B20_0010, 57'h0000_0C20_0000, 280);
    // Single-bit errors are corrected
    pa = translate(20'h00018, 57'h0000_0B30_0040);
    flips[pa[63:6]] = 576'(1) << 17 | 576'(1) << (72 * 3 + 70);
    copy_and_check(16'h0804, 20'h00018, 57'h0000_0B30_0000, 57'h0000_0C30_0000, 256);
    // The context is reused cleanly after an abort
    copy_and_check(16'h0805, 20'h00018, 57'h0000_0B40_0000, 57'h0000_0C40_0000, 5000);
  endtask

  task automatic expect_reject(input logic [15:0] tag);
    record_t r;
    wait_record(tag, r);
    if (r.status != 3'd4 || r.bytes != 0 || r.va != 0) fail($sformatf("tag %h was not rejected", tag));
  endtask

  task automatic test_rejects();
    logic [127:0] beat;
    record_t r;
    $display("test rejects: malformed packets and illegal copies");
    wait_read_drain();
    beat = '0;
    beat[3:0] = 4'h7;
    beat[23:8] = 16'h0901;
    send_beat(beat);
    expect_reject(16'h0901);
    beat = '0;
    beat[3:0] = 4'h1;
    beat[7:4] = 4'h2;
    beat[23:8] = 16'h0902;
    beat[75:44] = 32'd64;
    send_beat(beat);
    send_beat({7'd0, 57'h1000, 7'd0, 57'h2000});
    expect_reject(16'h0902);
    send_copy(16'h0903, 20'h00019, 57'h1000, 57'h2000, 32'd0);
    expect_reject(16'h0903);
    send_copy(16'h0904, 20'h00019, 57'h1000, 57'h1040, 32'd65);
    expect_reject(16'h0904);
    send_copy(16'h0905, 20'h00019, 57'h1FF_FFFF_FFFF_FF00, 57'h1000, 32'h101);
    expect_reject(16'h0905);
    beat = '0;
    beat[3:0] = 4'h1;
    beat[23:8] = 16'h0906;
    beat[75:44] = 32'd64;
    send_beat(beat);
    send_beat({7'd0, 57'h2000, 7'd1, 57'h1000});
    expect_reject(16'h0906);
    send_limits(16'h0907, 7'd0, 32'd100);
    expect_reject(16'h0907);
    send_limits(16'h0908, 7'd65, 32'd100);
    expect_reject(16'h0908);
    send_limits(16'h0909, 7'd8, 32'd0);
    expect_reject(16'h0909);
    send_inval(16'h090A, 2'd3, 20'd0, 45'd0);
    expect_reject(16'h090A);
    send_inval(16'h090B, 2'd0, 20'd5, 45'd0);
    expect_reject(16'h090B);
    send_inval(16'h090C, 2'd1, 20'd5, 45'd7);
    expect_reject(16'h090C);
    // A maximum length applies to later copies
    send_limits(16'h090D, 7'd64, 32'd100);
    send_copy(16'h090E, 20'h00019, 57'h1000, 57'h3000, 32'd101);
    expect_reject(16'h090E);
    copy_and_check(16'h090F, 20'h00019, 57'h1000, 57'h3000, 100);
    send_limits(16'h0910, 7'd64, 32'hFFFF_FFFF);
    copy_and_check(16'h0911, 20'h00019, 57'h0001_1000, 57'h0001_3000, 1000);
    // Adjacent ranges do not overlap
    copy_and_check(16'h0912, 20'h00019, 57'h0002_1000, 57'h0002_1100, 256);
    if (records.size() != 0) fail("a limits packet that was accepted sent a record");
  endtask

  task automatic test_limits();
    $display("test limits: in-flight limit of 4 on a long copy with slow reads");
    read_latency_min = 30;
    read_latency_max = 60;
    wait_read_drain();
    send_limits(16'h0A01, 7'd4, 32'hFFFF_FFFF);
    repeat (10) @(posedge clk);
    max_in_flight = 0;
    copy_and_check(16'h0A02, 20'h0001A, 57'h0000_0D00_0000, 57'h0000_0E00_0000, 8192);
    $display("  at most %0d reads in flight with limit 4", max_in_flight);
    if (max_in_flight > 4) fail("in-flight limit exceeded");
    send_limits(16'h0A03, 7'd64, 32'hFFFF_FFFF);
    repeat (10) @(posedge clk);
    max_in_flight = 0;
    copy_and_check(16'h0A04, 20'h0001A, 57'h0000_0D10_0000, 57'h0000_0E10_0000, 8192);
    $display("  at most %0d reads in flight with limit 64", max_in_flight);
    if (max_in_flight < 8) fail("reads did not overlap with limit 64");
  endtask

  task automatic remap(input logic [19:0] pasid, input logic [44:0] vpn, input logic [51:0] ppn);
    page_table[{pasid, vpn}] = {1'b1, 1'b1, 1'b1, ppn};
  endtask

  task automatic test_invalidate();
    record_t r;
    $display("test invalidate: page, PASID and full invalidations take effect");
    wait_read_drain();
    copy_and_check(16'h0B01, 20'h0001B, 57'h0000_0F00_0000, 57'h0000_0F10_0000, 2048);
    // Without an invalidation the old translation stays in use
    start_copy(16'h0B02, 20'h0001B, 57'h0000_0F00_0000, 57'h0000_0F20_0000, 2048);
    remap(20'h0001B, 45'h0_0000_F000, 52'h0_0077_7000);
    wait_record(16'h0B02, r);
    check_copy(16'h0B02, r, 3'd0, 2048, '0);
    // Page scope
    send_inval(16'h0B03, 2'd2, 20'h0001B, 45'h0_0000_F000);
    wait_record(16'h0B03, r);
    if (r.status != 3'd5) fail("page invalidation record");
    copy_and_check(16'h0B04, 20'h0001B, 57'h0000_0F00_0000, 57'h0000_0F30_0000, 2048);
    // PASID scope
    remap(20'h0001B, 45'h0_0000_F000, 52'h0_0077_8000);
    send_inval(16'h0B05, 2'd1, 20'h0001B, 45'd0);
    wait_record(16'h0B05, r);
    if (r.status != 3'd5) fail("PASID invalidation record");
    copy_and_check(16'h0B06, 20'h0001B, 57'h0000_0F00_0000, 57'h0000_0F40_0000, 2048);
    // Full scope, with copies running across it
    start_copy(16'h0B07, 20'h0001C, 57'h0000_1000_0000, 57'h0000_1100_0000, 30000);
    repeat (200) @(posedge clk);
    remap(20'h0001B, 45'h0_0000_F000, 52'h0_0077_9000);
    send_inval(16'h0B08, 2'd0, 20'd0, 45'd0);
    wait_record(16'h0B08, r);
    if (r.status != 3'd5) fail("full invalidation record");
    copy_and_check(16'h0B09, 20'h0001B, 57'h0000_0F00_0000, 57'h0000_0F50_0000, 2048);
    wait_record(16'h0B07, r);
    check_copy(16'h0B07, r, 3'd0, 30000, '0);
  endtask

  int old_frame_reads = 0;
  logic [51:0] watched_ppn = '1;
  bit watching = 1'b0;

  always @(posedge clk) begin
    if (watching && line_req_valid && line_req_ready && line_req_addr[57:6] == watched_ppn) old_frame_reads++;
    if (watching && line_wr_valid && line_wr_ready && line_wr_addr[57:6] == watched_ppn) old_frame_reads++;
  end

  task automatic test_stale();
    record_t r;
    $display("test stale: an MMU response held over a page invalidation is not used");
    wait_read_drain();
    mmu_hold = 1'b1;
    start_copy(16'h0C01, 20'h0001D, 57'h0000_1200_0000, 57'h0000_1300_0000, 3000);
    wait (mmu_requests >= 1);
    repeat (20) @(posedge clk);
    watched_ppn = default_ppn(20'h0001D, 45'h0_0001_3000);
    remap(20'h0001D, 45'h0_0001_3000, 52'h0_0066_6000);
    remap(20'h0001D, 45'h0_0001_2000, 52'h0_0066_5000);
    refresh_source(16'h0C01);
    send_inval(16'h0C02, 2'd0, 20'd0, 45'd0);
    wait_record(16'h0C02, r);
    if (r.status != 3'd5) fail("invalidation record");
    watching = 1'b1;
    copies[16'h0C01].original = new[copies[16'h0C01].length + 128];
    for (int i = -64; i < 3000 + 64; i++) begin
      copies[16'h0C01].original[i + 64] = read_byte(translate(20'h0001D, 57'h0000_1300_0000 + 57'(i)));
    end
    mmu_hold = 1'b0;
    wait_record(16'h0C01, r);
    check_copy(16'h0C01, r, 3'd0, 3000, '0);
    if (old_frame_reads != 0) fail($sformatf("%0d accesses to the old frame after the invalidation record", old_frame_reads));
  endtask

  task automatic test_core_reset();
    record_t r;
    int drain_start;
    $display("test core reset: core reset in mid-traffic, copy in the first cycle after it");
    read_latency_min = 100;
    read_latency_max = 180;
    mmu_latency_max = 100;
    wait_read_drain();
    start_copy(16'h0D01, 20'h0001E, 57'h0000_1400_0000, 57'h0000_1500_0000, 40000);
    wait (reads_out.size() >= TRACKER_DEPTH - 8);
    $display("  %0d reads outstanding at reset", reads_out.size());
    rst_n = 1'b0;
    #80;
    @(negedge clk);
    rst_n = 1'b1;
    do @(negedge clk); while (!cmd_ready);
    drain_start = int'(cycle);
    first_request_cycle = -1;
    reads_issued = 0;
    copies.delete(16'h0D01);
    start_copy(16'h0D02, 20'h0001E, 57'h0000_1600_0000, 57'h0000_1700_0000, 6000);
    wait_record(16'h0D02, r);
    check_copy(16'h0D02, r, 3'd0, 6000, '0);
    $display("  first read %0d cycles after the command port opened", first_request_cycle - drain_start);
    if (first_request_cycle - drain_start < 256) fail("read issued during the read drain");
    if (records.size() != 0) fail("the copy lost in the reset sent a record");
  endtask

  task automatic test_mmu_reset();
    record_t r;
    $display("test MMU reset: MMU reset alone with four misses outstanding and the request port stalled");
    wait_read_drain();
    mmu_ready_low = 1'b1;
    for (int i = 0; i < 4; i++) begin
      start_copy(16'h0E01 + 16'(i), 20'h0001F, 57'h0000_1800_0000 + 57'(i) * 57'h10_0000,
                 57'h0000_1900_0000 + 57'(i) * 57'h10_0000, 5000);
    end
    repeat (300) @(posedge clk);
    mmu_rst_n = 1'b0;
    #80;
    mmu_forget();
    mmu_rst_n = 1'b1;
    repeat (50) @(posedge mmu_clk);
    mmu_ready_low = 1'b0;
    for (int i = 0; i < 4; i++) begin
      wait_record(16'h0E01 + 16'(i), r, 20000);
      check_copy(16'h0E01 + 16'(i), r, 3'd0, 5000, '0);
    end
    // An MMU reset with responses on their way
    mmu_latency_min = 100;
    mmu_latency_max = 200;
    start_copy(16'h0E05, 20'h0001F, 57'h0000_1A00_0000, 57'h0000_1B00_0000, 5000);
    wait (mmu_out.size() >= 1);
    repeat (10) @(posedge mmu_clk);
    mmu_rst_n = 1'b0;
    #80;
    mmu_forget();
    mmu_rst_n = 1'b1;
    wait_record(16'h0E05, r, 20000);
    check_copy(16'h0E05, r, 3'd0, 5000, '0);
  endtask

  task automatic test_stray();
    record_t r;
    $display("test stray: returns with no read in flight are discarded");
    ghost_percent = 30;
    read_latency_min = 5;
    read_latency_max = 40;
    wait_read_drain();
    copy_and_check(16'h0F01, 20'h00020, 57'h0000_1C00_0007, 57'h0000_1D00_0003, 20000);
    $display("  %0d stray returns sent", ghosts_sent);
    if (ghosts_sent < 10) fail("too few stray returns to mean anything");
  endtask

  task automatic test_selfcheck();
    record_t r;
    logic [63:0] pa;
    int before_errors;
    $display("test selfcheck: the destination check catches a wrong byte");
    wait_read_drain();
    start_copy(16'h1001, 20'h00021, 57'h0000_1E00_0000, 57'h0000_1F00_0000, 1000);
    wait_record(16'h1001, r);
    pa = translate(20'h00021, 57'h0000_1F00_0100);
    memory[pa[63:6]][8 * pa[5:0] +: 8] = ~memory[pa[63:6]][8 * pa[5:0] +: 8];
    before_errors = errors;
    check_copy(16'h1001, r, 3'd0, 1000, '0);
    if (errors == before_errors + 1) begin
      $display("  the check reported the corrupted byte");
      errors = before_errors;
    end else begin
      fail("the check missed a corrupted byte");
    end
  endtask

  task automatic test_latency();
    record_t r;
    int command_cycle;
    int request_to_write;
    $display("test latency: descriptor to first read and read to write on IOTLB hits");
    read_latency_min = 1;
    read_latency_max = 1;
    wait_read_drain();
    copy_and_check(16'h1101, 20'h00022, 57'h0000_2000_0000, 57'h0000_2100_0000, 4096);
    first_request_cycle = -1;
    first_write_cycle = -1;
    send_copy(16'h1102, 20'h00022, 57'h0000_2000_0000, 57'h0000_2100_0000, 64);
    command_cycle = last_beat_cycle;
    wait_record(16'h1102, r);
    $display("  second command beat to first line request: %0d cycles", first_request_cycle - command_cycle);
    request_to_write = first_write_cycle - first_request_cycle;
    $display("  line request to line write: %0d cycles, of which the slice takes %0d", request_to_write, 1);
    // Sustained rate on hits, over pages that an earlier copy brought into the IOTLB
    copy_and_check(16'h1103, 20'h00022, 57'h0000_2200_0000, 57'h0000_2300_0000, 32768);
    writes_seen = 0;
    first_write_cycle = -1;
    copy_and_check(16'h1104, 20'h00022, 57'h0000_2200_0000, 57'h0000_2300_0000, 32768);
    $display("  %0d lines written in %0d cycles on IOTLB hits", writes_seen, last_write_cycle - first_write_cycle + 1);
    if (writes_seen * 100 < (last_write_cycle - first_write_cycle + 1) * 95) fail("hit rate below one line per cycle");
    // The same with unaligned ranges, which read one extra source line per chunk
    copy_and_check(16'h1105, 20'h00022, 57'h0000_2400_0013, 57'h0000_2500_0021, 32768);
    writes_seen = 0;
    first_write_cycle = -1;
    copy_and_check(16'h1106, 20'h00022, 57'h0000_2400_0013, 57'h0000_2500_0021, 32768);
    $display("  %0d lines written in %0d cycles on IOTLB hits, unaligned", writes_seen, last_write_cycle - first_write_cycle + 1);
  endtask

  task automatic test_abort_parked();
    record_t r;
    logic [63:0] pa;
    $display("test abort parked: uncorrectable error while the next chunk waits on a slow MMU response");
    wait_read_drain();
    // Chunk 3's destination page answers only after 250 MMU cycles
    slow_pages[{20'h00023, 45'h0_0002_7003}] = 250;
    flip_two_bits(20'h00023, 57'h0000_2600_2A08);
    start_copy(16'h1201, 20'h00023, 57'h0000_2600_0000, 57'h0000_2700_0000, 20480);
    wait_record(16'h1201, r);
    check_copy(16'h1201, r, 3'd3, 8192 + 64 * 40, 57'h0000_2600_2A08);
    // Nothing more may land in the copy's destination, and the next copy takes the freed context
    pa = translate(20'h00023, 57'h0000_2700_0000);
    guard_low  = pa;
    guard_high = pa + 64'h1000;
    guard_on   = 1'b1;
    start_copy(16'h1202, 20'h00023, 57'h0000_2800_0000, 57'h0000_2900_0100, 6000);
    wait_record(16'h1202, r);
    check_copy(16'h1202, r, 3'd0, 6000, '0);
    for (int page = 1; page < 5; page++) begin
      logic [63:0] page_pa;
      page_pa = translate(20'h00023, 57'h0000_2700_0000 + 57'(page) * 57'h1000);
      guard_low  = page_pa;
      guard_high = page_pa + 64'h1000;
      repeat (100) @(posedge clk);
    end
    repeat (400) @(posedge clk);
    guard_on = 1'b0;
  endtask

  task automatic test_reset_sweep();
    record_t r;
    $display("test reset sweep: each reset alone at varied phases with MMU traffic in both crossings");
    mmu_latency_min = 10;
    mmu_latency_max = 80;
    wait_read_drain();
    for (int round = 0; round < 8; round++) begin
      logic [19:0] pasid;
      logic [15:0] tag;
      int delay_ps;
      pasid = 20'h00100 + 20'(round);
      tag = 16'h1300 + 16'(round * 4);
      for (int i = 0; i < 3; i++) begin
        start_copy(tag + 16'(i), pasid, 57'h0000_3000_0000 + 57'(i) * 57'h10_0000 + 57'(round) * 57'h100_0000,
                   57'h0000_3800_0000 + 57'(i) * 57'h10_0000 + 57'(round) * 57'h100_0000, 9000);
      end
      repeat ($urandom_range(30, 300)) @(posedge clk);
      delay_ps = $urandom_range(1666);
      #(delay_ps * 1ps);
      if (round % 2 == 0) begin
        $display("  round %0d: MMU reset with %0d MMU responses outstanding", round, mmu_out.size());
        mmu_rst_n = 1'b0;
        #80;
        mmu_forget();
        #(delay_ps * 1ps);
        mmu_rst_n = 1'b1;
        for (int i = 0; i < 3; i++) begin
          wait_record(tag + 16'(i), r, 40000);
          check_copy(tag + 16'(i), r, 3'd0, 9000, '0);
        end
      end else begin
        $display("  round %0d: core reset with %0d MMU responses outstanding", round, mmu_out.size());
        rst_n = 1'b0;
        #80;
        #(delay_ps * 1ps);
        rst_n = 1'b1;
        for (int i = 0; i < 3; i++) copies.delete(tag + 16'(i));
        repeat (3000) @(posedge clk);
        records.delete();
        start_copy(tag + 16'd3, pasid, 57'h0000_3400_0040, 57'h0000_3C00_0000, 7000);
        wait_record(tag + 16'd3, r, 40000);
        check_copy(tag + 16'd3, r, 3'd0, 7000, '0);
      end
    end
  endtask

  task automatic test_mixed();
    record_t r;
    int      kinds [24];
    int      expect_bytes [24];
    logic [56:0] expect_va [24];
    $display("test mixed: 24 random copies, some faulting or hitting uncorrectable words, under port stalls");
    req_ready_percent = 80;
    wr_ready_percent = 75;
    cpl_ready_percent = 50;
    read_latency_min = 2;
    read_latency_max = 90;
    wait_read_drain();
    for (int i = 0; i < 24; i++) begin
      logic [56:0] src;
      logic [56:0] dst;
      logic [19:0] pasid;
      int length;
      int pick;
      pasid  = 20'h00200 + 20'(i);
      length = $urandom_range(1, 20000);
      src    = 57'h0005_0000_0000 + 57'(i) * 57'h100_0000 + 57'($urandom_range(4095));
      dst    = 57'h0006_0000_0000 + 57'(i) * 57'h100_0000 + 57'($urandom_range(4095));
      kinds[i] = $urandom_range(3);
      expect_bytes[i] = length;
      expect_va[i] = '0;
      case (kinds[i])
        1: begin
          // Unmap one destination page
          logic [44:0] page;
          page = dst[56:12] + 45'($urandom_range(int'((dst[11:0] + 57'(length) - 1) >> 12)));
          page_table[{pasid, page}] = '0;
          expect_bytes[i] = (page == dst[56:12]) ? 0 : int'({page, 12'd0} - dst);
          expect_va[i] = dst + 57'(expect_bytes[i]);
        end
        2: begin
          // Unmap one source page and find the first chunk that needs it
          logic [44:0] page;
          longint start;
          page = src[56:12] + 45'($urandom_range(int'((src[11:0] + 57'(length) - 1) >> 12)));
          page_table[{pasid, page}] = '0;
          start = 0;
          while (start < length) begin
            longint stop;
            stop = ((longint'(dst) + start) | 64'hFFF) + 1 - longint'(dst);
            if (stop > length) stop = length;
            if (((longint'(src) + start) >> 12) <= longint'(page) && ((longint'(src) + stop - 1) >> 12) >= longint'(page)) break;
            start = stop;
          end
          expect_bytes[i] = int'(start);
          expect_va[i] = (((longint'(src) + start) >> 12) == longint'(page)) ? src + 57'(start) : {page, 12'd0};
        end
        3: begin
          // Poison one used source word
          logic [56:0] word_va;
          longint first_used;
          longint line_base;
          word_va = (src + 57'($urandom_range(length - 1))) & ~57'd7;
          flip_two_bits(pasid, word_va);
          first_used = longint'(word_va) - longint'(src);
          if (first_used < 0) first_used = 0;
          line_base = (longint'(dst) + first_used) & ~longint'(63);
          expect_bytes[i] = (line_base > longint'(dst)) ? int'(line_base - longint'(dst)) : 0;
          expect_va[i] = word_va;
        end
        default: begin
        end
      endcase
      start_copy(16'h1400 + 16'(i), pasid, src, dst, length);
    end
    for (int i = 0; i < 24; i++) begin
      logic [2:0] status;
      status = kinds[i] == 0 ? 3'd0 : kinds[i] == 1 ? 3'd2 : kinds[i] == 2 ? 3'd1 : 3'd3;
      wait_record(16'h1400 + 16'(i), r);
      check_copy(16'h1400 + 16'(i), r, status, expect_bytes[i], expect_va[i]);
    end
  endtask

  // Expect the monitors to report a fault forced onto the ports
  task automatic expect_caught(input string what, input int errors_before);
    if (errors > errors_before) begin
      $display("  caught: %s", what);
      errors = errors_before;
    end else begin
      fail($sformatf("monitor missed: %s", what));
    end
  endtask

  task automatic test_monitors();
    record_t r;
    int errors_before;
    $display("test monitors: each port monitor reports a forced fault");
    read_latency_min = 20;
    read_latency_max = 40;
    wait_read_drain();
    // A port open during core reset
    errors_before = errors;
    rst_n = 1'b0;
    force cmd_ready = 1'b1;
    repeat (4) @(posedge clk);
    release cmd_ready;
    #80;
    @(negedge clk);
    rst_n = 1'b1;
    expect_caught("command port open during core reset", errors_before);
    // The command port opening late after reset
    errors_before = errors;
    rst_n = 1'b0;
    #80;
    force cmd_ready = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    release cmd_ready;
    repeat (4) @(posedge clk);
    expect_caught("command port opening late", errors_before);
    // An MMU request during the drain
    errors_before = errors;
    mmu_rst_n = 1'b0;
    #80;
    mmu_rst_n = 1'b1;
    repeat (100) @(posedge mmu_clk);
    force mmu_req_valid = 1'b1;
    @(posedge mmu_clk);
    #0.1;
    release mmu_req_valid;
    expect_caught("MMU request during the drain", errors_before);
    wait_read_drain();
    repeat (800) @(posedge clk);
    // A reused read tag
    errors_before = errors;
    start_copy(16'h1501, 20'h00024, 57'h0000_4000_0000, 57'h0000_4100_0000, 4096);
    wait (reads_out.size() >= 4);
    force line_req_tag = reads_out[0].tag;
    wait (reads_out.size() >= 6);
    release line_req_tag;
    expect_caught("read tag reused while in flight", errors_before);
    // The forced tags lose returns, so start again from reset
    reads_out.delete();
    tags_in_flight = '0;
    copies.delete(16'h1501);
    reset_both();
    repeat (900) @(posedge clk);
    records.delete();
    // Wrong check bits on a full word
    errors_before = errors;
    start_copy(16'h1502, 20'h00024, 57'h0000_4200_0000, 57'h0000_4300_0000, 4096);
    @(posedge clk iff (line_wr_valid && line_wr_ready));
    force line_wr_data[64] = ~line_wr_data[64];
    @(posedge clk);
    #0.1;
    release line_wr_data[64];
    expect_caught("wrong check bits on a written word", errors_before);
    wait_record(16'h1502, r);
    // A write into a guarded destination
    errors_before = errors;
    guard_low  = translate(20'h00024, 57'h0000_4500_0000);
    guard_high = guard_low + 64'h1000;
    guard_on   = 1'b1;
    start_copy(16'h1503, 20'h00024, 57'h0000_4400_0000, 57'h0000_4500_0000, 1024);
    wait_record(16'h1503, r);
    guard_on = 1'b0;
    expect_caught("write to a guarded destination", errors_before);
    // Let the forced faults pass without further checks
    reset_both();
  endtask

  task automatic test_limits_late();
    record_t r;
    logic [127:0] beat;
    $display("test limits late: a new in-flight limit reaches running copies while the decoder is stalled");
    read_latency_min = 40;
    read_latency_max = 60;
    wait_read_drain();
    start_copy(16'h1601, 20'h00025, 57'h0000_4600_0000, 57'h0000_4700_0000, 40000);
    wait (reads_out.size() >= 30);
    // Stall the decoder behind rejected packets whose records cannot leave
    cpl_ready_percent = 0;
    for (int i = 0; i < 8; i++) begin
      beat = '0;
      beat[3:0]  = 4'hE;
      beat[23:8] = 16'h1610 + 16'(i);
      send_beat(beat);
    end
    send_limits(16'h1620, 7'd4, 32'hFFFF_FFFF);
    $display("  limits packet accepted at cycle %0d with %0d reads in flight", last_beat_cycle, reads_out.size());
    limit_watch_from  = last_beat_cycle + 8;
    limit_watch_value = 4;
    limit_excess      = 0;
    limit_watch       = 1'b1;
    repeat (2000) @(posedge clk);
    $display("  %0d request handshakes after the eighth cycle left more than 4 reads in flight", limit_excess);
    if (limit_excess > 2) fail("new in-flight limit applied late");
    cpl_ready_percent = 100;
    for (int i = 0; i < 8; i++) expect_reject(16'h1610 + 16'(i));
    wait_record(16'h1601, r);
    check_copy(16'h1601, r, 3'd0, 40000, '0);
    limit_watch = 1'b0;
    send_limits(16'h1621, 7'd64, 32'hFFFF_FFFF);
  endtask

  task automatic test_repeated();
    $display("test repeated: a second return of a tag one to three cycles after its first is discarded");
    repeat_percent = 50;
    read_latency_min = 2;
    read_latency_max = 30;
    wait_read_drain();
    copy_and_check(16'h1701, 20'h00026, 57'h0000_4800_0005, 57'h0000_4900_0031, 20000);
    $display("  %0d repeated returns sent", repeats_sent);
    copy_and_check(16'h1702, 20'h00026, 57'h0000_4A00_0000, 57'h0000_4B00_0000, 20000);
    $display("  %0d repeated returns sent", repeats_sent);
    if (repeats_sent < 100) fail("too few repeated returns to mean anything");
  endtask

  // One copy's record is built while an invalidation record takes the completion queue and a new copy
  // takes a grant. The new copy's second beat is swept over the cycles around the release of the writes.
  task automatic test_inval_records();
    record_t r;
    logic [127:0] beat;
    $display("test invalidation records: a copy record held behind an invalidation record keeps its tag");
    read_latency_min = 2;
    read_latency_max = 4;
    wait_read_drain();
    copy_and_check(16'h1800, 20'h00027, 57'h0000_5000_0000, 57'h0000_5100_0000, 4096);
    copy_and_check(16'h1801, 20'h00027, 57'h0000_5200_0000, 57'h0000_5300_0000, 4096);
    for (int offset = -8; offset <= 8; offset++) begin
      logic [15:0] tag;
      logic [56:0] line;
      tag  = 16'h1810 + 16'((offset + 8) * 4);
      line = 57'((offset + 8) * 8 * 64);
      // Hold the writes while a one-line copy and a four-line copy queue ahead of the invalidation marker
      wr_ready_percent = 0;
      start_copy(tag, 20'h00027, 57'h0000_5000_0000 + line, 57'h0000_5100_0000 + line, 64);
      repeat (30) @(posedge clk);
      start_copy(tag + 16'd1, 20'h00027, 57'h0000_5000_0000 + line + 57'h40, 57'h0000_5100_0000 + line + 57'h40, 256);
      repeat (30) @(posedge clk);
      send_inval(tag + 16'd2, 2'd2, 20'h00999, 45'(offset + 8));
      repeat (30) @(posedge clk);
      // Release the writes and send the next copy's second beat a set number of cycles apart
      beat = '0;
      beat[3:0]   = 4'h1;
      beat[23:8]  = tag + 16'd3;
      beat[43:24] = 20'h00027;
      beat[75:44] = 32'd64;
      send_beat(beat);
      repeat (10) @(posedge clk);
      if (offset < 0) begin
        beat_queue.push_back({7'd0, 57'h0000_5300_0000 + line, 7'd0, 57'h0000_5200_0000 + line});
        beats_queued++;
        repeat (-offset) @(posedge clk);
        wr_ready_percent = 100;
      end else begin
        wr_ready_percent = 100;
        repeat (offset) @(posedge clk);
        beat_queue.push_back({7'd0, 57'h0000_5300_0000 + line, 7'd0, 57'h0000_5200_0000 + line});
        beats_queued++;
      end
      wait_record(tag, r, 2000);
      if (r.tag != tag || r.status != 3'd0 || r.bytes != 32'd64) fail($sformatf("offset %0d: one-line copy record", offset));
      wait_record(tag + 16'd1, r, 2000);
      if (r.tag != tag + 16'd1 || r.status != 3'd0 || r.bytes != 32'd256) fail($sformatf("offset %0d: four-line copy record", offset));
      wait_record(tag + 16'd2, r, 2000);
      if (r.tag != tag + 16'd2 || r.status != 3'd5) fail($sformatf("offset %0d: invalidation record", offset));
      wait_record(tag + 16'd3, r, 2000);
      if (r.tag != tag + 16'd3 || r.status != 3'd0 || r.bytes != 32'd64) fail($sformatf("offset %0d: next copy record", offset));
      repeat (50) @(posedge clk);
      if (records.size() != 0) fail($sformatf("offset %0d: %0d records with unknown tags", offset, records.size()));
      records.delete();
      $display("  offset %0d done, %0d errors so far", offset, errors);
    end
  endtask

  // Eight source pages 64 VPNs apart share one set of 64, and fill two sets of 128 with four each
  task automatic test_sets();
    record_t     r;
    logic [19:0] pasid;
    logic [44:0] page [8];
    logic [56:0] dst;
    int          seen [8];
    int          misses;

    $display("test sets: eight source pages 64 VPNs apart in an IOTLB of %0d sets", IOTLB_SETS);
    read_latency_min = 2;
    read_latency_max = 12;
    wait_read_drain();
    pasid = 20'h0002A;
    dst   = 57'h0000_6100_0000;
    for (int k = 0; k < 8; k++) page[k] = 45'h0_0006_0045 + 45'(64 * k);

    // Bring every page in
    for (int k = 0; k < 8; k++) begin
      copy_and_check(16'h1A00 + 16'(k), pasid, {page[k], 12'h000}, dst + 57'(64 * k), 64);
    end

    // Copy them again and count the misses
    for (int k = 0; k < 8; k++) seen[k] = mmu_read_requests[{pasid, page[k]}];
    for (int k = 0; k < 8; k++) begin
      copy_and_check(16'h1A10 + 16'(k), pasid, {page[k], 12'h040}, dst + 57'(64 * k), 64);
    end
    misses = 0;
    for (int k = 0; k < 8; k++) misses += mmu_read_requests[{pasid, page[k]}] - seen[k];
    $display("  %0d of 8 source pages missed on the second pass", misses);
    if (IOTLB_SETS == 128 && misses != 0) fail("pages that fit two sets of four ways missed");
    if (IOTLB_SETS == 64 && misses < 4) fail("eight pages hit in one set of four ways");

    // Invalidate one page, which lies in the upper half of 128 sets
    remap(pasid, page[2], 52'h0_0088_1000);
    seen[2] = mmu_read_requests[{pasid, page[2]}];
    send_inval(16'h1A20, 2'd2, pasid, page[2]);
    wait_record(16'h1A20, r);
    if (r.status != 3'd5) fail("page invalidation record");
    copy_and_check(16'h1A21, pasid, {page[2], 12'h080}, dst, 64);
    if (mmu_read_requests[{pasid, page[2]}] == seen[2]) fail("invalidated page was not requested again");

    // Invalidate the PASID, which walks every set
    remap(pasid, page[4], 52'h0_0088_2000);
    for (int k = 0; k < 8; k++) seen[k] = mmu_read_requests[{pasid, page[k]}];
    send_inval(16'h1A30, 2'd1, pasid, 45'd0);
    wait_record(16'h1A30, r);
    if (r.status != 3'd5) fail("PASID invalidation record");
    for (int k = 0; k < 8; k++) begin
      copy_and_check(16'h1A40 + 16'(k), pasid, {page[k], 12'h0C0}, dst + 57'(64 * k), 64);
      if (mmu_read_requests[{pasid, page[k]}] == seen[k]) fail($sformatf("page %0d was kept over the PASID invalidation", k));
    end
  endtask

  // One-line copies behind slow reads: lines in flight stop at the chunk records and the head
  task automatic test_fifo_depth();
    record_t     r;
    logic [19:0] pasid;
    logic [56:0] src;
    logic [56:0] dst;

    $display("test fifo_depth: one-line copies behind slow reads, %0d chunk records", CHUNK_FIFO_DEPTH);
    read_latency_min = 200;
    read_latency_max = 200;
    wait_read_drain();
    pasid = 20'h0002B;
    src   = 57'h0000_6200_0000;
    dst   = 57'h0000_6300_0000;
    copy_and_check(16'h1B00, pasid, src, dst, 4096);

    max_in_flight = 0;
    for (int i = 0; i < 32; i++) start_copy(16'h1B10 + 16'(i), pasid, src + 57'(64 * i), dst + 57'(64 * i), 64);
    for (int i = 0; i < 32; i++) begin
      wait_record(16'h1B10 + 16'(i), r);
      check_copy(16'h1B10 + 16'(i), r, 3'd0, 64, '0);
    end
    $display("  at most %0d reads in flight", max_in_flight);
    if (max_in_flight != CHUNK_FIFO_DEPTH + 1) begin
      fail($sformatf("%0d reads in flight, expected %0d", max_in_flight, CHUNK_FIFO_DEPTH + 1));
    end
  endtask

  string test_name;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "aligned";
    $display("control bring-up: test %s, tracker depth %0d, %0d IOTLB sets, %0d chunk records, seed %0d",
             test_name, TRACKER_DEPTH, IOTLB_SETS, CHUNK_FIFO_DEPTH, seed);
    reset_both();
    case (test_name)
      "aligned": test_aligned();
      "unaligned": test_unaligned();
      "crossing": test_crossing();
      "concurrent": test_concurrent();
      "contexts": test_contexts();
      "merge": test_merge();
      "faults": test_faults();
      "uncorrectable": test_uncorrectable();
      "rejects": test_rejects();
      "limits": test_limits();
      "invalidate": test_invalidate();
      "stale": test_stale();
      "core_reset": test_core_reset();
      "mmu_reset": test_mmu_reset();
      "stray": test_stray();
      "selfcheck": test_selfcheck();
      "latency": test_latency();
      "abort_parked": test_abort_parked();
      "mixed": test_mixed();
      "monitors": test_monitors();
      "limits_late": test_limits_late();
      "reset_sweep": test_reset_sweep();
      "repeated": test_repeated();
      "inval_records": test_inval_records();
      "sets": test_sets();
      "fifo_depth": test_fifo_depth();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk);
    if (errors == 0) $display("PASS %s", test_name);
    else $display("FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  // Trace the line flow on request
  always @(posedge clk) begin
    if ($test$plusargs("flow") && writes_seen > 100 && writes_seen < 180) begin
      $display("  c%0d req %b%b rd %b wr %b%b | issue %b act %b left %0d alloc %b slot %b lim %b rq %b | cq %0d cred %0d | wd fifo %0d head %b st %0d",
        cycle, line_req_valid, line_req_ready, line_rd_valid, line_wr_valid, line_wr_ready,
        g_dut.dut.u_line_streamer.issue, g_dut.dut.u_line_streamer.stream_active, g_dut.dut.u_line_streamer.stream_left,
        g_dut.dut.u_line_streamer.alloc_ready, g_dut.dut.u_line_streamer.slot_free,
        g_dut.dut.u_line_streamer.under_limit[g_dut.dut.u_line_streamer.stream_ctx], g_dut.dut.u_line_streamer.request_ready,
        g_dut.dut.u_line_streamer.write_pointer - g_dut.dut.u_line_streamer.read_pointer, g_dut.dut.u_iotlb.queue_credit,
        g_dut.dut.u_write_datapath.fifo_count, g_dut.dut.u_write_datapath.staging_head_valid, g_dut.dut.u_write_datapath.step,
        " | act %h pend %h lim %h cred %0d grant %b chunk %b slots %0d%0d%0d%0d push %b",
        g_dut.dut.u_copy_scheduler.active, g_dut.dut.u_copy_scheduler.pending, g_dut.dut.u_copy_scheduler.under_limit,
        g_dut.dut.u_copy_scheduler.credit, g_dut.dut.u_copy_scheduler.grant, g_dut.dut.u_copy_scheduler.chunk_valid,
        g_dut.dut.u_iotlb.slot_state[0], g_dut.dut.u_iotlb.slot_state[1], g_dut.dut.u_iotlb.slot_state[2], g_dut.dut.u_iotlb.slot_state[3],
        g_dut.dut.u_iotlb.queue_push);
    end
  end

  // Dump waves on request
  initial begin
    if ($test$plusargs("waves")) begin
      $dumpfile("waves.vcd");
      $dumpvars(0, control_tb);
    end
  end

  // Stop a run that hangs
  initial begin
    int limit_ns;
    if (!$value$plusargs("limit=%d", limit_ns)) limit_ns = 2000000;
    #(limit_ns * 1ns);
    fail("simulation time limit reached");
    $display("  state: %0d reads issued, %0d outstanding, %0d writes, %0d MMU requests, %0d records unclaimed",
             reads_issued, reads_out.size(), writes_seen, mmu_requests, records.size());
    $display("FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
