// Bathinda-DMA top-level testbench

`timescale 1ns/1ps

module bathinda_dma_tb;
  import bathinda_dma_tb_pkg::*;

  // clocks
  real period_ns = 1.25;
  real high_ns = 0.625;
  real mmu_period_ns = 1.667;
  real mmu_high_ns = 0.833;
  logic clk = 1'b0;
  logic mmu_clk = 1'b0;

  // Give clk whole picoseconds in each phase, since a half period of 555.5 ps would run the clock at 1.112 ns
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Start mmu_clk at an odd offset so that its edges walk across those of clk
  initial begin
    void'($value$plusargs("mmu_period_ns=%f", mmu_period_ns));
    mmu_high_ns = $floor(mmu_period_ns * 500.0) / 1000.0;
    #0.311;
    forever begin
      mmu_clk = 1'b1;
      #(mmu_high_ns);
      mmu_clk = 1'b0;
      #(mmu_period_ns - mmu_high_ns);
    end
  end

  // ports
  // Resets start high and fall at time 0, because the synchronizers clear on
  // an edge. A two-state simulator would otherwise keep their random start
  // values until the first release.
  logic         rst_n = 1'b1;
  logic         mmu_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         cpl_valid;
  logic         cpl_ready = 1'b0;
  logic [107:0] cpl_data;
  logic         line_req_valid;
  logic         line_req_ready;
  logic [57:0]  line_req_addr;
  logic [5:0]   line_req_tag;
  logic         line_rd_valid;
  logic         line_rd_ready;
  logic [5:0]   line_rd_tag;
  logic [575:0] line_rd_data;
  logic         line_wr_valid;
  logic         line_wr_ready;
  logic [57:0]  line_wr_addr;
  logic [575:0] line_wr_data;
  logic [63:0]  line_wr_be;
  logic         mmu_req_valid;
  logic         mmu_req_ready;
  logic [1:0]   mmu_req_id;
  logic [19:0]  mmu_req_pasid;
  logic [44:0]  mmu_req_vpn;
  logic         mmu_req_write;
  logic         mmu_rsp_valid;
  logic         mmu_rsp_ready;
  logic [1:0]   mmu_rsp_id;
  logic [51:0]  mmu_rsp_ppn;
  logic         mmu_rsp_fault;
  logic         mmu_rsp_read;
  logic         mmu_rsp_write;

`ifdef BATHINDA_DMA_LARGE
  bathinda_dma_large dut (
`else
  bathinda_dma dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .mmu_clk        (mmu_clk),
    .mmu_rst_n      (mmu_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .line_req_valid (line_req_valid),
    .line_req_ready (line_req_ready),
    .line_req_addr  (line_req_addr),
    .line_req_tag   (line_req_tag),
    .line_rd_valid  (line_rd_valid),
    .line_rd_ready  (line_rd_ready),
    .line_rd_tag    (line_rd_tag),
    .line_rd_data   (line_rd_data),
    .line_wr_valid  (line_wr_valid),
    .line_wr_ready  (line_wr_ready),
    .line_wr_addr   (line_wr_addr),
    .line_wr_data   (line_wr_data),
    .line_wr_be     (line_wr_be),
    .mmu_req_valid  (mmu_req_valid),
    .mmu_req_ready  (mmu_req_ready),
    .mmu_req_id     (mmu_req_id),
    .mmu_req_pasid  (mmu_req_pasid),
    .mmu_req_vpn    (mmu_req_vpn),
    .mmu_req_write  (mmu_req_write),
    .mmu_rsp_valid  (mmu_rsp_valid),
    .mmu_rsp_ready  (mmu_rsp_ready),
    .mmu_rsp_id     (mmu_rsp_id),
    .mmu_rsp_ppn    (mmu_rsp_ppn),
    .mmu_rsp_fault  (mmu_rsp_fault),
    .mmu_rsp_read   (mmu_rsp_read),
    .mmu_rsp_write  (mmu_rsp_write)
  );

  slice_model slice (
    .clk            (clk),
    .line_req_valid (line_req_valid),
    .line_req_ready (line_req_ready),
    .line_req_addr  (line_req_addr),
    .line_req_tag   (line_req_tag),
    .line_rd_valid  (line_rd_valid),
    .line_rd_ready  (line_rd_ready),
    .line_rd_tag    (line_rd_tag),
    .line_rd_data   (line_rd_data),
    .line_wr_valid  (line_wr_valid),
    .line_wr_ready  (line_wr_ready),
    .line_wr_addr   (line_wr_addr),
    .line_wr_data   (line_wr_data),
    .line_wr_be     (line_wr_be)
  );

  mmu_model mmu (
    .mmu_clk       (mmu_clk),
    .rst_n         (rst_n),
    .mmu_rst_n     (mmu_rst_n),
    .mmu_req_valid (mmu_req_valid),
    .mmu_req_ready (mmu_req_ready),
    .mmu_req_id    (mmu_req_id),
    .mmu_req_pasid (mmu_req_pasid),
    .mmu_req_vpn   (mmu_req_vpn),
    .mmu_req_write (mmu_req_write),
    .mmu_rsp_valid (mmu_rsp_valid),
    .mmu_rsp_ready (mmu_rsp_ready),
    .mmu_rsp_id    (mmu_rsp_id),
    .mmu_rsp_ppn   (mmu_rsp_ppn),
    .mmu_rsp_fault (mmu_rsp_fault),
    .mmu_rsp_read  (mmu_rsp_read),
    .mmu_rsp_write (mmu_rsp_write)
  );

  // valid and ready rule on the engine outputs
  handshake_monitor #(.WIDTH(108), .NAME("cpl")) cpl_rule (
    .clk(clk), .active(rst_n), .valid(cpl_valid), .ready(cpl_ready), .payload(cpl_data));
  handshake_monitor #(.WIDTH(64), .NAME("line_req")) line_req_rule (
    .clk(clk), .active(rst_n), .valid(line_req_valid), .ready(line_req_ready),
    .payload({line_req_addr, line_req_tag}));
  handshake_monitor #(.WIDTH(698), .NAME("line_wr")) line_wr_rule (
    .clk(clk), .active(rst_n), .valid(line_wr_valid), .ready(line_wr_ready),
    .payload({line_wr_addr, line_wr_data, line_wr_be}));
  handshake_monitor #(.WIDTH(68), .NAME("mmu_req")) mmu_req_rule (
    .clk(mmu_clk), .active(rst_n && mmu_rst_n), .valid(mmu_req_valid), .ready(mmu_req_ready),
    .payload({mmu_req_id, mmu_req_pasid, mmu_req_vpn, mmu_req_write}));

  // An accepted in-flight limit, with the limit before it, while running copies may still meet the old one
  typedef struct {
    longint accepted;
    int     prior;
    int     queued_left;
  } limit_change_t;

  // scoreboard state
  limit_change_t limit_changes [$];
  packet_state outstanding [int];
  packet_state running [$];
  packet_state tag_owner [64];
  bit          tag_busy [64] = '{default: 0};
  longint      tag_cycle [64] = '{default: 0};
  int          in_flight = 0;
  int          max_in_flight = 0;
  int          contexts_busy = 0;
  int          inflight_limit = 64;
  int          held_entries = 0;
  longint      return_cycles [$];
  logic [63:0] max_length = 64'hFFFF_FFFF;
  longint      cycle = 0;
  int          records = 0;
  int          copies_done = 0;
  int          line_writes = 0;
  packet_state last_record;
  packet_state recently_ended [$];

  // Frames that only a response to a request accepted before a core reset carries
  bit          late_frame [ppn_t];

  // A record that frees the only context lets a waiting second beat in from the next cycle, or one cycle
  // later when the scheduler takes the context table's write port
  localparam int CONTEXT_HANDOVER = 2;
  longint      context_freed = -1;
  bit          second_beat_held = 0;
  int          handovers = 0;
  int          handover_min = 0;
  int          handover_max = 0;

  // command driver state
  packet_state send_queue [$];
  packet_state sending;
  int          beat = 0;
  int          command_gap_percent = 0;
  int          beat_gap_percent = 0;
  int          beat_gap = 0;
  int          cpl_ready_percent = 100;
  bit          hold_cpl_ready = 0;
  int          release_records = -1;

  // reset observation
  bit          started = 0;
  bit          watching_cmd_ready = 0;
  bit          watching_rd_ready = 0;
  realtime     release_time = 0;
  longint      read_drain_end = -1;
  bit          rd_ready_seen = 0;
  bit          cpl_shown = 0;
  longint      cmd_ready_rose = -1;
  longint      rd_ready_rose = -1;

  // Request payload at the previous edge, and the writers of line writes while a test logs them
  logic [63:0] request_payload;
  bit          request_payload_known = 0;
  bit          logging_writes = 0;
  int          write_log [$];

  // Reset level at the previous edge, since a reset asserted in the same step as an edge has not yet acted
  bit          rst_n_seen = 0;
  bit          rst_n_before = 0;

  // measurement
  bit          measuring = 0;
  longint      first_write_cycle = -1;
  longint      last_write_cycle = -1;
  int          measured_lines = 0;
  longint      idle_write_cycles = 0;
  longint      first_idle_cycle = -1;
  longint      round_trip_sum = 0;
  int          round_trips = 0;
  int          round_trip_max = 0;
  longint      measured_reads [$];
  longint      measured_writes [$];

  function automatic bit percent(int value);
    return $urandom_range(99, 0) < value;
  endfunction

  // Check a record when it first shows on the completion port
  function automatic void record_presented(logic [107:0] data);
    int tag = data[15:0];
    int status = data[18:16];
    logic [63:0] bytes = {32'b0, data[50:19]};
    logic [63:0] va = {7'b0, data[107:51]};
    packet_state p;
    records++;
    if (!outstanding.exists(tag)) begin
      fail($sformatf("record tag %0h status %0d bytes %0h va %0h answers no packet", tag, status, bytes, va));
      return;
    end
    p = outstanding[tag];
    last_record = p;
    if (p.unpredictable) return;
    if (!p.unpredictable && (status != p.status || bytes != p.bytes || va != p.va))
      fail($sformatf("%s: record %s bytes %0h va %0h, expected %s bytes %0h va %0h", p.describe(),
                     status_name(status), bytes, va, status_name(p.status), p.bytes, p.va));
    if (p.file_expect && (status != p.file_status || bytes != p.file_bytes || va != p.file_va))
      fail($sformatf("%s: record %s bytes %0h va %0h differs from the case file's expect line", p.describe(),
                     status_name(status), bytes, va));

    // copies
    if (p.kind == KIND_COPY && p.status != STATUS_REJECTED) begin
      if (p.write_limit > p.dst)
        for (logic [63:0] line = p.dst >> 6; line <= (p.write_limit - 1) >> 6; line++)
          if (!p.written.exists(line[50:0])) begin
            fail($sformatf("%s: record sent before destination line %0h was written", p.describe(), line << 6));
            break;
          end
      if (p.reads_exact && p.reads_issued != p.read_sequence.size())
        fail($sformatf("%s: record sent after %0d line reads, its chunks need %0d", p.describe(), p.reads_issued,
                       p.read_sequence.size()));
      if (p.inflight != 0 && p.status != STATUS_UNCORRECTABLE)
        fail($sformatf("%s: record sent with %0d of its reads in flight", p.describe(), p.inflight));
      p.ended = 1;
      p.ended_cycle = cycle;
      foreach (running[i]) if (running[i] == p) begin running.delete(i); break; end
      recently_ended.push_back(p);
      if (recently_ended.size() > 64) void'(recently_ended.pop_front());
      if (p.status == STATUS_DONE) copies_done++;
    end

    // invalidations
    if (p.kind == KIND_INVALIDATION && p.status == STATUS_INVALIDATED) begin
      foreach (p.retire[i])
        if (!frame_users.exists(p.retire[i].ppn) || frame_users[p.retire[i].ppn] == 0)
          dead_frames[p.retire[i].ppn] = 1;
      foreach (p.earlier_copies[i]) begin
        packet_state c = p.earlier_copies[i];
        int issued = p.earlier_reads[i];
        int chunk = 0;
        int total = 0;
        if (c.ended || issued == 0) continue;
        while (chunk < c.chunk_reads.size() && total + c.chunk_reads[chunk] < issued) begin
          total += c.chunk_reads[chunk];
          chunk++;
        end
        if (chunk >= c.chunk_reads.size()) chunk = c.chunk_reads.size() - 1;
        if (chunk < 0 || c.write_limit <= c.dst) continue;
        for (logic [63:0] line = c.dst >> 6; line <= (c.write_limit - 1) >> 6 && line <= c.chunk_end_line[chunk]; line++)
          if (!c.written.exists(line[50:0])) begin
            fail($sformatf("%s: record sent before line %0h of %s, queued before it, was written", p.describe(),
                           line << 6, c.describe()));
            break;
          end
      end
    end
  endfunction

  // Take a record off the completion port
  function automatic void record_taken(logic [107:0] data);
    int tag = data[15:0];
    packet_state p;
    if (!outstanding.exists(tag)) return;
    p = outstanding[tag];
    outstanding.delete(tag);
    p.record_taken = 1;
    if (p.kind == KIND_COPY && p.status != STATUS_REJECTED) contexts_busy--;
  endfunction

  function automatic bit ranges_meet(logic [63:0] a, logic [63:0] a_length, logic [63:0] b, logic [63:0] b_length);
    return a < b + b_length && b < a + a_length;
  endfunction

  // Register a packet whose last beat was accepted
  function automatic void packet_accepted(packet_state p);
    p.accepted_cycle = cycle;
    if (p.beat0[3:0] == OPCODE_COPY) begin
      predict_copy(p, max_length);
      foreach (retiring[i])
        if (retiring[i].pasid == p.pasid) begin
          if (retiring[i].vpn >= p.dst[56:12] && retiring[i].vpn <= (p.dst + p.length - 1) >> 12)
            p.dst_frame[retiring[i].ppn] = retiring[i].vpn;
          if (retiring[i].vpn >= p.src[56:12] && retiring[i].vpn <= (p.src + p.length - 1) >> 12)
            p.src_frame[retiring[i].ppn] = retiring[i].vpn;
        end
    end else predict_single(p);
    if (p.unpredictable) begin
      fail($sformatf("%s: the interface does not give the outcome (%s)", p.describe(), p.reason));
      p.write_limit = p.dst + p.length;
    end
    if (p.file_expect && (p.status != p.file_status || p.bytes != p.file_bytes || p.va != p.file_va))
      fail($sformatf("%s: expected %s bytes %0h va %0h, the case file's expect line says %s bytes %0h va %0h",
                     p.describe(), status_name(p.status), p.bytes, p.va, status_name(p.file_status),
                     p.file_bytes, p.file_va));
    if (p.file_expect && !p.record_expected)
      fail($sformatf("%s: the case file expects a record for a packet that gets none", p.describe()));

    case (p.kind)
      KIND_COPY:
        if (p.status != STATUS_REJECTED) begin
          if (contexts_busy >= CONTEXTS) fail($sformatf("%s accepted while all contexts are busy", p.describe()));
          foreach (running[i])
            if (running[i].pasid == p.pasid && (ranges_meet(p.dst, p.length, running[i].dst, running[i].length)
                || ranges_meet(p.dst, p.length, running[i].src, running[i].length)
                || ranges_meet(p.src, p.length, running[i].dst, running[i].length)))
              fail($sformatf("testbench scenario error: %s overlaps the running %s", p.describe(), running[i].describe()));
          contexts_busy++;
          running.push_back(p);
        end
      KIND_LIMITS:
        if (!p.record_expected) begin
          limit_change_t change;
          change.accepted = cycle;
          change.prior = inflight_limit;
          change.queued_left = 2;
          limit_changes.push_back(change);
          inflight_limit = p.beat0[30:24];
          max_length = {32'b0, p.beat0[63:32]};
        end
      KIND_INVALIDATION:
        if (p.status == STATUS_INVALIDATED) begin
          for (int i = retiring.size() - 1; i >= 0; i--)
            if (in_scope(p, retiring[i].pasid, retiring[i].vpn)) begin
              p.retire.push_back(retiring[i]);
              retiring.delete(i);
            end
          foreach (running[i]) begin
            p.earlier_copies.push_back(running[i]);
            p.earlier_reads.push_back(running[i].reads_issued);
          end
          begin
            page_key_t cleared [$];
            foreach (iotlb_shadow[key]) if (in_scope(p, key[64:45], key[44:0])) cleared.push_back(key);
            foreach (cleared[i]) iotlb_shadow.delete(cleared[i]);
          end
          mmu.last_change_time = $time;
        end
      default: ;
    endcase
    if (p.record_expected) begin
      if (outstanding.exists(p.tag)) fail($sformatf("tag %0h sent again before its record", p.tag));
      outstanding[p.tag] = p;
    end
  endfunction

  // A limits packet accepted after the copy binds it from the 8th cycle after the packet, apart from the
  // requests queued at the port by then. Until it binds, the limit before it may still hold.
  function automatic void check_inflight_limit(packet_state p, bit queued [$]);
    int limit = inflight_limit;
    foreach (limit_changes[i])
      if (limit_changes[i].accepted > p.accepted_cycle && (cycle <= limit_changes[i].accepted + 8 || queued[i])
          && limit_changes[i].prior > limit)
        limit = limit_changes[i].prior;
    if (p.inflight > limit)
      fail($sformatf("%s: read accepted leaving %0d reads in flight, limit %0d", p.describe(), p.inflight, limit));
  endfunction

  // Find the running copy whose next source line is this one, since a copy reads its lines in a fixed order.
  // When two copies wait for the same line, the one that made the last read is taken, since chunks stream whole.
  packet_state last_reader;

  function automatic packet_state find_reader(line_t line, output va_line_t va_line);
    packet_state found = null;
    foreach (running[i]) begin
      packet_state p = running[i];
      if (p.reads_issued < p.read_sequence.size() && p.src_frame.exists(line[57:6])) begin
        va_line_t candidate = {p.src_frame[line[57:6]], line[5:0]};
        if (candidate == p.read_sequence[p.reads_issued] && (found == null || p == last_reader)) begin
          va_line = candidate;
          found = p;
        end
      end
    end
    return found;
  endfunction

  // A run of reads given to the last reader may belong to another copy that waited for the same lines.
  // Move the shortest such run whose next line is this one.
  int    run_length = 0;
  line_t run_lines [$];
  int    run_tags [$];

  function automatic bit reads_line(packet_state p, int position, line_t line);
    if (position >= p.read_sequence.size() || !p.src_frame.exists(line[57:6])) return 0;
    return {p.src_frame[line[57:6]], line[5:0]} == p.read_sequence[position];
  endfunction

  function automatic packet_state reattribute(line_t line, output va_line_t va_line);
    if (last_reader == null) return null;
    for (int count = 1; count <= run_lines.size(); count++)
      foreach (running[i]) begin
        packet_state other = running[i];
        int start = other.reads_issued;
        bit fits = other != last_reader && reads_line(other, start + count, line);
        for (int j = 0; j < count && fits; j++)
          fits = reads_line(other, start + j, run_lines[run_lines.size() - count + j]);
        if (!fits) continue;
        for (int j = run_tags.size() - count; j < run_tags.size(); j++)
          if (tag_busy[run_tags[j]] && tag_owner[run_tags[j]] == last_reader) begin
            tag_owner[run_tags[j]] = other;
            last_reader.inflight--;
            other.inflight++;
          end
        last_reader.reads_issued -= count;
        other.reads_issued += count;
        run_lines.delete();
        run_tags.delete();
        run_length = 0;
        last_reader = other;
        va_line = other.read_sequence[other.reads_issued];
        return other;
      end
    return null;
  endfunction

  // Name the copies that read a line, for a read that fits none of them
  function automatic string readers_of(line_t line);
    string text = "";
    foreach (running[i]) begin
      packet_state p = running[i];
      if (p.src_frame.exists(line[57:6])) begin
        va_line_t candidate = {p.src_frame[line[57:6]], line[5:0]};
        if (p.read_expected.exists(candidate))
          text = {text, $sformatf("; %s has made %0d of its %0d reads, next %0h", p.describe(), p.reads_issued,
                                  p.read_sequence.size(),
                                  (p.reads_issued < p.read_sequence.size()) ? {p.read_sequence[p.reads_issued], 6'b0} : 0)};
      end
    end
    foreach (recently_ended[i]) begin
      packet_state p = recently_ended[i];
      if (p.src_frame.exists(line[57:6]) && p.read_expected.exists({p.src_frame[line[57:6]], line[5:0]}))
        text = {text, $sformatf("; %s read it and sent its record at cycle %0d", p.describe(), p.ended_cycle)};
    end
    return text;
  endfunction

  // Name the copies that wrote a line and have sent their records
  function automatic string writers_of(line_t line);
    string text = "";
    foreach (recently_ended[i]) begin
      packet_state p = recently_ended[i];
      if (p.dst_frame.exists(line[57:6]))
        text = {text, $sformatf("; %s writes it and sent its record at cycle %0d", p.describe(), p.ended_cycle)};
    end
    return text;
  endfunction

  // Find the running copy that a line write belongs to
  function automatic packet_state find_writer(line_t line, logic [63:0] enables, output va_line_t va_line,
                                              output logic [63:0] copy_mask);
    foreach (running[i]) begin
      packet_state p = running[i];
      if (p.dst_frame.exists(line[57:6])) begin
        va_line_t candidate = {p.dst_frame[line[57:6]], line[5:0]};
        logic [63:0] base = {7'b0, candidate, 6'b0};
        logic [63:0] mask = '0;
        for (int b = 0; b < 64; b++) mask[b] = (base + b >= p.dst) && (base + b < p.dst + p.length);
        if ((mask & enables) != 0) begin
          va_line = candidate;
          copy_mask = mask;
          return p;
        end
      end
    end
    return null;
  endfunction

  // Check a line write against the copy that owns it
  function automatic void check_write(line_t line, line_data_t data, logic [63:0] enables);
    packet_state p;
    va_line_t va_line;
    logic [63:0] copy_mask;
    logic [63:0] base;
    line_writes++;
    if (dead_frames.exists(line[57:6]))
      fail($sformatf("line write to %0h, in a frame retired by an invalidation record", line));
    if (late_frame.exists(line[57:6]))
      fail($sformatf("line write to %0h, in frame %0h, which only the response to a request from before the core reset carries: that response was matched with a request sent after the reset",
                     line, line[57:6]));
    for (int b = 0; b < 64; b++)
      if (!enables[b] && data[72*(b/8) + 8*(b%8) +: 8] != 0) begin
        fail($sformatf("line write to %0h drives byte %0d as %0h without enabling it", line, b,
                       data[72*(b/8) + 8*(b%8) +: 8]));
        break;
      end
    for (int w = 0; w < 8; w++)
      if (enables[8*w +: 8] != 0 && syndrome(data[72*w +: 72]) != 0)
        fail($sformatf("line write to %0h word %0d carries check bits %0h for data %0h", line, w,
                       data[72*w + 64 +: 8], data[72*w +: 64]));
    p = find_writer(line, enables, va_line, copy_mask);
    if (p == null) begin
      fail($sformatf("line write to %0h enables %0h is in no running copy's destination%s", line, enables,
                     writers_of(line)));
      return;
    end
    if (logging_writes) write_log.push_back(p.tag);
    base = {7'b0, va_line, 6'b0};
    if (enables != copy_mask)
      fail($sformatf("%s: line %0h written with enables %0h, the copy has bytes %0h", p.describe(), base,
                     enables, copy_mask));
    if (!(base < p.write_limit))
      fail($sformatf("%s: line %0h written, nothing from %0h on may be written", p.describe(), base, p.write_limit));
    if (p.written.exists(va_line)) fail($sformatf("%s: line %0h written twice", p.describe(), base));
    if (p.any_write && va_line < p.last_write_line)
      fail($sformatf("%s: line %0h written after line %0h", p.describe(), base, {p.last_write_line, 6'b0}));
    p.written[va_line] = 1;
    p.last_write_line = va_line;
    p.any_write = 1;

    // compare every enabled byte with its source
    begin
      logic [63:0] wrong = '0;
      logic [511:0] wanted_line = '0;
      logic [511:0] got_line = '0;
      bit unmapped = 0;
      for (int b = 0; b < 64; b++) begin
        logic [63:0] source_va;
        bit matched = 0;
        bit mapped = 0;
        got_line[8*b +: 8] = data[72*(b/8) + 8*(b%8) +: 8];
        if (!enables[b] || !copy_mask[b]) continue;
        source_va = base + b - p.dst + p.src;
        foreach (p.src_frame[frame])
          if (p.src_frame[frame] == source_va[56:12]) begin
            logic [7:0] value = memory_byte({frame, source_va[11:0]});
            mapped = 1;
            if (!matched) wanted_line[8*b +: 8] = value;
            if (got_line[8*b +: 8] == value) matched = 1;
          end
        if (!mapped) unmapped = 1;
        wrong[b] = !matched;
      end
      if (wrong != 0)
        fail($sformatf("%s: line %0h differs from its source in bytes %0h%s\n    written  %0h\n    expected %0h",
                       p.describe(), base, wrong, unmapped ? " (source page unmapped)" : "", got_line, wanted_line));
    end

    // The window opens with the first line of a measured copy
    if (measuring && (first_write_cycle >= 0 || p.measured)) begin
      if (first_write_cycle < 0) first_write_cycle = cycle;
      else if (cycle - last_write_cycle > 1) begin
        idle_write_cycles += cycle - last_write_cycle - 1;
        if (first_idle_cycle < 0) first_idle_cycle = last_write_cycle + 1;
      end
      last_write_cycle = cycle;
      measured_lines++;
      measured_writes.push_back(cycle);
    end
  endfunction

  // Forget every packet that a core reset drops
  function automatic void core_reset_taken();
    outstanding.delete();
    running.delete();
    foreach (tag_owner[i]) tag_owner[i] = null;
    contexts_busy = 0;
    context_freed = -1;
    inflight_limit = 64;
    limit_changes.delete();
    max_length = 64'hFFFF_FFFF;
    beat = 0;
    cpl_shown = 0;
    rd_ready_seen = 0;
    read_drain_end = -1;
    mmu.last_change_time = $time;
    foreach (retiring[i])
      if (!frame_users.exists(retiring[i].ppn) || frame_users[retiring[i].ppn] == 0) dead_frames[retiring[i].ppn] = 1;
    retiring.delete();
    iotlb_shadow.delete();
  endfunction

  // Outputs that a reset must hold low
  function automatic void check_quiet_core(string when);
    if (cmd_ready || line_rd_ready || cpl_valid || line_req_valid || line_wr_valid)
      fail($sformatf("core port output high %s: cmd_ready %b line_rd_ready %b cpl_valid %b line_req_valid %b line_wr_valid %b",
                     when, cmd_ready, line_rd_ready, cpl_valid, line_req_valid, line_wr_valid));
  endfunction

  function automatic void check_quiet_mmu(string when);
    if (mmu_req_valid || mmu_rsp_ready)
      fail($sformatf("MMU port output high %s: mmu_req_valid %b mmu_rsp_ready %b", when, mmu_req_valid,
                     mmu_rsp_ready));
  endfunction

  always @(negedge rst_n) begin
    if (started) begin
      core_reset_taken();
      #0.001;
      check_quiet_core("right after rst_n fell");
      check_quiet_mmu("right after rst_n fell");
    end
  end

  always @(negedge mmu_rst_n) begin
    if (started) begin
      mmu.last_change_time = $time;
      #0.001;
      check_quiet_mmu("right after mmu_rst_n fell");
    end
  end

  always @(posedge rst_n) begin
    watching_cmd_ready = 1;
    watching_rd_ready = 1;
    cmd_ready_rose = -1;
    rd_ready_rose = -1;
    release_time = $realtime;
  end

  // values for the next cycle
  logic cmd_valid_next = 1'b0;
  logic [127:0] cmd_data_next = '0;
  logic cpl_ready_next = 1'b0;

  // Drive at the falling edge, away from the engine's clock tree
  always @(negedge clk) begin
    cmd_valid = cmd_valid_next;
    cmd_data = cmd_data_next;
    cpl_ready = cpl_ready_next;
  end

  // Print every transfer on the core ports with +trace
  bit trace = 0;
  initial trace = $test$plusargs("trace");

  function automatic void trace_core_ports();
    if (cmd_valid && cmd_ready) $display("%0t cycle %0d cmd %h", $realtime, cycle, cmd_data);
    if (cpl_valid && cpl_ready) $display("%0t cycle %0d cpl %h", $realtime, cycle, cpl_data);
    if (line_req_valid && line_req_ready) $display("%0t cycle %0d req %h tag %0d", $realtime, cycle, line_req_addr, line_req_tag);
    if (line_rd_valid && line_rd_ready) $display("%0t cycle %0d rd tag %0d", $realtime, cycle, line_rd_tag);
    if (line_wr_valid && line_wr_ready) $display("%0t cycle %0d wr %h be %h", $realtime, cycle, line_wr_addr, line_wr_be);
  endfunction

  always @(posedge mmu_clk)
    if (trace && rst_n && mmu_rst_n) begin
      if (mmu_req_valid && mmu_req_ready)
        $display("%0t mmu req id %0d pasid %h vpn %h write %b", $realtime, mmu_req_id, mmu_req_pasid, mmu_req_vpn, mmu_req_write);
      if (mmu_rsp_valid && mmu_rsp_ready)
        $display("%0t mmu rsp id %0d ppn %h fault %b read %b write %b", $realtime, mmu_rsp_id, mmu_rsp_ppn, mmu_rsp_fault,
                 mmu_rsp_read, mmu_rsp_write);
    end

  // An MMU request names a page that a running copy reads or writes, with the matching access type
  always @(posedge mmu_clk)
    if (rst_n && mmu_rst_n && mmu_req_valid && mmu_req_ready) begin
      automatic bit known = 0;
      foreach (running[i]) begin
        automatic packet_state p = running[i];
        automatic logic [63:0] first = mmu_req_write ? p.dst : p.src;
        if (p.pasid == mmu_req_pasid && mmu_req_vpn >= first >> 12 && mmu_req_vpn <= (first + p.length - 1) >> 12)
          known = 1;
      end
      if (!known)
        fail($sformatf("MMU request pasid %0h vpn %0h write %b for a page that no running copy %s", mmu_req_pasid,
                       mmu_req_vpn, mmu_req_write, mmu_req_write ? "writes" : "reads"));
    end

  // Monitor every core port in one place, so that events of one edge are taken in a fixed order
  always @(posedge clk) begin
    cycle++;
    rst_n_before = rst_n_seen;
    rst_n_seen = rst_n;

    if (!rst_n) begin
      if (started && !rst_n_before) check_quiet_core("during rst_n");
      if (sending != null) beat = 0;
      beat_gap = 0;
      request_payload_known = 0;
    end else begin
      if (trace) trace_core_ports();

      // The request port's output register loads only with a request, so its payload holds while it offers none
      if (request_payload_known && !line_req_valid && {line_req_addr, line_req_tag} != request_payload)
        fail($sformatf("line_req_addr and line_req_tag changed from %0h tag %0d to %0h tag %0d with line_req_valid low",
                       request_payload[63:6], request_payload[5:0], line_req_addr, line_req_tag));
      request_payload = {line_req_addr, line_req_tag};
      request_payload_known = 1;

      // Reset release. An edge seen here shows the outputs of the edge before it, so the outputs of the
      // 4th edge after the release show at the first edge more than 4 cycles after it. A release within
      // 50 ps before an edge counts from that edge.
      if (watching_cmd_ready && cmd_ready) begin
        watching_cmd_ready = 0;
        cmd_ready_rose = cycle;
        read_drain_end = cycle + READ_DRAIN - 1;
      end
      if (watching_rd_ready && line_rd_ready) begin
        watching_rd_ready = 0;
        rd_ready_rose = cycle;
      end

      // cmd_ready rises at the first edge at which the core logic is out of reset, and a return accepted at that
      // edge is already taken by that logic, so line_rd_ready may lead cmd_ready by one cycle and no more
      if (cmd_ready_rose >= 0 && rd_ready_rose >= 0) begin
        if (rd_ready_rose < cmd_ready_rose - 1)
          fail($sformatf("line_rd_ready rose %0d cycles before cmd_ready, while the logic behind it was in reset",
                         cmd_ready_rose - rd_ready_rose));
        cmd_ready_rose = -1;
        rd_ready_rose = -1;
      end
      if ((watching_cmd_ready || watching_rd_ready) && started && $realtime - release_time > 4 * period_ns + 0.05) begin
        if (watching_cmd_ready) fail("cmd_ready not high within 4 cycles after rst_n rose");
        if (watching_rd_ready) fail("line_rd_ready not high within 4 cycles after rst_n rose");
        watching_cmd_ready = 0;
        watching_rd_ready = 0;
      end
      if (read_drain_end >= 0 && cycle <= read_drain_end && line_req_valid && started)
        fail($sformatf("line read issued %0d cycles into READ_DRAIN", cycle - (read_drain_end - READ_DRAIN + 1)));
      if (line_rd_ready) rd_ready_seen = 1;
      else if (rd_ready_seen) fail("line_rd_ready low out of reset");

      // records shown
      if (cpl_valid && !cpl_shown) begin
        record_presented(cpl_data);
        cpl_shown = 1;
      end

      // command beats
      second_beat_held = cmd_valid && !cmd_ready && sending != null && beat == 1;
      if (cmd_valid && cmd_ready && sending != null) begin
        if (beat == 0 && sending.beat0[3:0] == OPCODE_COPY) begin
          beat = 1;
          if (percent(beat_gap_percent)) beat_gap = $urandom_range(8, 1);
        end else begin
          automatic packet_state taken = sending;
          packet_accepted(taken);
          sending = null;
          beat = 0;
          if (context_freed >= 0) begin
            if (cycle - context_freed > CONTEXT_HANDOVER)
              fail($sformatf("%s accepted %0d cycles after the record that freed a context", taken.describe(),
                             cycle - context_freed));
            if (handovers == 0 || cycle - context_freed < handover_min) handover_min = cycle - context_freed;
            if (cycle - context_freed > handover_max) handover_max = cycle - context_freed;
            handovers++;
            context_freed = -1;
          end
        end
      end
      if (context_freed >= 0 && cycle > context_freed + CONTEXT_HANDOVER) begin
        fail($sformatf("copy descriptor still waits %0d cycles after the record that freed a context",
                       cycle - context_freed));
        context_freed = -1;
      end

      // records taken
      if (cpl_valid && cpl_ready) begin
        automatic int busy_before = contexts_busy;
        record_taken(cpl_data);
        if (busy_before == CONTEXTS && contexts_busy < CONTEXTS && second_beat_held) context_freed = cycle;
        cpl_shown = 0;
        if (release_records > 0) release_records--;
      end

      // read returns
      if (line_rd_valid && line_rd_ready) begin
        automatic int tag = line_rd_tag;
        if (tag_busy[tag]) begin
          tag_busy[tag] = 0;
          in_flight--;
          return_cycles.push_back(cycle);
          round_trip_sum += cycle - tag_cycle[tag] + 3;
          round_trips++;
          if (cycle - tag_cycle[tag] + 3 > round_trip_max) round_trip_max = cycle - tag_cycle[tag] + 3;
          if (tag_owner[tag] != null) tag_owner[tag].inflight--;
          tag_owner[tag] = null;
        end
      end

      // read requests
      if (line_req_valid && line_req_ready) begin
        automatic int tag = line_req_tag;
        automatic va_line_t va_line;
        automatic packet_state p = find_reader(line_req_addr, va_line);
        automatic bit queued [$];
        if (dead_frames.exists(line_req_addr[57:6]))
          fail($sformatf("line read of %0h, in a frame retired by an invalidation record", line_req_addr));
        if (late_frame.exists(line_req_addr[57:6]))
          fail($sformatf("line read of %0h, in frame %0h, which only the response to a request from before the core reset carries: that response was matched with a request sent after the reset",
                         line_req_addr, line_req_addr[57:6]));
        if (tag_busy[tag]) fail($sformatf("line_req_tag %0d issued while its earlier read is in flight", tag));
        else if (GENERATION_TAGS && tag_busy[tag ^ 32])
          fail($sformatf("line_req_tag %0d issued while tag %0d, its entry under the other generation, is in flight",
                         tag, tag ^ 32));
        tag_busy[tag] = 1;
        tag_cycle[tag] = cycle;
        if (measuring) measured_reads.push_back(cycle);
        in_flight++;
        if (in_flight > max_in_flight) max_in_flight = in_flight;

        // A read holds its tracker entry until 3 cycles after its return
        while (return_cycles.size() > 0 && return_cycles[0] + 3 <= cycle) void'(return_cycles.pop_front());
        held_entries = in_flight + return_cycles.size();
        if (held_entries > TRACKER_DEPTH)
          fail($sformatf("line read accepted with %0d tracker entries held, %0d by reads returned under 3 cycles ago",
                         held_entries, return_cycles.size()));

        // the first two requests after the 8th cycle of each limits packet may have been queued before it
        foreach (limit_changes[i]) begin
          queued.push_back(cycle > limit_changes[i].accepted + 8 && limit_changes[i].queued_left > 0);
          if (queued[i]) limit_changes[i].queued_left--;
        end
        if (p == null) p = reattribute(line_req_addr, va_line);
        tag_owner[tag] = p;
        if (p == null) fail($sformatf("line read of %0h is not the next source line of any running copy%s",
                                      line_req_addr, readers_of(line_req_addr)));
        else begin
          if (trace) $display("%0t cycle %0d read %0h of %s", $realtime, cycle, {va_line, 6'b0}, p.describe());
          p.reads_issued++;
          p.inflight++;
          check_inflight_limit(p, queued);
          if (p != last_reader) run_length = 0;
          last_reader = p;
          run_length++;
          run_lines.push_back(line_req_addr);
          run_tags.push_back(tag);
          if (run_lines.size() > run_length) begin
            void'(run_lines.pop_front());
            void'(run_tags.pop_front());
          end
        end
        while (limit_changes.size() > 0 && cycle > limit_changes[0].accepted + 8 && limit_changes[0].queued_left == 0)
          void'(limit_changes.pop_front());
      end

      // line writes
      if (line_wr_valid && line_wr_ready) check_write(line_wr_addr, line_wr_data, line_wr_be);
    end

    // next command beat
    if (sending == null && send_queue.size() > 0 && !percent(command_gap_percent)
        && !outstanding.exists(send_queue[0].tag)) begin
      sending = send_queue.pop_front();
      beat = 0;
    end
    if (sending != null && beat_gap > 0) begin
      beat_gap--;
      cmd_valid_next = 1'b0;
      cmd_data_next = {$urandom(), $urandom(), $urandom(), $urandom()};
    end else if (sending != null) begin
      cmd_valid_next = 1'b1;
      cmd_data_next = (beat == 1) ? sending.beat1 : sending.beat0;
    end else begin
      cmd_valid_next = 1'b0;
      cmd_data_next = {$urandom(), $urandom(), $urandom(), $urandom()};
    end

    // completion back-pressure
    if (release_records == 0) cpl_ready_next = 1'b0;
    else if (release_records > 0) cpl_ready_next = 1'b1;
    else cpl_ready_next = !hold_cpl_ready && percent(cpl_ready_percent);
  end

  // test control
  string  test_name = "cases";
  int     seed = 1;
  bit     finished = 0;
  real    watchdog_us = 150.0;
  int     tag_counter = 16'h0100;
  int     sent_limit = 64;
  ppn_t   frame_counter = 52'h8_0000_1000_0;

  function automatic int new_tag();
    tag_counter = (tag_counter + 1) & 16'hFFFF;
    return tag_counter;
  endfunction

  function automatic packet_state queue_packet(logic [127:0] beat0, logic [127:0] beat1 = '0);
    packet_state p = new;
    p.tag = beat0[23:8];
    p.beat0 = beat0;
    p.beat1 = beat1;
    send_queue.push_back(p);
    return p;
  endfunction

  function automatic packet_state send_copy(pasid_t pasid, logic [63:0] src, logic [63:0] dst, logic [63:0] length);
    return queue_packet(copy_beat0(new_tag(), pasid, length[31:0]), copy_beat1(src[56:0], dst[56:0]));
  endfunction

  function automatic packet_state send_limits(int inflight, logic [63:0] maximum);
    if (inflight >= 1 && inflight <= 64 && maximum[31:0] != 0) sent_limit = inflight;
    return queue_packet(limits_beat(new_tag(), inflight, maximum[31:0]));
  endfunction

  function automatic packet_state send_invalidation(int scope, pasid_t pasid = '0, vpn_t vpn = '0);
    return queue_packet(invalidation_beat(new_tag(), scope, pasid, vpn));
  endfunction

  function automatic ppn_t new_frame();
    frame_counter++;
    return frame_counter;
  endfunction

  function automatic ppn_t frame_of(pasid_t pasid, logic [63:0] va);
    page_entry_t entry = '0;
    void'(lookup(pasid, va[56:12], entry));
    return entry.ppn;
  endfunction

  function automatic line_t pa_line_of(pasid_t pasid, logic [63:0] va);
    return {frame_of(pasid, va), va[11:6]};
  endfunction

  // Map every unmapped page of a range to a fresh frame
  function automatic void map_range(pasid_t pasid, logic [63:0] va, logic [63:0] length,
                                    logic [1:0] permission = 2'b11);
    for (logic [63:0] page = va >> 12; page <= (va + length - 1) >> 12; page++)
      if (!page_table.exists(page_key(pasid, page[44:0]))) map_page(pasid, page[44:0], new_frame(), permission);
  endfunction

  // Change a mapping as software does, and let running copies use either frame until the invalidation
  function automatic void remap(pasid_t pasid, vpn_t vpn, ppn_t ppn, logic [1:0] permission = 2'b11);
    map_page(pasid, vpn, ppn, permission);
    foreach (running[i]) begin
      packet_state p = running[i];
      if (p.pasid != pasid) continue;
      if (vpn >= p.dst[56:12] && vpn <= (p.dst + p.length - 1) >> 12) p.dst_frame[ppn] = vpn;
      if (vpn >= p.src[56:12] && vpn <= (p.src + p.length - 1) >> 12) p.src_frame[ppn] = vpn;
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until every queued packet is accepted and every record taken
  task automatic wait_idle(int limit = 40000, string what = "traffic");
    int waited = 0;
    while ((send_queue.size() != 0 || sending != null || outstanding.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s not finished after %0d cycles: %0d packets unsent, %0d records missing", what, limit,
                     send_queue.size() + (sending != null), outstanding.size()));
      report_waiting();
    end
  endtask

  // Show what a stalled run waits for
  function automatic void report_waiting();
    foreach (outstanding[tag])
      $display("  waiting for %s, %0d lines written, %0d of %0d reads made, %0d in flight", outstanding[tag].describe(),
               outstanding[tag].written.size(), outstanding[tag].reads_issued, outstanding[tag].read_sequence.size(),
               outstanding[tag].inflight);
    $display("  %0d reads in flight at the port, %0d MMU requests outstanding, cmd_valid %b cmd_ready %b",
             in_flight, mmu.outstanding(), cmd_valid, cmd_ready);
  endfunction

  task automatic wait_taken(packet_state p, int limit = 40000);
    int waited = 0;
    while (!p.record_taken && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!p.record_taken) fail($sformatf("no record for %s after %0d cycles", p.describe(), limit));
  endtask

  // Move a reset edge off both edges of both clocks. A reset asserted in the same step as a rising edge
  // races the engine's own ready outputs, so the models could count a transfer that the engine did not.
  // The simulator can also lose a falling clock edge for the models when a task that waits on rising edges
  // resumes in that step, so a read return is dropped.
  function automatic bit near_edge(real now, real start, real period, real high);
    real phase = (now - start) - period * $floor((now - start) / period);
    return phase < 0.02 || phase > period - 0.02 || (phase > high - 0.02 && phase < high + 0.02);
  endfunction

  task automatic clear_of_edges();
    for (int i = 0; i < 16; i++) begin
      if (!near_edge($realtime, period_ns - high_ns, period_ns, high_ns)
          && !near_edge($realtime, 0.311, mmu_period_ns, mmu_high_ns))
        return;
      #0.03;
    end
    fail("no reset edge clear of the clock edges");
  endtask

  // Hold a reset for at least its minimum, then release it clear of the clock edges
  task automatic hold_reset(real hold_ns = RESET_MIN_NS);
    #(hold_ns);
    clear_of_edges();
  endtask

  task automatic wait_mmu_open();
    while (mmu.quiet_edges <= MMU_DRAIN) @(posedge clk);
  endtask

  // MMU_DRAIN counted in clk cycles
  function automatic int mmu_drain_cycles();
    return int'($ceil(MMU_DRAIN * mmu_period_ns / period_ns));
  endfunction

  task automatic power_on();
    rst_n = 1'b0;
    mmu_rst_n = 1'b0;
    #100;
    started = 1;
    mmu.checking = 1;
    clear_of_edges();
    mmu_rst_n = 1'b1;
    #2.9;
    clear_of_edges();
    rst_n = 1'b1;
    wait_cycles(4);
  endtask

  // Default traffic conditions
  task automatic quiet_environment();
    slice.latency_min = 2;
    slice.latency_max = 4;
    slice.request_ready_percent = 100;
    slice.write_ready_percent = 100;
    slice.hold_write_ready = 0;
    slice.shuffle = 0;
    slice.spurious_percent = 0;
    slice.spurious_gap = 3;
    slice.generation_percent = 0;
    slice.slow_every = 0;
    mmu.latency_min = 6;
    mmu.latency_max = 12;
    mmu.write_latency_extra = 0;
    mmu.ready_percent = 100;
    mmu.hold_ready = 0;
    mmu.write_only_on_write = 0;
    mmu.shuffle = 0;
    mmu.page_latency.delete();
    cpl_ready_percent = 100;
    hold_cpl_ready = 0;
    release_records = -1;
    command_gap_percent = 0;
    beat_gap_percent = 0;
  endtask

  // Start with an empty page table, no flips and an empty IOTLB
  task automatic clean_slate();
    wait_idle(40000, "earlier traffic");
    page_table.delete();
    frame_users.delete();
    dead_frames.delete();
    retiring.delete();
    flip_mask.delete();
    void'(send_invalidation(0));
    void'(send_limits(64, 64'hFFFF_FFFF));
    wait_idle(4000, "clean slate");
  endtask

  task automatic wait_written(packet_state p, int lines, int limit = 20000);
    int waited = 0;
    while (p.written.size() < lines && !p.ended && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("%s wrote %0d of %0d lines in %0d cycles", p.describe(), p.written.size(),
                                         lines, limit));
  endtask

  function automatic int total_reads(packet_state p);
    int total = 0;
    total = p.read_sequence.size();
    return total;
  endfunction

  // Random copies from the traffic pools
  pasid_t      pool_pasid [2] = '{20'h1A2B3, 20'h0F00D};
  logic [63:0] pool_base = 64'h0003_4000_0000;
  int          pool_pages = 32;
  logic [63:0] fresh_cursor = 64'h0100_0000_0000;
  bit          pool_ready = 0;
  bit          flipped_frame [ppn_t];

  function automatic void build_pools(bit with_faults);
    foreach (pool_pasid[k]) begin
      for (int i = 0; i < pool_pages; i++) begin
        logic [63:0] va = pool_base + 4096 * i;
        if (with_faults && (i == 7 || i == 19)) continue;
        map_page(pool_pasid[k], va[56:12], new_frame(), (with_faults && i == 11) ? 2'b10 : 2'b11);
      end
      if (with_faults)
        for (int n = 0; n < 6; n++) begin
          int page = (n * 5 + 3 + k) % pool_pages;
          logic [63:0] va = pool_base + 4096 * page + 64 * $urandom_range(63, 0);
          page_entry_t entry;
          if (!lookup(pool_pasid[k], va[56:12], entry)) continue;
          add_flip({entry.ppn, va[11:6]}, $urandom_range(7, 0), $urandom_range(71, 0));
          if (n % 2 == 1) add_flip({entry.ppn, va[11:6]}, 0, 13);
          if (n % 2 == 1) add_flip({entry.ppn, va[11:6]}, 0, 40);
          flipped_frame[entry.ppn] = 1;
        end
    end
    pool_ready = 1;
  endfunction

  // Keep the source lines of copies that may run together apart, so that each read has one owner
  function automatic bit source_free(pasid_t pasid, logic [63:0] src, logic [63:0] length);
    packet_state others [$] = send_queue;
    logic [63:0] first = (src >> 6) - 1;
    logic [63:0] last = ((src + length - 1) >> 6) + 1;
    if (sending != null) others.push_back(sending);
    foreach (running[i]) others.push_back(running[i]);
    foreach (others[i]) begin
      logic [63:0] other_src = {7'b0, others[i].beat1[56:0]};
      logic [63:0] other_length = {32'b0, others[i].beat0[75:44]};
      if (others[i].beat0[3:0] != OPCODE_COPY || others[i].beat0[43:24] != pasid) continue;
      if (first <= (other_src + other_length - 1) >> 6 && (other_src >> 6) <= last) return 0;
    end
    return 1;
  endfunction

  function automatic packet_state random_copy(bit with_faults);
    for (int attempt = 0; attempt < 20; attempt++) begin
      int k = $urandom_range(1, 0);
      pasid_t pasid = pool_pasid[k];
      logic [63:0] length;
      logic [63:0] src;
      logic [63:0] dst;
      packet_state trial = new;
      int shape = $urandom_range(99, 0);
      if (shape < 15) length = $urandom_range(64, 1);
      else if (shape < 70) length = $urandom_range(1500, 65);
      else length = $urandom_range(9000, 1501);
      src = pool_base + $urandom_range(pool_pages * 4096 - 1 - int'(length), 0);
      if (!source_free(pasid, src, length)) continue;
      dst = fresh_cursor + $urandom_range(4095, 0);
      for (logic [63:0] page = dst >> 12; page <= (dst + length - 1) >> 12; page++) begin
        int dice = $urandom_range(99, 0);
        if (with_faults && dice < 3) continue;
        map_page(pasid, page[44:0], new_frame(), (with_faults && dice < 6) ? 2'b01 : 2'b11);
      end
      fresh_cursor = ((dst + length + 4095) >> 12) << 12;
      trial.beat0 = copy_beat0(0, pasid, length[31:0]);
      trial.beat1 = copy_beat1(src[56:0], dst[56:0]);
      predict_copy(trial, 64'hFFFF_FFFF);
      if (trial.unpredictable) continue;
      return send_copy(pasid, src, dst, length);
    end
    return null;
  endfunction

  // A packet that the engine must reject
  function automatic packet_state random_reject();
    pasid_t pasid = pool_pasid[0];
    logic [63:0] src = pool_base + 64 * $urandom_range(600, 0);
    logic [127:0] beat0 = copy_beat0(new_tag(), pasid, 32'd100);
    logic [127:0] beat1 = copy_beat1(src[56:0], fresh_cursor[56:0]);
    case ($urandom_range(4, 0))
      0: beat0[76 + $urandom_range(51, 0)] = 1'b1;
      1: beat1[57 + $urandom_range(6, 0)] = 1'b1;
      2: beat1[56:0] = beat1[120:64] + $urandom_range(99, 0);
      3: beat0[75:44] = '0;
      default: beat0[3:0] = 4'h4 + $urandom_range(11, 0);
    endcase
    return queue_packet(beat0, (beat0[3:0] == OPCODE_COPY) ? beat1 : '0);
  endfunction

  // Remap a page of a running copy, or of the pool, and invalidate it
  function automatic packet_state random_invalidation();
    int scope = $urandom_range(2, 0);
    pasid_t pasid = pool_pasid[$urandom_range(1, 0)];
    vpn_t vpn;
    page_entry_t entry;
    bit found = 0;
    if (running.size() > 0) begin
      packet_state p = running[$urandom_range(running.size() - 1, 0)];
      pasid = p.pasid;
      vpn = (p.dst + $urandom_range(int'(p.length) - 1, 0)) >> 12;
      found = lookup(pasid, vpn, entry);
    end
    if (!found) begin
      vpn = (pool_base >> 12) + $urandom_range(pool_pages - 1, 0);
      found = lookup(pasid, vpn, entry) && !flipped_frame.exists(entry.ppn);
    end
    if (found && !flipped_frame.exists(entry.ppn)) remap(pasid, vpn, new_frame(), {entry.write, entry.read});
    return send_invalidation(scope, (scope == 0) ? '0 : pasid, (scope == 2) ? vpn : '0);
  endfunction

  // Wait until few enough packets are queued or awaiting their records
  task automatic wait_below(int depth);
    int waited = 0;
    while (outstanding.size() + send_queue.size() > depth && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail("traffic stalled for 20000 cycles");
      report_waiting();
      $finish;
    end
  endtask

  // Random traffic of every kind
  task automatic random_traffic(int packets, bit with_faults, int depth = 24);
    if (!pool_ready) build_pools(with_faults);
    for (int n = 0; n < packets; n++) begin
      int dice = $urandom_range(99, 0);
      if (n % 25 == 0) $display("%0t random traffic: packet %0d of %0d, %0d records so far", $time, n, packets, records);
      wait_below(depth);
      if (dice < 4) void'(send_limits((dice == 0) ? $urandom_range(4, 1) : $urandom_range(64, 12), 64'hFFFF_FFFF));
      else if (sent_limit < 12 && dice < 30) void'(send_limits(64, 64'hFFFF_FFFF));
      else if (dice < 8) begin
        // Remap only once every queued packet is in, so that no copy is accepted between the remap and the
        // invalidation, when the IOTLB may hold either frame
        while (send_queue.size() != 0 || sending != null) @(posedge clk);
        void'(random_invalidation());
      end
      else if (dice < 12) void'(random_reject());
      else void'(random_copy(with_faults));
      if ($urandom_range(3, 0) == 0) wait_cycles($urandom_range(40, 1));
    end
    if (sent_limit < 12) void'(send_limits(64, 64'hFFFF_FFFF));
  endtask

  // Rules of a case file line
  typedef struct {
    int status;
    logic [63:0] bytes;
    logic [63:0] va;
  } expect_t;

  string case_files [$] = '{"basic.case", "unaligned.case", "faults.case", "ecc.case", "rejects.case",
                            "limits.case", "inval.case", "model_basic.case", "model_errors.case",
                            "model_translation.case", "second_beat.case"};

  // Count the words of a line, since $sscanf gives -1 for a line shorter than its format
  function automatic int word_count(string text);
    int count = 0;
    bit in_word = 0;
    for (int i = 0; i < text.len(); i++) begin
      bit blank = text.getc(i) inside {" ", "\t", "\n", "\r"};
      if (!blank && !in_word) count++;
      in_word = !blank;
    end
    return count;
  endfunction

  task automatic play_case(string name);
    int fd;
    string text;
    string lines [$];
    expect_t expects [int][$];
    int sent = 0;

    // read the file
    fd = $fopen({"tests/cases/", name}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open tests/cases/%s", name));
      return;
    end
    while ($fgets(text, fd) != 0) begin
      string clean = "";
      for (int i = 0; i < text.len(); i++) begin
        if (text.getc(i) == "#") break;
        clean = {clean, string'(text.getc(i))};
      end
      lines.push_back(clean);
    end
    $fclose(fd);

    // gather the expect lines
    foreach (lines[i]) begin
      string word;
      int tag;
      expect_t e;
      if ($sscanf(lines[i], "%s", word) != 1 || word != "expect") continue;
      void'($sscanf(lines[i], "%s %h %h %h %h", word, tag, e.status, e.bytes, e.va));
      if (word_count(lines[i]) != 5)
        fail($sformatf("%s line %0d: malformed expect line", name, i + 1));
      else expects[tag].push_back(e);
    end

    $display("%0t case %s: %0d lines, %0d expect lines", $time, name, lines.size(), expects.size());
    foreach (lines[i]) begin
      string word;
      logic [63:0] a, b, c, d, e;
      int fields;
      if ($sscanf(lines[i], "%s", word) != 1) continue;
      void'($sscanf(lines[i], "%s %h %h %h %h %h", word, a, b, c, d, e));
      fields = word_count(lines[i]);
      case (word)
        "map": begin
          while (send_queue.size() != 0 || sending != null) @(posedge clk);
          if (fields != 5) fail($sformatf("%s line %0d: malformed map line", name, i + 1));
          else remap(a[19:0], b[44:0], c[51:0], d[1:0]);
        end
        "flip": begin
          while (send_queue.size() != 0 || sending != null) @(posedge clk);
          if (fields != 4) fail($sformatf("%s line %0d: malformed flip line", name, i + 1));
          else add_flip(a[57:0], int'(b), int'(c));
        end
        "copy", "limits", "inval": begin
          packet_state p;
          logic [127:0] beat0;
          logic [127:0] beat1;

          // A value wider than its field runs into the reserved bits above it
          if (word == "copy" && fields == 6) begin
            beat0 = copy_beat0(a, b[19:0], 32'b0);
            beat0[107:44] = e;
            beat1 = {d, c};
            p = queue_packet(beat0, beat1);
          end else if (word == "limits" && fields == 4) begin
            beat0 = limits_beat(a, 0, 32'b0);
            beat0[31:24] = b[7:0];
            beat0[95:32] = c;
            p = queue_packet(beat0);
          end else if (word == "inval" && fields == 5) begin
            beat0 = invalidation_beat(a, 0, c[19:0], '0);
            beat0[7:4] = b[3:0];
            beat0[107:44] = d;
            p = queue_packet(beat0);
          end else begin
            fail($sformatf("%s line %0d: malformed %s line", name, i + 1, word));
            continue;
          end
          if (expects.exists(int'(a)) && expects[int'(a)].size() > 0) begin
            expect_t x = expects[int'(a)].pop_front();
            p.file_expect = 1;
            p.file_status = x.status;
            p.file_bytes = x.bytes;
            p.file_va = x.va;
          end
          sent++;
        end
        "drain": wait_idle(40000, {"case ", name});
        "reset": begin
          string which;
          void'($sscanf(lines[i], "%s %s", word, which));
          while (send_queue.size() != 0 || sending != null) @(posedge clk);
          if (which != "core" && which != "mmu" && which != "both")
            fail($sformatf("%s line %0d: unknown reset %s", name, i + 1, which));
          clear_of_edges();
          if (which != "mmu") rst_n = 1'b0;
          if (which != "core") mmu_rst_n = 1'b0;
          hold_reset();
          rst_n = 1'b1;
          mmu_rst_n = 1'b1;
        end
        "expect": ;
        default: fail($sformatf("%s line %0d: unknown directive %s", name, i + 1, word));
      endcase
    end
    wait_idle(40000, {"case ", name});
    foreach (expects[tag])
      if (expects[tag].size() != 0) fail($sformatf("%s: expect line for tag %0h matches no record", name, tag));
    $display("%0t case %s: %0d packets done", $time, name, sent);
  endtask

  task automatic test_cases();
    foreach (case_files[i]) begin
      clean_slate();
      play_case(case_files[i]);
    end
  endtask

  // Streaming areas of the throughput runs, one IOTLB set for each page
  pasid_t      stream_pasid = 20'h5A5A1;
  logic [63:0] stream_src = 64'h0012_3410_0000;
  logic [63:0] stream_dst = 64'h00AB_CD42_0000;

  task automatic warm_stream_pages();
    map_range(stream_pasid, stream_src, 32 * 4096);
    map_range(stream_pasid, stream_dst, 32 * 4096);
    for (int i = 0; i < 32; i++)
      void'(send_copy(stream_pasid, stream_src + 4096 * i + 64 * i, stream_dst + 4096 * i + 64 * ((i * 5) % 60), 48 - i));
    wait_idle(20000, "IOTLB warm-up");
  endtask

  // Long copies into disjoint destination ranges, each chunk three lines or longer. With equal_offsets each
  // source lies at its destination's offset within a line. A lead-in copy before them fills the read pipeline
  // and is not measured.
  task automatic stream_copies(int count, int length_min, int length_max, bit equal_offsets = 0,
                               int lead_in_length = 0);
    logic [63:0] cursor = stream_dst;
    logic [63:0] source_cursor = stream_src;
    for (int j = (lead_in_length > 0) ? -1 : 0; j < count; j++) begin
      logic [63:0] length = (j < 0) ? lead_in_length : $urandom_range(length_max, length_min);
      logic [63:0] dst = cursor + $urandom_range(63, 1);
      logic [63:0] src;
      packet_state p;
      if (dst[11:0] > 12'hF40) dst = (((dst >> 12) + 1) << 12) + $urandom_range(63, 0);
      if (((dst + length) & 64'hFFF) != 0 && ((dst + length) & 64'hFFF) < 192) length += 192;
      src = source_cursor + $urandom_range(63, 1);
      if (equal_offsets) src = (((src >> 6) + $urandom_range(31, 0)) << 6) + dst[5:0];
      if (dst + length > stream_dst + 32 * 4096 || src + length > stream_src + 32 * 4096) begin
        fail($sformatf("testbench scenario error: stream copy %0d of %0d does not fit the streaming area", j + 1,
                       count));
        break;
      end
      p = send_copy(stream_pasid, src, dst, length);
      p.measured = j >= 0;
      cursor = dst + length;
      source_cursor = src + length + 64;
    end
  endtask

  // Copies whose source lies at another offset within a line than the destination, each chunk a whole
  // destination page, after an unmeasured lead-in of one page
  task automatic unaligned_copies(int count, int pages);
    logic [63:0] cursor = stream_dst;
    logic [63:0] source_cursor = stream_src;
    for (int j = -1; j < count; j++) begin
      int span = (j < 0) ? 1 : pages;
      logic [63:0] head = $urandom_range(63, 0);
      logic [63:0] length = 4096 * span - head - $urandom_range(63, 0);
      logic [63:0] dst = cursor + head;
      logic [63:0] src = (((source_cursor >> 6) + $urandom_range(63, 1)) << 6) + ((head + $urandom_range(63, 1)) % 64);
      packet_state p = send_copy(stream_pasid, src, dst, length);
      p.measured = j >= 0;
      cursor += 4096 * span;
      source_cursor = src + length + 64;
    end
  endtask

  // Every page was installed by the warm-up into a set of its own, so no lookup may miss
  task automatic check_no_misses(int requests_before);
    if (mmu.requests != requests_before)
      fail($sformatf("%0d MMU requests for pages installed by the warm-up", mmu.requests - requests_before));
  endtask

  function automatic void start_measuring();
    measuring = 1;
    first_write_cycle = -1;
    last_write_cycle = -1;
    measured_lines = 0;
    idle_write_cycles = 0;
    first_idle_cycle = -1;
    measured_reads.delete();
    measured_writes.delete();
  endfunction

  function automatic longint measured_cycles();
    return last_write_cycle - first_write_cycle + 1;
  endfunction

  // Copies with equal line offsets in the measured window, then copies with unequal ones
  task automatic test_workload();
    int requests_before;
    warm_stream_pages();
    requests_before = mmu.requests;
    $display("%0t workload: copies with equal line offsets", $time);
    start_measuring();
    stream_copies(8, 9000, 11000, 1, 4000);
    wait_idle(20000, "workload");
    measuring = 0;
    if (measured_lines > 1) begin
      $display("FIGURE hit_lines_per_kcycle %0d", (measured_lines * 1000) / measured_cycles());
      $display("workload: %0d lines in %0d cycles", measured_lines, measured_cycles());
    end else fail("workload wrote no lines");
    if (idle_write_cycles != 0)
      fail($sformatf("line write port idle for %0d cycles with hits queued, first at cycle %0d", idle_write_cycles,
                     first_idle_cycle));

    // 64 lines per 65 cycles
    $display("%0t workload: copies with unequal line offsets", $time);
    start_measuring();
    unaligned_copies(4, 2);
    wait_idle(20000, "unaligned workload");
    measuring = 0;
    if (measured_lines > 1) begin
      $display("FIGURE unaligned_lines_per_kcycle %0d", (measured_lines * 1000) / measured_cycles());
      $display("workload: %0d unaligned lines in %0d cycles", measured_lines, measured_cycles());
      if (measured_lines * 65 < measured_cycles() * 64)
        fail($sformatf("unaligned copies wrote %0d lines in %0d cycles, fewer than 64 lines per 65 cycles",
                       measured_lines, measured_cycles()));
    end else fail("unaligned workload wrote no lines");
    check_no_misses(requests_before);
  endtask

  task automatic test_miss();
    int requests_before;
    warm_stream_pages();
    requests_before = mmu.requests;
    slice.latency_min = 150;
    slice.latency_max = 150;
    round_trip_sum = 0;
    round_trips = 0;
    round_trip_max = 0;
    max_in_flight = 0;
    start_measuring();

    // about 24 round trips at either depth
    stream_copies(4 * TRACKER_DEPTH / 32, 11500, 12500);
    wait_idle(40000, "miss traffic");
    measuring = 0;
    check_no_misses(requests_before);

    // The window ends with the last TRACKER_DEPTH lines written back to back, which were read in the round
    // trip before them. The rate up to the first of them, over whole round trips, is printed beside it.
    if (measured_lines > TRACKER_DEPTH && round_trips > 0) begin
      int whole = measured_lines - TRACKER_DEPTH;
      $display("FIGURE miss_lines_per_kcycle %0d", (measured_lines * 1000) / measured_cycles());
      $display("miss: %0d lines in %0d cycles, %0d lines per kcycle over whole round trips (%0d lines in %0d cycles)",
               measured_lines, measured_cycles(), (whole * 1000) / (measured_writes[whole] - measured_writes[0]),
               whole, measured_writes[whole] - measured_writes[0]);
      $display("FIGURE miss_round_trip_cycles %0d", round_trip_sum / round_trips);
      $display("FIGURE tracker_depth %0d", max_in_flight);
    end else fail("miss traffic wrote no lines");
    if (max_in_flight != TRACKER_DEPTH)
      fail($sformatf("at most %0d reads in flight, TRACKER_DEPTH is %0d", max_in_flight, TRACKER_DEPTH));

    // TRACKER_DEPTH lines per round trip and reissue: any TRACKER_DEPTH + 1 reads in a row span at most R + 3
    for (int k = TRACKER_DEPTH; k < measured_reads.size(); k++)
      if (measured_reads[k] - measured_reads[k - TRACKER_DEPTH] > round_trip_max + 3) begin
        fail($sformatf("line reads %0d and %0d of the miss traffic are %0d cycles apart, the round trip is %0d plus 3 to reissue",
                       k - TRACKER_DEPTH, k, measured_reads[k] - measured_reads[k - TRACKER_DEPTH], round_trip_max));
        break;
      end
  endtask

  // Line-aligned copies of four lines, every read returned after 150 cycles. The write side holds the lines
  // of CHUNK_FIFO_DEPTH chunks and the head, at least TRACKER_DEPTH lines at four lines a chunk.
  localparam int SHORT_COPIES = 160;

  task automatic test_short_copies();
    int expected = (4 * (CHUNK_FIFO_DEPTH + 1) < TRACKER_DEPTH) ? 4 * (CHUNK_FIFO_DEPTH + 1) : TRACKER_DEPTH;
    warm_stream_pages();
    slice.latency_min = 150;
    slice.latency_max = 150;
    max_in_flight = 0;
    $display("%0t short_copies: %0d copies of 256 bytes, line-aligned", $time, SHORT_COPIES);
    for (int i = 0; i < SHORT_COPIES; i++)
      void'(send_copy(stream_pasid, stream_src + 256 * i, stream_dst + 256 * i, 256));
    wait_idle(40000, "short copies");
    $display("FIGURE short_copy_lines_in_flight %0d", max_in_flight);
    if (max_in_flight != expected)
      fail($sformatf("copies of four lines reached %0d reads in flight, expected %0d", max_in_flight, expected));
  endtask

  // Long hit copies with one read in four returned after the slice's longest latency and the rest at once.
  // A late return holds every staging slot allocated after it, so 128 slots bound the rate at 128 / (R + 5)
  // lines a cycle, and the tracker at TRACKER_DEPTH over the mean round trip.
  task automatic test_mixed_latency();
    int staging_bound, tracker_bound, rate, slowest;
    warm_stream_pages();
    slice.latency_min = 2;
    slice.latency_max = 4;
    slice.slow_every = 4;
    slice.slow_latency = SLICE_MAX_READ_LATENCY;
    round_trip_sum = 0;
    round_trips = 0;
    round_trip_max = 0;
    start_measuring();
    stream_copies(4, 11500, 12500);
    wait_idle(40000, "mixed latency traffic");
    measuring = 0;
    if (measured_lines <= 1 || round_trips == 0) begin
      fail("mixed latency traffic wrote no lines");
      return;
    end
    rate = (measured_lines * 1000) / measured_cycles();
    slowest = round_trip_max - 3;
    staging_bound = (STAGING_LINES * 1000) / (slowest + 5);
    tracker_bound = (TRACKER_DEPTH * 1000 * round_trips) / round_trip_sum;
    $display("FIGURE mixed_lines_per_kcycle %0d", rate);
    $display("mixed_latency: %0d lines in %0d cycles, slowest return %0d cycles, staging bound %0d and tracker bound %0d lines per kcycle",
             measured_lines, measured_cycles(), slowest, staging_bound, tracker_bound);
    if (rate * 4 < 3 * ((staging_bound < tracker_bound) ? staging_bound : tracker_bound))
      fail($sformatf("mixed latency traffic wrote %0d lines per kcycle, under 75%% of the lower bound", rate));
  endtask

  // Directed shapes, rejects, limits and contexts
  int copy_reserved0 [5] = '{4, 7, 76, 100, 127};
  int copy_reserved1 [4] = '{57, 63, 121, 127};
  int unknown_opcodes [4] = '{0, 4, 7, 15};
  int limits_reserved [4] = '{4, 31, 64, 127};
  int inval_reserved [4] = '{6, 7, 89, 127};
  int edge_offsets [5] = '{0, 1, 63, 64, 4095};

  task automatic test_copies();
    pasid_t pasid = 20'h0C0DE;
    logic [63:0] src = 64'h0000_1000_0000;
    logic [63:0] dst = 64'h0000_2000_0000;
    packet_state a, b;
    map_range(pasid, src, 16 * 4096);
    map_range(pasid, dst, 16 * 4096);

    // reserved bits of a copy descriptor
    $display("%0t copies: reserved bits and unknown opcodes", $time);
    foreach (copy_reserved0[i]) begin
      logic [127:0] beat0 = copy_beat0(new_tag(), pasid, 32'd64);
      beat0[copy_reserved0[i]] = 1'b1;
      void'(queue_packet(beat0, copy_beat1(src[56:0], dst[56:0])));
    end
    foreach (copy_reserved1[i]) begin
      logic [127:0] beat1 = copy_beat1(src[56:0], dst[56:0]);
      beat1[copy_reserved1[i]] = 1'b1;
      void'(queue_packet(copy_beat0(new_tag(), pasid, 32'd64), beat1));
    end
    foreach (unknown_opcodes[i]) begin
      logic [127:0] beat0 = copy_beat0(new_tag(), pasid, 32'd64);
      beat0[3:0] = unknown_opcodes[i];
      void'(queue_packet(beat0));
    end

    // reserved bits and bad fields of a limits packet
    foreach (limits_reserved[i]) begin
      logic [127:0] beat0 = limits_beat(new_tag(), 8, 32'h1000);
      beat0[limits_reserved[i]] = 1'b1;
      void'(queue_packet(beat0));
    end
    void'(send_limits(0, 32'h1000));
    void'(send_limits(65, 32'h1000));
    void'(send_limits(127, 32'h1000));
    void'(send_limits(8, 32'h0));

    // reserved bits and unused fields of an invalidation
    foreach (inval_reserved[i]) begin
      logic [127:0] beat0 = invalidation_beat(new_tag(), 2, pasid, vpn_t'(src >> 12));
      beat0[inval_reserved[i]] = 1'b1;
      void'(queue_packet(beat0));
    end
    void'(queue_packet(invalidation_beat(new_tag(), 0, pasid, '0)));
    void'(queue_packet(invalidation_beat(new_tag(), 0, '0, vpn_t'(src >> 12))));
    void'(queue_packet(invalidation_beat(new_tag(), 1, pasid, vpn_t'(src >> 12))));
    void'(queue_packet(invalidation_beat(new_tag(), 3, '0, '0)));
    wait_idle(4000, "rejects");

    // maximum length, applied to the descriptors that follow
    $display("%0t copies: maximum length", $time);
    void'(send_limits(64, 32'h1234));
    void'(send_copy(pasid, src + 3, dst + 5, 64'h1234));
    void'(send_copy(pasid, src + 3, dst + 5, 64'h1235));
    void'(send_limits(64, 32'h1235));
    void'(send_copy(pasid, src + 3 + 64'h2000, dst + 64'h2005, 64'h1235));
    void'(send_limits(64, 32'h1));
    void'(send_copy(pasid, src + 64'h6077, dst + 64'h603F, 1));
    void'(send_copy(pasid, src + 64'h6077, dst + 64'h603F, 2));
    void'(send_limits(64, 32'hFFFF_FFFF));
    wait_idle(10000, "maximum length");

    // full-width length, ended by a source fault in its third chunk
    begin
      logic [63:0] far_src = 64'h0000_3000_0010;
      logic [63:0] far_dst = 64'h0000_4000_0030;
      map_range(pasid, far_src, 2 * 4096);
      map_range(pasid, far_dst, 4 * 4096);
      void'(send_copy(pasid, far_src, far_dst, 64'hFFFF_FFFF));
      wait_idle(10000, "full-width length");
    end

    // one-byte copies at line and page edges
    $display("%0t copies: one byte, aligned and page crossing", $time);
    foreach (edge_offsets[i])
      void'(send_copy(pasid, src + 4096 * 4 + edge_offsets[(i + 2) % 5], dst + 4096 * 4 + edge_offsets[i], 1));
    wait_idle(4000, "one-byte copies");
    void'(send_copy(pasid, src, dst, 4 * 4096));
    void'(send_copy(pasid, src + 4 * 4096 + 64'h0F00, dst + 5 * 4096 + 64'h0040, 64'h1300));
    void'(send_copy(pasid, src + 8 * 4096 + 64'h0040, dst + 8 * 4096 + 64'h0F00, 64'h1300));
    wait_idle(10000, "page-crossing copies");

    // two copies write different bytes of one destination line
    $display("%0t copies: shared destination line", $time);
    a = send_copy(pasid, src + 64'h9000, dst + 64'hB000, 64'h11E);
    b = send_copy(pasid, src + 64'h9A07, dst + 64'hB11E, 64'hE2);
    wait_idle(4000, "shared destination line");
    for (int i = 0; i < 64; i++) begin
      logic [63:0] byte_va = dst + 64'hB100 + i;
      logic [63:0] from = (i < 30) ? src + 64'h9100 + i : src + 64'h9A07 + (byte_va - (dst + 64'hB11E));
      if (memory_byte({frame_of(pasid, byte_va), byte_va[11:0]}) != memory_byte({frame_of(pasid, from), from[11:0]}))
        fail($sformatf("shared destination line byte %0d holds %0h", i,
                       memory_byte({frame_of(pasid, byte_va), byte_va[11:0]})));
    end

    // every context busy, records held back
    $display("%0t copies: contexts full", $time);
    hold_cpl_ready = 1;
    for (int i = 0; i < CONTEXTS + 3; i++) void'(send_copy(pasid, src + 64'hC000 + 128 * i, dst + 64'hC000 + 128 * i, 70));
    wait_cycles(600);
    if (contexts_busy != CONTEXTS) fail($sformatf("%0d copies accepted with records held back", contexts_busy));
    if (send_queue.size() + (sending != null) != 3)
      fail($sformatf("%0d descriptors still waiting, expected 3", send_queue.size() + (sending != null)));
    if (sending == null || beat != 1) fail("the descriptor that waits for a context is not held on its second beat");
    hold_cpl_ready = 0;
    wait_idle(4000, "contexts full");

    // in-flight limit, changed under a running copy
    $display("%0t copies: in-flight limits", $time);
    slice.latency_min = 40;
    slice.latency_max = 60;
    void'(send_limits(3, 32'hFFFF_FFFF));
    a = send_copy(pasid, src + 64'h0123, dst + 64'hD000, 64'h1F00);
    b = send_copy(pasid, src + 64'h5000, dst + 64'hF100, 64'h0E00);
    wait_written(a, 8);
    void'(send_limits(1, 32'hFFFF_FFFF));
    wait_written(a, 16);
    void'(send_limits(64, 32'hFFFF_FFFF));
    wait_idle(20000, "in-flight limits");

    // limit lowered far below the reads that a running copy has in flight
    slice.latency_min = 100;
    slice.latency_max = 110;
    a = send_copy(pasid, src + 64'h0240, dst + 64'hD000 + 64'h11, 64'h2600);
    while (a.reads_issued < 20) @(posedge clk);
    $display("%0t copies: limit 2 sent with %0d reads in flight", $time, a.inflight);
    void'(send_limits(2, 32'hFFFF_FFFF));
    wait_written(a, 100);
    void'(send_limits(64, 32'hFFFF_FFFF));
    wait_idle(20000, "limit under a running copy");
    quiet_environment();

    // DR-5, write permission only for write requests
    $display("%0t copies: write permission from write requests", $time);
    mmu.write_only_on_write = 1;
    mmu.write_latency_extra = 40;
    begin
      pasid_t other = 20'h0C0DF;
      logic [63:0] page_p = 64'h0000_5002_1000;
      logic [63:0] page_q = 64'h0000_5002_2000;
      logic [63:0] page_r = 64'h0000_5002_3000;
      logic [63:0] page_s = 64'h0000_5002_4000;
      logic [63:0] page_t = 64'h0000_5002_5000;
      logic [63:0] page_u = 64'h0000_5002_6000;
      int waited = 0;
      map_range(other, page_p, 4096);
      map_range(other, page_q, 4096);
      map_range(other, page_r, 4096);
      map_range(other, page_s, 4096);
      map_range(other, page_t, 4096);
      map_range(other, page_u, 4096);
      void'(send_copy(other, page_p + 64'h100, page_p + 64'h800, 64'h400));
      wait_idle(4000, "same-page copy");
      void'(send_copy(other, page_q + 64'h40, page_r + 64'h80, 64'h300));
      wait_idle(4000, "read of q");
      void'(send_copy(other, page_s + 64'h10, page_q + 64'h200, 64'h300));
      wait_idle(4000, "write of q");
      if (mmu.write_count(other, page_p >> 12) != 1)
        fail($sformatf("%0d write requests for the same-page copy's page", mmu.write_count(other, page_p >> 12)));
      if (mmu.write_count(other, page_q >> 12) != 1)
        fail($sformatf("%0d write requests for the page read first and written later",
                       mmu.write_count(other, page_q >> 12)));

      // hold a read request for t at the MMU and miss on t as a destination meanwhile
      $display("%0t copies: write miss while a read request for the page is outstanding", $time);
      mmu.page_latency[page_key(other, page_t >> 12)] = 120;
      void'(send_copy(other, page_t + 64'h40, page_r + 64'h400, 64'h300));
      while (mmu.read_count(other, page_t >> 12) == 0 && waited < 2000) begin @(posedge clk); waited++; end
      if (mmu.read_count(other, page_t >> 12) == 0) fail("no read request for the page that the first copy reads");
      void'(send_copy(other, page_u + 64'h10, page_t + 64'h800, 64'h300));
      wait_idle(4000, "write of a page under its read request");
      mmu.page_latency.delete(page_key(other, page_t >> 12));
      if (mmu.write_count(other, page_t >> 12) != 1)
        fail($sformatf("%0d write requests for the page written under its read request",
                       mmu.write_count(other, page_t >> 12)));
    end
    quiet_environment();
    iotlb_replacement();
  endtask

  // Read pages A to E of one IOTLB set in a fixed order, one copy at a time, and check which reads miss.
  // A to D fill the set. The hit on A points the tree at C, so E replaces C, and the hits on B, D and A
  // then point it at E, which C replaces. True LRU would replace B for E, and FIFO would replace A.
  task automatic iotlb_replacement();
    pasid_t pasid = 20'h0C0E0;
    logic [63:0] partner = 64'h0000_6001_0000;
    logic [63:0] warm = 64'h0000_6001_1000;
    int order [11] = '{0, 1, 2, 3, 0, 4, 1, 3, 0, 2, 4};
    bit misses [11] = '{1, 1, 1, 1, 0, 1, 0, 0, 0, 1, 1};
    string names = "ABCDE";
    $display("%0t copies: IOTLB replacement in one set", $time);
    for (int k = 0; k < 5; k++) map_range(pasid, set_page(k), 4096);
    map_range(pasid, partner, 4096);
    map_range(pasid, warm, 4096);
    void'(send_invalidation(0));
    void'(send_copy(pasid, warm, partner, 64));
    wait_idle(4000, "empty IOTLB and a warm destination");

    foreach (order[i]) begin
      logic [63:0] page = set_page(order[i]);
      int requests = mmu.requests;
      int reads = mmu.read_count(pasid, page >> 12);
      void'(send_copy(pasid, page + 64 * i, partner + 64 * i, 64));
      wait_idle(4000, "replacement step");
      if (mmu.requests - requests != int'(misses[i]) || mmu.read_count(pasid, page >> 12) - reads != int'(misses[i]))
        fail($sformatf("replacement step %0d: page %c made %0d MMU requests, expected %0d", i, names[order[i]],
                       mmu.requests - requests, misses[i]));
    end
  endtask

  // Page k of IOTLB set 0x2A
  function automatic logic [63:0] set_page(int k);
    return 64'h0000_6002_A000 + SET_STRIDE * k;
  endfunction

  // A 64-byte copy inside each page, so that one IOTLB entry serves both its lookups. No two pages of one
  // set are in flight together, so the pages of a set are looked up in the order given. Gives the MMU
  // requests that each page's copy made.
  task automatic touch_pages(pasid_t pasid, logic [63:0] pages [$], int round, ref int made [$]);
    int first = 0;
    logic [63:0] offset = 64 * (round % 16);
    made.delete();
    while (first < pages.size()) begin
      int last = first;
      bit busy [int];
      int requests_before [$];
      while (last < pages.size() && !busy.exists(iotlb_set(pages[last] >> 12))) begin
        busy[iotlb_set(pages[last] >> 12)] = 1;
        last++;
      end
      for (int i = first; i < last; i++) begin
        requests_before.push_back(mmu.read_count(pasid, pages[i] >> 12) + mmu.write_count(pasid, pages[i] >> 12));
        void'(send_copy(pasid, pages[i] + offset, pages[i] + 64'h800 + offset, 64));
      end
      wait_idle(20000, "copies inside their pages");
      for (int i = first; i < last; i++)
        made.push_back(mmu.read_count(pasid, pages[i] >> 12) + mmu.write_count(pasid, pages[i] >> 12)
                       - requests_before[i - first]);
      first = last;
    end
  endtask

  // Sets of the IOTLB as the interface's replacement rule fills them
  typedef struct {
    vpn_t way_page [IOTLB_WAYS];
    bit   way_valid [IOTLB_WAYS];
    bit [2:0] tree;
  } set_model_t;

  set_model_t set_model [IOTLB_SETS];

  function automatic void clear_set_model();
    foreach (set_model[s]) foreach (set_model[s].way_valid[w]) set_model[s].way_valid[w] = 0;
  endfunction

  // Look up a page as a copy inside it does, and give 1 when that takes an MMU request
  function automatic bit model_touch(vpn_t vpn);
    int s = iotlb_set(vpn);
    int way = -1;
    bit miss = 0;
    foreach (set_model[s].way_valid[w])
      if (set_model[s].way_valid[w] && set_model[s].way_page[w] == vpn) way = w;
    for (int w = 0; w < IOTLB_WAYS && way < 0; w++)
      if (!set_model[s].way_valid[w]) way = w;
    if (way < 0) way = set_model[s].tree[0] ? 2 + set_model[s].tree[2] : set_model[s].tree[1];
    if (!set_model[s].way_valid[way] || set_model[s].way_page[way] != vpn) miss = 1;
    set_model[s].way_valid[way] = 1;
    set_model[s].way_page[way] = vpn;

    // point the tree away from the way
    set_model[s].tree[0] = way < 2;
    if (way < 2) set_model[s].tree[1] = way == 0;
    else set_model[s].tree[2] = way == 2;
    return miss;
  endfunction

  // 512 pages, four in each of 128 sets or eight in each of 64, translated twice in the same order. Every
  // page of the second pass that is still resident translates without an MMU request.
  localparam int REACH_PAGES = 512;

  task automatic test_reach();
    pasid_t pasid = 20'hB0C01;
    logic [63:0] base = 64'h0000_3800_0000;
    logic [63:0] pages [$];
    int made [$];
    int resident = 0;
    int expected = 0;
    int wrong = 0;
    $display("%0t reach: %0d pages, %0d in each of %0d IOTLB sets", $time, REACH_PAGES, REACH_PAGES / IOTLB_SETS,
             IOTLB_SETS);
    for (int i = 0; i < REACH_PAGES; i++) pages.push_back(base + 4096 * i);
    map_range(pasid, base, REACH_PAGES * 4096);
    void'(send_invalidation(0));
    wait_idle(4000, "empty IOTLB");
    clear_set_model();

    for (int pass = 0; pass < 2; pass++) begin
      touch_pages(pasid, pages, pass, made);
      foreach (pages[i]) begin
        bit miss = model_touch(pages[i] >> 12);
        if (made[i] != int'(miss)) begin
          if (wrong < 8)
            fail($sformatf("reach pass %0d: page %0h in set %0d made %0d MMU requests, expected %0d", pass + 1,
                           pages[i], iotlb_set(pages[i] >> 12), made[i], miss));
          wrong++;
        end
        if (pass == 1 && made[i] == 0) resident++;
        if (pass == 1 && !miss) expected++;
      end
    end
    if (wrong > 8) fail($sformatf("reach: %0d pages made another number of MMU requests than the model of the sets", wrong));
    $display("FIGURE resident_pages %0d", resident);
    $display("reach: %0d of %0d pages translated again without an MMU request, %0d expected", resident,
             REACH_PAGES, expected);
    if (resident > IOTLB_SETS * IOTLB_WAYS)
      fail($sformatf("reach: %0d pages resident in an IOTLB of %0d entries", resident, IOTLB_SETS * IOTLB_WAYS));
  endtask

  // DR-6: an uncorrectable word while a later chunk of the copy waits on the MMU.
  // The copy's record is held with 31 others until the next descriptor waits for a context, then one
  // record is let out, so a record sent too early hands exactly this copy's context to that descriptor.
  task automatic abort_with_chunk_parked(int chunks, int bad_chunk);
    pasid_t pasid = 20'h6E6E0 + chunks;
    logic [63:0] a_src = 64'h0000_0700_0000;
    logic [63:0] a_dst = 64'h0000_0801_0000;
    logic [63:0] scratch = 64'h0000_0902_0000;
    logic [63:0] small_src = 64'h0000_0A03_0000;
    logic [63:0] small_dst = 64'h0000_0A03_1000;
    logic [63:0] next_src = 64'h0000_0A03_2000;
    logic [63:0] next_dst = 64'h0000_0A03_3000;
    logic [63:0] bad_va = a_src + 4096 * bad_chunk + 64'h800;
    packet_state a, c;
    packet_state blockers [$];

    $display("%0t errors: uncorrectable word in chunk %0d of %0d, last chunk parked on the MMU", $time,
             bad_chunk + 1, chunks);
    map_range(pasid, a_src, 4096 * chunks);
    map_range(pasid, a_dst, 4096 * (chunks - 1));
    map_range(pasid, scratch, 4096 * chunks);
    map_range(pasid, small_src, 2 * 4096);
    map_range(pasid, next_src, 2 * 4096);

    // warm every page but the last destination page
    void'(send_copy(pasid, a_src, scratch, 4096 * chunks));
    wait_idle(20000, "warm-up of the source");
    void'(send_copy(pasid, scratch, a_dst, 4096 * (chunks - 1)));
    void'(send_copy(pasid, small_src, small_dst, 64));
    void'(send_copy(pasid, next_src, next_dst, 64));
    wait_idle(20000, "warm-up of the destination");
    map_range(pasid, a_dst + 4096 * (chunks - 1), 4096);

    // double-bit error in word 3 of a line in the middle of the bad chunk
    add_flip(pa_line_of(pasid, bad_va), 3, 5);
    add_flip(pa_line_of(pasid, bad_va), 3, 17);

    mmu.hold_ready = 1;
    hold_cpl_ready = 1;
    a = send_copy(pasid, a_src, a_dst, 4096 * chunks);
    while (sending != null || send_queue.size() != 0) @(posedge clk);
    wait_written(a, (4096 * bad_chunk + 64'h800) / 64);
    wait_cycles(60);

    // fill the other contexts with copies whose records wait
    for (int i = 0; i < CONTEXTS - 1; i++) blockers.push_back(send_copy(pasid, small_src + 64 * i, small_dst + 64 * i, 40));
    foreach (blockers[i]) wait_written(blockers[i], 1);
    wait_cycles(60);
    c = send_copy(pasid, next_src + 64'h10, next_dst + 64'h20, 64'h7D0);
    wait_cycles(40);
    if (sending != c) fail("the next descriptor did not wait for a context");

    // let one record out, then the parked chunk's translation
    release_records = 1;
    while (release_records != 0) @(posedge clk);
    $display("%0t errors: record let out first: %s, the aborted copy %s", $time, last_record.describe(),
             a.ended ? "has sent its record" : "still waits for its parked chunk");
    wait_cycles(200);
    mmu.hold_ready = 0;
    wait_cycles(400);
    release_records = -1;
    hold_cpl_ready = 0;
    wait_idle(20000, "abort with a parked chunk");
    if (!c.record_taken) fail("the next copy did not finish");
    flip_mask.delete();
    quiet_environment();
  endtask

  // Translation faults in mid-copy, answered late by the MMU
  task automatic late_faults();
    pasid_t pasid = 20'h6F001;
    logic [63:0] src = 64'h0000_0B00_0000;
    logic [63:0] dst = 64'h0000_0C00_0000;
    $display("%0t errors: translation faults in mid-copy", $time);
    mmu.latency_min = 150;
    mmu.latency_max = 240;
    map_range(pasid, src, 3 * 4096);
    map_range(pasid, src + 4 * 4096, 4 * 4096);
    map_range(pasid, src + 9 * 4096, 4096, 2'b10);
    map_range(pasid, dst, 2 * 4096);
    map_range(pasid, dst + 3 * 4096, 6 * 4096);
    map_range(pasid, dst + 11 * 4096, 2 * 4096);
    map_range(pasid, dst + 13 * 4096, 4096, 2'b01);
    map_range(pasid, dst + 14 * 4096, 3 * 4096);
    void'(send_copy(pasid, src + 64'h10, dst + 64'h3020, 64'h4000));
    void'(send_copy(pasid, src + 64'h4200, dst + 64'h8000, 64'h1000));
    void'(send_copy(pasid, src + 64'h0300, dst + 64'h40, 64'h2400));
    void'(send_copy(pasid, src + 64'h6100, dst + 64'hBF00, 64'h1400));
    void'(send_copy(pasid, src + 64'h7F00, dst + 64'hE010, 64'h1100));
    void'(send_copy(pasid, src + 64'h9010, dst + 64'h10040, 64'h200));
    wait_idle(40000, "late faults");
    quiet_environment();
  endtask

  // Copies that meet an uncorrectable word and a translation fault, and report the one in the earlier chunk
  task automatic expect_status(packet_state p, int status, string shape);
    wait_taken(p);
    if (p.unpredictable || p.status != status)
      fail($sformatf("testbench scenario error: %s (%s) is predicted %s, not %s", p.describe(), shape,
                     p.unpredictable ? p.reason : status_name(p.status), status_name(status)));
  endtask

  task automatic failures_in_chunk_order();
    pasid_t pasid = 20'h6F101;
    logic [63:0] src [5];
    logic [63:0] dst [5];
    packet_state p [5];
    $display("%0t errors: an uncorrectable word and a translation fault in one copy", $time);
    mmu.latency_min = 20;
    mmu.latency_max = 60;
    for (int i = 0; i < 5; i++) begin
      src[i] = 64'h0000_0B40_0000 + 64'h10_0000 * i;
      dst[i] = 64'h0000_0C40_0000 + 64'h10_0000 * i;
    end

    // uncorrectable word in chunk 2 of 4, destination fault in chunk 3
    map_range(pasid, src[0], 4 * 4096);
    map_range(pasid, dst[0], 2 * 4096);
    add_flip(pa_line_of(pasid, src[0] + 64'h1800), 2, 3);
    add_flip(pa_line_of(pasid, src[0] + 64'h1800), 2, 50);
    p[0] = send_copy(pasid, src[0] + 64'h10, dst[0] + 64'h20, 64'h3000);

    // uncorrectable word in a line that chunk 1 reads, in bytes of chunk 2 alone, which has no destination page
    map_range(pasid, src[1], 4096);
    map_range(pasid, dst[1], 4096);
    add_flip(pa_line_of(pasid, src[1] + 64'h200), 5, 7);
    add_flip(pa_line_of(pasid, src[1] + 64'h200), 5, 33);
    add_flip(pa_line_of(pasid, src[1] + 64'h140), 0, 70);
    p[1] = send_copy(pasid, src[1] + 64'h120, dst[1] + 64'hF00, 64'h200);

    // the same with a source fault on the second source page of chunk 2
    map_range(pasid, src[2], 4096);
    map_range(pasid, dst[2], 2 * 4096);
    add_flip(pa_line_of(pasid, src[2] + 64'h200), 6, 0);
    add_flip(pa_line_of(pasid, src[2] + 64'h200), 6, 71);
    p[2] = send_copy(pasid, src[2] + 64'h120, dst[2] + 64'hF00, 64'h1100);

    // uncorrectable check bits in a word that chunk 1 uses from the line it shares with chunk 2, which has a
    // source fault
    map_range(pasid, src[3], 4096);
    map_range(pasid, dst[3], 2 * 4096);
    add_flip(pa_line_of(pasid, src[3] + 64'h200), 2, 65);
    add_flip(pa_line_of(pasid, src[3] + 64'h200), 2, 70);
    p[3] = send_copy(pasid, src[3] + 64'h120, dst[3] + 64'hF00, 64'h1100);

    // uncorrectable word in chunk 1, chunk 2 faults on its source and its destination
    map_range(pasid, src[4], 4096);
    map_range(pasid, dst[4], 4096);
    add_flip(pa_line_of(pasid, src[4] + 64'h400), 1, 10);
    add_flip(pa_line_of(pasid, src[4] + 64'h400), 1, 68);
    p[4] = send_copy(pasid, src[4] + 64'h40, dst[4] + 64'h40, 64'h1800);

    expect_status(p[0], STATUS_UNCORRECTABLE, "error before a destination fault");
    expect_status(p[1], STATUS_DESTINATION_FAULT, "error only in the faulting chunk's bytes");
    expect_status(p[2], STATUS_SOURCE_FAULT, "error only in the faulting chunk's bytes");
    expect_status(p[3], STATUS_UNCORRECTABLE, "error before a source fault");
    expect_status(p[4], STATUS_UNCORRECTABLE, "error before a chunk that faults twice");
    wait_idle(20000, "errors and faults");
    flip_mask.delete();
    quiet_environment();
  endtask

  // A single-bit error in each of the 72 bits of every word, each corrected
  task automatic single_bit_errors();
    pasid_t pasid = 20'h6F201;
    logic [63:0] src = 64'h0000_3000_0000;
    logic [63:0] dst = 64'h0000_3010_0000;
    packet_state p;
    $display("%0t errors: a single-bit error in each bit of every word", $time);
    map_range(pasid, src, 2 * 4096);
    map_range(pasid, dst, 2 * 4096);

    // flip bit b of every word of line b
    for (int b = 0; b < 72; b++)
      for (int w = 0; w < 8; w++) add_flip(pa_line_of(pasid, src + 64 * b), w, b);
    p = send_copy(pasid, src, dst, 72 * 64);
    expect_status(p, STATUS_DONE, "single-bit errors only");
    wait_idle(20000, "single-bit errors");
    flip_mask.delete();
    quiet_environment();
  endtask

  // An uncorrectable word that stops a copy while its second chunk is looked up again after a miss. The bad
  // line moves along the first chunk from copy to copy, so that for some copies the stop lands inside that
  // lookup. Chunks of later copies then wait behind held line writes, and each must still be read and
  // written once.
  task automatic abort_during_lookup();
    pasid_t pasid = 20'h6F301;
    logic [63:0] src_area = 64'h0000_3100_0000;
    logic [63:0] dst_area = 64'h0000_3200_0000;
    logic [63:0] fill_src = 64'h0000_3300_0000;
    logic [63:0] fill_dst = 64'h0000_3310_0000;
    int quiet = 0;
    $display("%0t errors: uncorrectable word while the next chunk is looked up", $time);

    // move the bad line along the first chunk, with a fixed MMU latency
    mmu.latency_min = 8;
    mmu.latency_max = 8;
    for (int n = 0; n < 64; n++) begin
      logic [63:0] src = src_area + 64'h4000 * n;
      logic [63:0] dst = dst_area + 64'h4000 * n;
      logic [63:0] bad_va = src + 64'h800 + 64 * n;
      map_range(pasid, src, 2 * 4096);
      map_range(pasid, dst, 2 * 4096);
      add_flip(pa_line_of(pasid, bad_va), 0, 3);
      add_flip(pa_line_of(pasid, bad_va), 0, 50);
      void'(send_copy(pasid, src + 64'h800, dst, 64'h1040));
      wait_idle(4000, "uncorrectable word during a lookup");
    end
    flip_mask.delete();
    quiet_environment();

    // warm the pages, then hold line writes until the reads stop
    map_range(pasid, fill_src, 10 * 4096);
    map_range(pasid, fill_dst, 10 * 4096);
    void'(send_copy(pasid, fill_src, fill_dst, 10 * 4096));
    wait_idle(8000, "warm-up");
    slice.hold_write_ready = 1;
    for (int i = 0; i < 10; i++)
      void'(send_copy(pasid, fill_src + 4096 * i + 64'h10, fill_dst + 4096 * i + 64'h30, 64'hF00));
    while (quiet < 200) begin
      int reads = slice.reads_accepted;
      @(posedge clk);
      quiet = (slice.reads_accepted == reads) ? quiet + 1 : 0;
    end
    slice.hold_write_ready = 0;
    wait_idle(8000, "chunks queued behind held line writes");
    quiet_environment();
  endtask

  task automatic test_errors();
    single_bit_errors();
    clean_slate();
    abort_during_lookup();
    clean_slate();
    abort_with_chunk_parked(2, 0);
    clean_slate();
    abort_with_chunk_parked(5, 3);
    clean_slate();
    late_faults();
    clean_slate();
    failures_in_chunk_order();
  endtask

  // Invalidations of every scope while copies run
  task automatic invalidate_under_traffic(int scope);
    pasid_t pasid = 20'h7A000 + scope;
    logic [63:0] src = 64'h0000_0D00_0000 + 64'h100_0000 * scope;
    logic [63:0] dst = 64'h0000_0E00_0000 + 64'h100_0000 * scope;
    packet_state x, y;
    $display("%0t inval: scope %0d under traffic", $time, scope);
    map_range(pasid, src, 8 * 4096);
    map_range(pasid, dst, 8 * 4096);
    map_range(20'h7A0F0, src, 8 * 4096);
    map_range(20'h7A0F0, dst, 8 * 4096);
    slice.latency_min = 6;
    slice.latency_max = 30;
    x = send_copy(pasid, src + 64'h80, dst + 64'h40, 6 * 4096);
    y = send_copy(20'h7A0F0, src + 64'h100, dst + 64'h1000, 4 * 4096);
    wait_written(x, 70);

    // remap a page not yet written, and one of the source
    remap(pasid, (dst + 5 * 4096) >> 12, new_frame());
    remap(pasid, (src + 4 * 4096) >> 12, new_frame());
    if (scope != 1) remap(20'h7A0F0, (dst + 4 * 4096) >> 12, new_frame());
    void'(send_invalidation(scope, (scope == 0) ? '0 : pasid, (scope == 2) ? (dst + 5 * 4096) >> 12 : '0));
    if (scope == 2) void'(send_invalidation(2, pasid, (src + 4 * 4096) >> 12));
    if (scope == 2) void'(send_invalidation(2, 20'h7A0F0, (dst + 4 * 4096) >> 12));
    wait_idle(40000, "invalidation under traffic");

    // copy again through the new frames
    void'(send_copy(pasid, src + 64'h3000, dst + 64'h5000, 64'h1800));
    wait_idle(10000, "copy after the invalidation");
    quiet_environment();
  endtask

  // DR-3: a response held over a page invalidation carries the old frame
  task automatic stale_response();
    pasid_t pasid = 20'h7B001;
    logic [63:0] src = 64'h0000_0F10_0000;
    logic [63:0] dst = 64'h0000_0F20_5000;
    page_key_t page = page_key(pasid, dst >> 12);
    packet_state x;
    int waited = 0;
    $display("%0t inval: stale response over a page invalidation", $time);
    map_range(pasid, src, 4096);
    void'(send_copy(pasid, src, src + 64'h800, 64));
    wait_idle(4000, "warm source");
    map_range(pasid, dst, 4096);
    mmu.page_latency[page] = 240;
    x = send_copy(pasid, src + 64'h10, dst + 64'h30, 64'h700);
    while (mmu.write_count(pasid, dst >> 12) == 0 && waited < 4000) begin @(posedge clk); waited++; end
    mmu.page_latency.delete(page);
    remap(pasid, dst >> 12, new_frame());
    void'(send_invalidation(2, pasid, dst >> 12));
    wait_idle(10000, "stale response");
    if (mmu.write_count(pasid, dst >> 12) != 2)
      fail($sformatf("%0d write requests for the page, expected the stale one and one more",
                     mmu.write_count(pasid, dst >> 12)));
    quiet_environment();
  endtask

  // A chunk whose destination hit and whose source missed, with the destination invalidated while it waits
  task automatic held_destination_translation();
    pasid_t pasid = 20'h7C001;
    logic [63:0] src = 64'h0000_0F30_7000;
    logic [63:0] dst = 64'h0000_0F40_8000;
    logic [63:0] other = 64'h0000_0F50_9000;
    page_key_t page = page_key(pasid, src >> 12);
    int waited = 0;
    $display("%0t inval: destination hit while the source misses", $time);
    map_range(pasid, other, 4096);
    map_range(pasid, dst, 4096);
    void'(send_copy(pasid, other, dst + 64'hF00, 64'h80));
    wait_idle(4000, "warm destination");
    map_range(pasid, src, 4096);
    mmu.page_latency[page] = 240;
    void'(send_copy(pasid, src + 64'h40, dst + 64'h100, 64'hA00));
    while (mmu.read_count(pasid, src >> 12) == 0 && waited < 4000) begin @(posedge clk); waited++; end
    mmu.page_latency.delete(page);
    remap(pasid, dst >> 12, new_frame());
    void'(send_invalidation(2, pasid, dst >> 12));
    wait_idle(10000, "held destination translation");
    quiet_environment();
  endtask

  // An invalidation of one PASID while a copy of that PASID streams, with one page of it and one page of
  // another PASID resident in every IOTLB set. Copies sent right behind the invalidation use pages of the
  // last sets that it walks, and must wait for the walk. Afterwards every page of the first PASID
  // misses once and every page of the other still hits.
  localparam int WALK_FOLLOWERS = 8;

  task automatic invalidate_pasid_walk();
    pasid_t gone = 20'h7F001;
    pasid_t kept = 20'h7F002;
    logic [63:0] gone_base = 64'h0000_2400_0000;
    logic [63:0] kept_base = 64'h0000_2500_0000;
    logic [63:0] stream_from = 64'h0000_2600_0000;
    logic [63:0] stream_to = 64'h0000_2600_0000 + 16 * 4096;
    logic [63:0] gone_pages [$];
    logic [63:0] kept_pages [$];
    logic [63:0] early_pages [$];
    packet_state followers [$];
    packet_state streaming, inval;
    int made [$];
    int waited = 0;
    $display("%0t inval: one PASID over a walk of %0d sets, under traffic", $time, IOTLB_SETS);
    for (int i = 0; i < IOTLB_SETS; i++) begin
      gone_pages.push_back(gone_base + 4096 * i);
      kept_pages.push_back(kept_base + 4096 * i);
    end
    map_range(gone, gone_base, IOTLB_SETS * 4096);
    map_range(kept, kept_base, IOTLB_SETS * 4096);
    map_range(gone, stream_from, 32 * 4096);
    void'(send_invalidation(0));
    wait_idle(4000, "empty IOTLB");

    // one page of each PASID in every set
    touch_pages(gone, gone_pages, 0, made);
    foreach (made[i])
      if (made[i] != 1) fail($sformatf("walk: page %0h made %0d MMU requests to fill, expected 1", gone_pages[i], made[i]));
    touch_pages(kept, kept_pages, 0, made);
    foreach (made[i])
      if (made[i] != 1) fail($sformatf("walk: page %0h made %0d MMU requests to fill, expected 1", kept_pages[i], made[i]));

    // a copy of the invalidated PASID streams, and every one of its pages gets a new frame
    slice.latency_min = 20;
    slice.latency_max = 40;
    streaming = send_copy(gone, stream_from + 64'h40, stream_to + 64'h80, 12 * 4096);
    wait_written(streaming, 100);
    for (int i = 0; i < IOTLB_SETS; i++) remap(gone, (gone_base >> 12) + i, new_frame());
    for (int i = 0; i < 32; i++) remap(gone, (stream_from >> 12) + i, new_frame());

    // the invalidation, then copies whose lookups fall inside its walk: pages of the last sets and pages
    // of the other PASID
    inval = send_invalidation(1, gone);
    for (int i = 0; i < WALK_FOLLOWERS; i++) begin
      logic [63:0] late = gone_pages[IOTLB_SETS - 1 - i];
      logic [63:0] other = kept_pages[IOTLB_SETS - 1 - i];
      followers.push_back(send_copy(gone, late + 64'h100, late + 64'h900, 64));
      followers.push_back(send_copy(kept, other + 64'h100, other + 64'h900, 64));
    end
    while (inval.accepted_cycle == 0 && waited < 4000) begin @(posedge clk); waited++; end
    while (followers[$].accepted_cycle == 0 && waited < 4000) begin @(posedge clk); waited++; end
    $display("%0t inval: %0d copies accepted %0d to %0d cycles after the invalidation", $time, followers.size(),
             followers[0].accepted_cycle - inval.accepted_cycle, followers[$].accepted_cycle - inval.accepted_cycle);
    if (streaming.ended) fail("testbench scenario error: the streaming copy ended before the invalidation");
    wait_idle(40000, "invalidation of one PASID");

    // every other page of the invalidated PASID misses once, and no page of the other PASID misses
    for (int i = 0; i < IOTLB_SETS - WALK_FOLLOWERS; i++) early_pages.push_back(gone_pages[i]);
    touch_pages(gone, early_pages, 1, made);
    foreach (made[i])
      if (made[i] != 1)
        fail($sformatf("walk: page %0h in set %0d of the invalidated PASID made %0d MMU requests after it, expected 1",
                       early_pages[i], iotlb_set(early_pages[i] >> 12), made[i]));
    touch_pages(kept, kept_pages, 1, made);
    foreach (made[i])
      if (made[i] != 0)
        fail($sformatf("walk: page %0h in set %0d of another PASID made %0d MMU requests after the invalidation, expected none",
                       kept_pages[i], iotlb_set(kept_pages[i] >> 12), made[i]));
    quiet_environment();
  endtask

  task automatic test_inval();
    invalidate_under_traffic(2);
    invalidate_under_traffic(1);
    invalidate_under_traffic(0);
    stale_response();
    held_destination_translation();
    invalidate_pasid_walk();
  endtask

  // No record, of the copy or of an invalidation, before the copy's last line write
  task automatic record_behind_last_write(bit with_invalidation, logic [63:0] length = 64'h9F0);
    pasid_t pasid = 20'h7D001;
    logic [63:0] src = 64'h0000_0F60_0000 + 64'h10_0000 * with_invalidation;
    logic [63:0] dst = 64'h0000_0F70_0000 + 64'h10_0000 * with_invalidation;
    packet_state x, inval;
    int reads;
    int waited = 0;
    $display("%0t ordering: line_wr_ready held with the last line of %0d bytes inside%s", $time, length,
             with_invalidation ? ", invalidation behind it" : "");
    map_range(pasid, src, 2 * 4096);
    map_range(pasid, dst, 2 * 4096);
    slice.latency_min = 20;
    slice.latency_max = 30;
    x = send_copy(pasid, src + 64'h0C4, dst + 64'h208, length);
    while (!running.size() && waited < 4000) begin @(posedge clk); waited++; end
    reads = total_reads(x);
    while (x.reads_issued < reads && waited < 8000) begin @(posedge clk); waited++; end
    slice.hold_write_ready = 1;
    while (x.inflight != 0 && waited < 8000) begin @(posedge clk); waited++; end
    if (with_invalidation) inval = send_invalidation(0);
    wait_cycles(100);
    if (x.ended) fail("copy record before its last line was written");
    if (with_invalidation && inval.record_taken) fail("invalidation record before the last line of a queued copy");
    slice.hold_write_ready = 0;
    wait_idle(4000, "record behind the last write");
    quiet_environment();
  endtask

  // PR-2: an invalidation marker behind a two-line copy whose lines fill the write head and its skid entry,
  // and a one-line copy behind the marker. line_wr_ready is released a swept number of cycles after the
  // invalidation is accepted, so the release lands before the marker reaches the full port, in that cycle
  // and in each of the cycles after it.
  localparam int MARKER_RELEASE_LAST = 40;

  task automatic marker_behind_full_write_port();
    pasid_t pasid = 20'h7E101;
    logic [63:0] src = 64'h0000_0FC0_0000;
    logic [63:0] dst = 64'h0000_0FD0_0000;
    $display("%0t ordering: an invalidation marker behind two held lines, line_wr_ready released 0 to %0d cycles after it",
             $time, MARKER_RELEASE_LAST);
    map_range(pasid, src, 2 * 4096);
    map_range(pasid, dst, 2 * 4096);
    void'(send_copy(pasid, src, dst, 64'h40));
    void'(send_copy(pasid, src + 4096, dst + 4096, 64'h40));
    wait_idle(4000, "warm-up");

    for (int delay = 0; delay <= MARKER_RELEASE_LAST; delay++) begin
      logic [63:0] offset = 64'h100 + 64'hC0 * delay;
      packet_state pair, marker, after;
      int waited = 0;
      int expected [3];

      // Fill the write head and the skid entry with the pair's two lines
      slice.hold_write_ready = 1;
      write_log.delete();
      logging_writes = 1;
      pair = send_copy(pasid, src + offset, dst + offset, 64'h80);
      while ((pair.reads_issued < 2 || pair.inflight != 0) && waited < 2000) begin @(posedge clk); waited++; end
      wait_cycles(30);

      // Queue the marker and a line behind it, then release the port
      marker = send_invalidation(2, 20'h7E1FF, 45'(delay));
      after = send_copy(pasid, src + offset + 64'h80, dst + offset + 64'h80, 64'h40);
      while (marker.accepted_cycle == 0 && waited < 4000) begin @(posedge clk); waited++; end
      while (cycle < marker.accepted_cycle + delay) @(posedge clk);
      slice.hold_write_ready = 0;
      wait_idle(4000, "marker behind a full write port");
      logging_writes = 0;

      // Check the order of the three line writes
      expected = '{pair.tag, pair.tag, after.tag};
      if (write_log.size() != 3 || write_log[0] != expected[0] || write_log[1] != expected[1]
          || write_log[2] != expected[2]) begin
        string order = "";
        foreach (write_log[i]) order = {order, $sformatf(" %0h", write_log[i])};
        fail($sformatf("release %0d cycles after the marker: line writes by tags%s, expected %0h %0h %0h", delay,
                       order, pair.tag, pair.tag, after.tag));
      end
      if (!marker.record_taken) fail($sformatf("release %0d cycles after the marker: no invalidation record", delay));
    end
  endtask

  // Line writes held while reads return at once, so the staging buffer fills and reads wait for slots
  task automatic staging_full();
    pasid_t pasid = 20'h7D101;
    logic [63:0] src = 64'h0000_0F80_0000;
    logic [63:0] dst = 64'h0000_0F90_0000;
    packet_state x;
    int reads_before;
    int quiet = 0;
    $display("%0t ordering: line_wr_ready held while a long copy reads", $time);
    map_range(pasid, src, 5 * 4096);
    map_range(pasid, dst, 5 * 4096);
    void'(send_copy(pasid, src + 4 * 4096, dst + 4 * 4096, 64'h40));
    void'(send_copy(pasid, src, dst + 4 * 4096 + 64'h100, 64'h40));
    wait_idle(4000, "warm-up");
    for (int i = 0; i < 4; i++) void'(send_copy(pasid, src + 4096 * i + 64'h10, dst + 4096 * i + 64'h30, 64'hF00));
    slice.hold_write_ready = 1;
    reads_before = slice.reads_accepted;
    while (quiet < 200) begin
      int reads = slice.reads_accepted;
      @(posedge clk);
      quiet = (slice.reads_accepted == reads) ? quiet + 1 : 0;
    end
    $display("%0t ordering: reads stopped after %0d line reads with no line write", $time,
             slice.reads_accepted - reads_before);
    slice.hold_write_ready = 0;
    wait_idle(8000, "staging buffer full");
    quiet_environment();
  endtask

  // Records of every kind wait behind a held completion port
  task automatic completion_queue_full();
    pasid_t pasid = 20'h7D201;
    logic [63:0] area = 64'h0000_0FA0_0000;
    int accepted = 0;
    $display("%0t ordering: completion port held under rejects, invalidations and copies", $time);
    map_range(pasid, area, 8 * 4096);
    hold_cpl_ready = 1;
    for (int i = 0; i < 48; i++) begin
      case (i % 4)
        0: void'(queue_packet(limits_beat(new_tag(), 0, 32'h100)));
        1: void'(send_invalidation(1, pasid));
        2: void'(send_copy(pasid, area + 64'h100 * i, area + 4 * 4096 + 64'h100 * i, 64'h90));
        default: begin
          logic [127:0] beat0 = copy_beat0(new_tag(), pasid, 32'd64);
          beat0[3:0] = 4'h8 + i % 8;
          void'(queue_packet(beat0));
        end
      endcase
    end
    wait_cycles(1500);
    $display("%0t ordering: %0d packets still wait with the completion port held", $time,
             send_queue.size() + (sending != null));
    hold_cpl_ready = 0;
    wait_idle(8000, "completion queue full");
  endtask

  // F-2: copy records built while an invalidation record holds the push, with the next copy's read of the
  // context table swept across the build
  task automatic records_beside_invalidation_record();
    pasid_t pasid = 20'h7E001;
    logic [63:0] src = 64'h0000_0FA0_0000;
    logic [63:0] dst = 64'h0000_0FB0_0000;
    $display("%0t ordering: copy records beside an invalidation record", $time);
    map_range(pasid, src, 8 * 4096);
    map_range(pasid, dst, 8 * 4096);
    void'(send_copy(pasid, src, dst, 8 * 4096));
    wait_idle(4000, "warm-up");
    for (int step = 0; step <= 32; step++) begin
      int delay = step - 8;
      logic [63:0] line = 64'h180 * step;

      // Hold the writes while a one-line and a four-line copy queue ahead of the invalidation marker
      slice.hold_write_ready = 1;
      void'(send_copy(pasid, src + line, dst + line, 64));
      wait_cycles(30);
      void'(send_copy(pasid, src + line + 64'h40, dst + line + 64'h40, 256));
      wait_cycles(30);
      void'(send_invalidation(2, 20'h7E0FF, 45'(step)));
      wait_cycles(30);

      // Release the writes and send the next copy a set number of cycles apart
      if (delay < 0) begin
        void'(send_copy(pasid, src + 4 * 4096 + line, dst + 4 * 4096 + line, 64));
        wait_cycles(-delay);
        slice.hold_write_ready = 0;
      end else begin
        slice.hold_write_ready = 0;
        wait_cycles(delay);
        void'(send_copy(pasid, src + 4 * 4096 + line, dst + 4 * 4096 + line, 64));
      end
      wait_idle(4000, "records beside an invalidation record");
    end
  endtask

  task automatic test_ordering();
    record_behind_last_write(0);
    record_behind_last_write(1);

    // A copy of two destination lines, which both wait in the write port
    record_behind_last_write(0, 64'h50);
    marker_behind_full_write_port();
    records_beside_invalidation_record();
    staging_full();
    completion_queue_full();

    // completion port held for a long time, records wait and copies hold their contexts
    $display("%0t ordering: completion port held", $time);
    hold_cpl_ready = 1;
    random_traffic(30, 0, 40);
    wait_cycles(1500);
    hold_cpl_ready = 0;
    wait_idle(40000, "completion port held");

    // Returns under the entry of a read in flight with the other generation bit
    if (GENERATION_TAGS) begin
      $display("%0t ordering: returns with the other generation of a read in flight", $time);
      slice.spurious_percent = 20;
      slice.generation_percent = 100;
      slice.latency_max = 60;
      random_traffic(30, 0, 30);
      wait_idle(40000, "returns of the other generation");
      $display("%0t ordering: %0d returns with the other generation sent", $time, slice.generation_sent);
      if (slice.generation_sent == 0) fail("no return with the other generation of a read in flight was sent");
      quiet_environment();
    end

    // Returns with tags that have no read in flight, some of them right after the tag's own return, while
    // its tracker entry is still held
    $display("%0t ordering: returns with no read in flight", $time);
    slice.spurious_percent = 20;
    slice.spurious_gap = 1;
    slice.latency_max = 60;
    random_traffic(40, 0, 30);
    wait_idle(40000, "spurious returns");
    if (slice.spurious_sent == 0) fail("no spurious return was sent");
    if (slice.spurious_early == 0) fail("no return met a tracker entry still held after its own return");
    quiet_environment();
  endtask

  // Random traffic with back-pressure on every port
  task automatic test_stress();
    slice.latency_min = 1;
    slice.latency_max = 180;
    slice.request_ready_percent = 70;
    slice.write_ready_percent = 70;
    slice.shuffle = 1;
    slice.spurious_percent = 5;
    mmu.latency_min = 1;
    mmu.latency_max = 120;
    mmu.ready_percent = 60;
    mmu.shuffle = 1;
    cpl_ready_percent = 60;
    command_gap_percent = 30;
    beat_gap_percent = 30;
    random_traffic(400, 1, 32);
    wait_idle(60000, "stress");
    quiet_environment();
  endtask

  // DR-1: core reset with every tracker entry holding a slow read, a copy on the port through the reset. The
  // first return falls due 6 cycles before the release, so it waits at the port, and the rest come back
  // inside READ_DRAIN. Every read takes the same time, so the returns behind it wait no more than 10 cycles
  // and stay within the slice's latency.
  task automatic core_reset_reads_out();
    pasid_t pasid = 20'h8A001;
    logic [63:0] src = 64'h0000_1100_0000;
    logic [63:0] dst = 64'h0000_1200_0000;
    int waited = 0;
    int late_returns = 0;
    int reset_cycles = int'($ceil(RESET_MIN_NS / period_ns));
    bit command_seen = 0;
    bit return_seen = 0;
    $display("%0t reset_core: rst_n alone with reads in flight", $time);
    map_range(pasid, src, 6 * 4096);
    map_range(pasid, dst, 6 * 4096);
    void'(send_copy(pasid, src, dst + 5 * 4096, 64'h100));
    void'(send_copy(pasid, src + 5 * 4096, dst, 64'h100));
    wait_idle(4000, "warm-up");
    slice.latency_min = 170;
    slice.latency_max = 170;
    void'(send_copy(pasid, src + 64'h40, dst + 64'h80, 2 * 4096));
    void'(send_copy(pasid, src + 3 * 4096, dst + 3 * 4096 + 64'h11, 2 * 4096));
    while (in_flight < TRACKER_DEPTH && waited < 3000) begin @(posedge clk); waited++; end
    if (in_flight < TRACKER_DEPTH)
      fail($sformatf("testbench scenario error: %0d reads in flight, TRACKER_DEPTH is %0d", in_flight, TRACKER_DEPTH));
    while (slice.next_due() > slice.cycle + reset_cycles - 6 && waited < 3000) begin @(posedge clk); waited++; end
    $display("%0t reset_core: %0d reads in flight at the reset", $time, in_flight);
    clear_of_edges();
    rst_n = 1'b0;
    slice.latency_min = 2;
    slice.latency_max = 4;
    void'(send_copy(pasid, src + 64'h1000, dst + 64'h1000 + 64'h7, 64'h1500));
    hold_reset();
    rst_n = 1'b1;

    // the copy and a return are each taken in the first cycle that their port accepts
    waited = 0;
    while (!(command_seen && return_seen) && waited < 100) begin
      @(posedge clk);
      waited++;
      if (!return_seen && line_rd_ready) begin
        return_seen = 1;
        if (!line_rd_valid) fail("testbench scenario error: no read return waits when line_rd_ready rises");
      end
      if (!command_seen && cmd_ready) begin
        command_seen = 1;
        if (!cmd_valid) fail("testbench scenario error: no copy waits when cmd_ready rises");
      end
    end
    repeat (READ_DRAIN) begin
      @(posedge clk);
      if (line_rd_valid && line_rd_ready) late_returns++;
    end
    $display("%0t reset_core: %0d returns of reads from before the reset taken after it", $time, late_returns);
    if (late_returns == 0) fail("testbench scenario error: no read return came after the reset");
    wait_idle(8000, "copy after the core reset");
  endtask

  // DR-2: core reset with four misses at the MMU, answered late, then a second PASID on the same pages
  task automatic core_reset_misses_out();
    pasid_t first = 20'h8B001;
    pasid_t second = 20'h8B002;
    logic [63:0] area = 64'h0000_1300_0000;
    int waited = 0;
    $display("%0t reset_core: rst_n alone with four MMU requests outstanding", $time);
    map_range(first, area, 8 * 4096);
    mmu.latency_min = 240;
    mmu.latency_max = 240;
    for (int i = 0; i < 4; i++) void'(send_copy(first, area + 2 * 4096 * i + 64'h40, area + 2 * 4096 * i + 4096, 64'h200));
    while (mmu.outstanding() < 4 && waited < 4000) begin @(posedge clk); waited++; end
    if (mmu.outstanding() < 4) fail("four MMU requests never outstanding together");
    clear_of_edges();
    rst_n = 1'b0;
    map_range(second, area, 8 * 4096);
    for (int i = 0; i < 4; i++) void'(send_copy(second, area + 2 * 4096 * i + 64'h80, area + 2 * 4096 * i + 4096 + 64'h100, 64'h300));
    hold_reset(RESET_MIN_NS + 7.0);
    rst_n = 1'b1;
    mmu.latency_min = 6;
    mmu.latency_max = 12;
    wait_idle(8000, "second PASID after the core reset");
  endtask

  // Reset edges placed across the phases of the other clock, with both crossing FIFOs busy
  task automatic reset_swept(bit core, int phase);
    pasid_t pasid = (core ? 20'h8C000 : 20'h9C000) + phase;
    logic [63:0] area = 64'h0000_2000_0000 + 64'h10_0000 * phase;
    int requests = mmu.requests;
    int waited = 0;
    real other_period = core ? mmu_period_ns : period_ns;
    map_range(pasid, area, 16 * 4096);
    mmu.latency_min = 2;
    mmu.latency_max = 20;
    mmu.shuffle = 1;
    if (!core) begin
      void'(send_copy(pasid, area + 12 * 4096, area + 14 * 4096, 64'h200));
      wait_idle(4000, "warm-up");
    end
    for (int i = 0; i < 3; i++) void'(send_copy(pasid, area + 4 * 4096 * i + 64'h30, area + 4 * 4096 * i + 2 * 4096, 2 * 4096 - 64'h40));
    if (!core) void'(send_copy(pasid, area + 12 * 4096 + 64'h400, area + 14 * 4096 + 64'h800, 64'h1700));
    while (mmu.requests < requests + 2 + phase % 3 && waited < 4000) begin @(posedge clk); waited++; end
    wait_cycles($urandom_range(6, 0));

    // assert on a swept phase of the other clock
    if (core) @(posedge mmu_clk);
    else @(posedge clk);
    #(phase * other_period / 8.0);
    $display("%0t reset_%s: assert at phase %0d/8 of the other clock", $time, core ? "core" : "mmu", phase);
    clear_of_edges();
    if (core) rst_n = 1'b0;
    else mmu_rst_n = 1'b0;
    if (core) void'(send_copy(pasid, area + 13 * 4096 + 64'h10, area + 15 * 4096, 64'h900));
    hold_reset();

    // release on another phase
    if (core) @(posedge mmu_clk);
    else @(posedge clk);
    #(((phase * 3 + 1) % 8) * other_period / 8.0);
    clear_of_edges();
    if (core) rst_n = 1'b1;
    else mmu_rst_n = 1'b1;
    wait_idle(8000, "traffic after the swept reset");
    quiet_environment();
  endtask

  // Core reset with records waiting and a descriptor between its beats, then again inside READ_DRAIN
  task automatic core_reset_in_drain();
    pasid_t pasid = 20'h8D001;
    logic [63:0] area = 64'h0000_1800_0000;
    packet_state x;
    int waited = 0;
    $display("%0t reset_core: rst_n with records waiting and a descriptor between its beats", $time);
    map_range(pasid, area, 8 * 4096);
    hold_cpl_ready = 1;
    for (int i = 0; i < 6; i++) void'(send_copy(pasid, area + 64'h200 * i, area + 4 * 4096 + 64'h200 * i, 64'h1C0));
    while (send_queue.size() != 0 || sending != null) @(posedge clk);
    wait_cycles(300);
    beat_gap_percent = 100;
    x = send_copy(pasid, area + 2 * 4096, area + 6 * 4096, 64'h800);
    while (!(sending == x && beat == 1) && waited < 2000) begin @(posedge clk); waited++; end
    clear_of_edges();
    rst_n = 1'b0;
    hold_cpl_ready = 0;
    beat_gap_percent = 0;
    hold_reset();
    rst_n = 1'b1;
    wait_cycles(100);
    $display("%0t reset_core: rst_n again 100 cycles into READ_DRAIN", $time);
    clear_of_edges();
    rst_n = 1'b0;
    hold_reset();
    rst_n = 1'b1;
    void'(send_copy(pasid, area + 3 * 4096 + 64'h21, area + 7 * 4096 + 64'h3, 64'h700));
    wait_idle(8000, "copy after a reset inside READ_DRAIN");
  endtask

  task automatic test_reset_core();
    core_reset_reads_out();
    quiet_environment();
    core_reset_misses_out();
    quiet_environment();
    core_reset_in_drain();
    quiet_environment();
    for (int phase = 0; phase < 8; phase++) reset_swept(1, phase);
  endtask

  // DR-7: MMU reset alone with four misses stuck behind a low mmu_req_ready
  task automatic mmu_reset_misses(bit accepted);
    pasid_t pasid = 20'h9A001 + accepted;
    logic [63:0] src = 64'h0000_1400_0000 + 64'h100_0000 * accepted;
    logic [63:0] dst = 64'h0000_1500_0000 + 64'h100_0000 * accepted;
    int waited = 0;
    $display("%0t reset_mmu: mmu_rst_n alone, four misses %s", $time,
             accepted ? "outstanding at the MMU" : "held by mmu_req_ready");
    map_range(pasid, src, 4096);
    map_range(pasid, dst, 4 * 4096);
    void'(send_copy(pasid, src, src + 64'h800, 64'h80));
    wait_idle(4000, "warm-up");
    if (accepted) begin
      mmu.latency_min = 240;
      mmu.latency_max = 240;
    end else mmu.hold_ready = 1;
    for (int i = 0; i < 4; i++) void'(send_copy(pasid, src + 64'h100 * i, dst + 4096 * i + 64'h20, 64'hC0));
    if (accepted) begin
      while (mmu.outstanding() < 4 && waited < 4000) begin @(posedge clk); waited++; end
      if (mmu.outstanding() < 4) fail("four MMU requests never outstanding together");
    end else wait_cycles(300);
    clear_of_edges();
    mmu_rst_n = 1'b0;
    hold_reset();
    mmu_rst_n = 1'b1;
    mmu.hold_ready = 0;
    mmu.latency_min = 6;
    mmu.latency_max = 12;
    wait_idle(mmu_drain_cycles() + 2400, "copies after the MMU reset");
    quiet_environment();
  endtask

  // MMU reset again inside MMU_DRAIN, then a core reset inside the restarted interval
  task automatic mmu_reset_in_drain();
    pasid_t pasid = 20'h9D001;
    logic [63:0] area = 64'h0000_1900_0000;
    $display("%0t reset_mmu: mmu_rst_n, then again 200 mmu_clk cycles into MMU_DRAIN", $time);
    map_range(pasid, area, 8 * 4096);
    clear_of_edges();
    mmu_rst_n = 1'b0;
    hold_reset();
    mmu_rst_n = 1'b1;
    for (int i = 0; i < 4; i++)
      void'(send_copy(pasid, area + 4096 * i + 64'h40, area + 4 * 4096 + 4096 * i + 64'h80, 64'h300));
    while (mmu.quiet_edges < 200) @(posedge clk);
    clear_of_edges();
    mmu_rst_n = 1'b0;
    hold_reset();
    mmu_rst_n = 1'b1;
    while (mmu.quiet_edges < 300) @(posedge clk);
    $display("%0t reset_mmu: rst_n 300 mmu_clk cycles into the second MMU_DRAIN", $time);
    clear_of_edges();
    rst_n = 1'b0;
    hold_reset();
    rst_n = 1'b1;
    for (int i = 0; i < 4; i++)
      void'(send_copy(pasid, area + 4096 * i + 64'h400, area + 4 * 4096 + 4096 * i + 64'h480, 64'h300));
    wait_idle(8000, "copies after resets inside MMU_DRAIN");
  endtask

  // mmu_rst_n while a request that an invalidation made stale is outstanding, with a chunk waiting on it
  task automatic mmu_reset_stale_request();
    pasid_t pasid = 20'h9E001;
    logic [63:0] src = 64'h0000_1A00_0000;
    logic [63:0] dst = 64'h0000_1A10_3000;
    page_key_t page = page_key(pasid, dst >> 12);
    packet_state inval;
    int waited = 0;
    $display("%0t reset_mmu: mmu_rst_n with a stale request outstanding", $time);
    map_range(pasid, src, 4096);
    void'(send_copy(pasid, src, src + 64'h800, 64));
    wait_idle(4000, "warm source");

    // hold the destination's write request at the MMU
    map_range(pasid, dst, 4096);
    mmu.page_latency[page] = 240;
    void'(send_copy(pasid, src + 64'h40, dst + 64'h100, 64'h400));
    while (mmu.write_count(pasid, dst >> 12) == 0 && waited < 4000) begin @(posedge clk); waited++; end

    // invalidate a page that no copy uses, which still makes the request stale
    inval = send_invalidation(2, 20'h9E0FF, 45'h1234);
    wait_taken(inval, 2000);
    mmu.page_latency.delete(page);
    if (mmu.outstanding() == 0) fail("testbench scenario error: the stale response came back before the MMU reset");

    // reset the MMU port before the stale response arrives
    clear_of_edges();
    mmu_rst_n = 1'b0;
    hold_reset();
    mmu_rst_n = 1'b1;
    wait_idle(mmu_drain_cycles() + 2400, "copy after the MMU reset");
    if (mmu.write_count(pasid, dst >> 12) != 2)
      fail($sformatf("%0d write requests for the page, expected the stale one and one after the reset",
                     mmu.write_count(pasid, dst >> 12)));
    quiet_environment();
  endtask

  // mmu_rst_n while three chunks wait on one stale request and a fourth chunk has a live request for the
  // same page. After the reset the first two chunks wait on the live request, so no new request reuses the
  // stale one's id, and the third chunk goes on only if the reset itself sends it back to its lookup.
  task automatic mmu_reset_stale_waiters();
    pasid_t pasid = 20'h9E101;
    logic [63:0] src = 64'h0000_1A20_0000;
    logic [63:0] dst = 64'h0000_1A30_5000;
    page_key_t page = page_key(pasid, dst >> 12);
    packet_state copies [$];
    packet_state inval;
    int waited = 0;
    $display("%0t reset_mmu: mmu_rst_n with three chunks on a stale request and a live one for the page",
             $time);
    map_range(pasid, src, 4096);
    void'(send_copy(pasid, src, src + 64'h800, 64));
    wait_idle(4000, "warm source");

    // send the first destination miss and hold it at the MMU
    map_range(pasid, dst, 4096);
    mmu.page_latency[page] = 240;
    copies.push_back(send_copy(pasid, src, dst, 64'h100));
    while (mmu.write_count(pasid, dst >> 12) == 0 && waited < 4000) begin @(posedge clk); waited++; end

    // add two chunks that must wait on that request
    for (int i = 1; i < 3; i++) copies.push_back(send_copy(pasid, src + 64'h100 * i, dst + 64'h100 * i, 64'h100));
    while (sending != null || send_queue.size() != 0) @(posedge clk);
    wait_cycles(30);
    if (mmu.write_count(pasid, dst >> 12) != 1) fail("a second write request for the page while one is outstanding");

    // make the request stale, then miss the page again from a fourth chunk
    inval = send_invalidation(2, 20'h9E1FF, 45'h4321);
    wait_taken(inval, 2000);
    copies.push_back(send_copy(pasid, src + 64'h300, dst + 64'h300, 64'h100));
    waited = 0;
    while (mmu.write_count(pasid, dst >> 12) < 2 && waited < 2000) begin @(posedge clk); waited++; end
    if (mmu.write_count(pasid, dst >> 12) != 2) fail("no new write request for the page after the invalidation");
    foreach (copies[i])
      if (copies[i].ended) fail("testbench scenario error: a copy ended before the MMU reset");
    if (mmu.outstanding() != 2) fail("testbench scenario error: a response for the page came back before the MMU reset");

    // reset the MMU port before either response arrives
    mmu.page_latency.delete(page);
    clear_of_edges();
    mmu_rst_n = 1'b0;
    hold_reset();
    mmu_rst_n = 1'b1;
    wait_idle(mmu_drain_cycles() + 2400, "copies waiting on a stale request after the MMU reset");
    if (mmu.write_count(pasid, dst >> 12) != 3)
      fail($sformatf("%0d write requests for the page, expected the stale one and the live one twice",
                     mmu.write_count(pasid, dst >> 12)));
    quiet_environment();
  endtask

  task automatic test_reset_mmu();
    mmu_reset_stale_request();
    mmu_reset_stale_waiters();
    mmu_reset_misses(0);
    mmu_reset_misses(1);
    mmu_reset_in_drain();
    quiet_environment();
    for (int phase = 0; phase < 8; phase++) reset_swept(0, phase);
  endtask

  // Both resets while the MMU holds a request, answered late under the old id
  task automatic both_resets_late_response();
    pasid_t pasid = 20'hAA001;
    logic [63:0] src = 64'h0000_1600_0000;
    logic [63:0] dst = 64'h0000_1700_3000;
    page_key_t page = page_key(pasid, dst >> 12);
    int waited = 0;
    $display("%0t reset_both: both resets with a request outstanding at the MMU", $time);
    map_range(pasid, src, 4096);
    map_range(pasid, dst, 4096);
    mmu.page_latency[page] = 200;
    void'(send_copy(pasid, src + 64'h40, dst + 64'h100, 64'h400));
    while (mmu.write_count(pasid, dst >> 12) == 0 && waited < 4000) begin @(posedge clk); waited++; end
    mmu.page_latency.delete(page);
    remap(pasid, dst >> 12, new_frame());
    clear_of_edges();
    rst_n = 1'b0;
    mmu_rst_n = 1'b0;
    void'(send_copy(pasid, src + 64'h80, dst + 64'h200, 64'h600));
    hold_reset();
    rst_n = 1'b1;
    mmu_rst_n = 1'b1;
    wait_idle(8000, "copy after both resets");
  endtask

  // Both resets from a random state, in a random order
  task automatic both_resets_random(int round);
    real hold = (round == 0) ? RESET_MIN_NS : RESET_MIN_NS + $urandom_range(40, 0);
    real skew = $urandom_range(5000, 0) / 1000.0;
    int order = $urandom_range(2, 0);
    random_traffic($urandom_range(25, 5), 1, 40);
    wait_cycles($urandom_range(1500, 50));
    $display("%0t reset_both: round %0d, order %0d, hold %0.3f ns, skew %0.3f ns", $time, round, order, hold, skew);
    if (order == 0) begin
      clear_of_edges();
      rst_n = 1'b0;
      #(skew);
      clear_of_edges();
      mmu_rst_n = 1'b0;
    end else if (order == 1) begin
      clear_of_edges();
      mmu_rst_n = 1'b0;
      #(skew);
      clear_of_edges();
      rst_n = 1'b0;
    end else begin
      clear_of_edges();
      rst_n = 1'b0;
      mmu_rst_n = 1'b0;
    end
    if (send_queue.size() == 0 && sending == null) void'(random_copy(0));
    hold_reset(hold);
    if ($urandom_range(1, 0)) begin
      rst_n = 1'b1;
      #(skew);
      clear_of_edges();
      mmu_rst_n = 1'b1;
    end else begin
      mmu_rst_n = 1'b1;
      #(skew);
      clear_of_edges();
      rst_n = 1'b1;
    end
    wait_idle(12000, "traffic after both resets");
  endtask

  task automatic test_reset_both();
    both_resets_late_response();
    beat_gap_percent = 25;
    for (int round = 0; round < 4; round++) both_resets_random(round);
  endtask

  // Core reset alone with four write requests held at the MMU. The held requests are answered 600 mmu_clk
  // cycles after rst_n rises, after a drain of 512 cycles would have let the next copy's miss out under id 0
  // and before that miss is answered. Each held page is remapped before the reset, so a response matched
  // with the later miss installs a frame that the page table no longer holds.
  localparam int LATE_ANSWER_EDGE = 600;
  localparam int LATE_MISS_LATENCY = 300;

  task automatic test_reset_core_late_response();
    pasid_t pasid = 20'h8E001;
    logic [63:0] area = 64'h0000_1B00_0000;
    page_key_t first_page;
    vpn_t first_vpn;
    logic [63:0] src, dst;
    logic [63:0] length = 64'h600;
    packet_state after;
    int waited = 0;
    int wrong = 0;
    logic [63:0] first_wrong = 0;
    $display("%0t reset_core_late_response: rst_n alone with four write requests held at the MMU", $time);
    map_range(pasid, area, 8 * 4096);

    // hold one write request under each id
    mmu.hold_responses = 1;
    for (int i = 0; i < 4; i++)
      void'(send_copy(pasid, area + 2 * 4096 * i + 64'h40, area + 2 * 4096 * i + 4096, 64'h200));
    while (mmu.held_count() < 4 && waited < 4000) begin @(posedge clk); waited++; end
    mmu.hold_responses = 0;
    if (mmu.held_count() != 4 || mmu.outstanding() != 4 || !mmu.held_write(0)) begin
      fail($sformatf("testbench scenario error: %0d MMU requests held, expected 4 with a write request under id 0",
                     mmu.held_count()));
      mmu.answer_held();
      return;
    end

    // give every held page a new frame, so that its held response carries a frame that the table no longer holds
    for (int id = 0; id < 4; id++) begin
      page_key_t page = mmu.held_page(id);
      late_frame[frame_of(page[64:45], {page[44:0], 12'h0})] = 1;
      remap(page[64:45], page[44:0], new_frame());
    end
    first_page = mmu.held_page(0);
    first_vpn = first_page[44:0];
    dst = {first_vpn, 12'h0} + 64'h80;
    src = {first_vpn - 45'd1, 12'h0} + 64'h140;
    $display("%0t reset_core_late_response: id 0 holds vpn %0h, remapped from frame %0h to %0h", $time, first_vpn,
             mmu.held_ppn(0), frame_of(pasid, dst));

    // reset, with the next copy waiting for the first cycle out of reset
    mmu.old_taken = 0;
    mmu.old_met = 0;
    mmu.old_latency_max = 0;
    mmu.old_first_edge = -1;
    mmu.answer_held_at = LATE_ANSWER_EDGE;
    clear_of_edges();
    rst_n = 1'b0;
    after = send_copy(pasid, src, dst, length);
    mmu.page_latency[page_key(pasid, first_vpn)] = LATE_MISS_LATENCY;
    hold_reset(RESET_MIN_NS + 7.0);
    rst_n = 1'b1;

    // the held responses come back, then the copy after the reset
    waited = 0;
    while (mmu.old_taken < 4 && waited < 2 * mmu_drain_cycles()) begin @(posedge clk); waited++; end
    $display("%0t reset_core_late_response: %0d held responses taken from %0d mmu_clk cycles after the release, up to %0d cycles after their requests, %0d while a later request of the same id was outstanding",
             $time, mmu.old_taken, mmu.old_first_edge, mmu.old_latency_max, mmu.old_met);
    if (mmu.old_taken != 4) fail($sformatf("%0d of the 4 held MMU responses taken after the core reset", mmu.old_taken));
    mmu.answer_held_at = -1;
    wait_taken(after, mmu_drain_cycles() + 8000);
    mmu.page_latency.delete(page_key(pasid, first_vpn));

    // the destination must hold its source in the frame that the table maps
    for (logic [63:0] offset = 0; offset < length; offset++) begin
      logic [63:0] to = dst + offset;
      logic [63:0] from = src + offset;
      if (memory_byte({frame_of(pasid, to), to[11:0]}) != memory_byte({frame_of(pasid, from), from[11:0]})) begin
        if (wrong == 0) first_wrong = to;
        wrong++;
      end
    end
    if (wrong != 0)
      fail($sformatf("reset_core_late_response: %0d destination bytes differ from their source after the copy, the first at va %0h",
                     wrong, first_wrong));
  endtask

  // PR-3: resets released 30 ps before a rising edge of one clock. A synchronizer that sees such a release a
  // little later than another resolves one cycle after it. Here every synchronizer resolves at the same edge,
  // and tb/reset_skew_tb.sv delays the release at chosen ones.
  task automatic release_before_edge(bit core, bit on_mmu_clk);
    real period = on_mmu_clk ? mmu_period_ns : period_ns;
    for (int i = 0; i < 64; i++) begin
      if (on_mmu_clk) @(posedge mmu_clk);
      else @(posedge clk);
      if (on_mmu_clk ? !near_edge($realtime + period - 0.030, period_ns - high_ns, period_ns, high_ns)
                     : !near_edge($realtime + period - 0.030, 0.311, mmu_period_ns, mmu_high_ns)) begin
        #(period - 0.030);
        if (core) rst_n = 1'b1;
        else mmu_rst_n = 1'b1;
        return;
      end
    end
    fail("no reset release clear of the other clock's edges");
  endtask

  // Each round holds returns at line_rd_ready and responses at mmu_rsp_ready through the reset, so that each
  // is taken in the first cycle that its port accepts, and for rst_n a copy waits on the command port
  task automatic test_reset_gates();
    pasid_t pasid = 20'h8F001;
    logic [63:0] warm = 64'h0000_1C00_0000;
    logic [63:0] cold = 64'h0000_1D00_0000;
    map_range(pasid, warm, 8 * 4096);
    for (int round = 0; round < 6; round++) begin
      bit core = round < 4;
      bit on_mmu_clk = round >= 2;
      logic [63:0] page = cold + 64'h2_0000 * round;
      string reset_name = core ? "rst_n" : "mmu_rst_n";
      string clock_name = on_mmu_clk ? "mmu_clk" : "clk";
      int waited = 0;
      $display("%0t reset_gates: %s released 30 ps before an edge of %s", $time, reset_name, clock_name);

      // Warm the pages read in flight, which a core reset empties from the IOTLB
      void'(send_copy(pasid, warm + 64'h40 * round, warm + 4 * 4096 + 64'h40 * round, 64'h40));
      void'(send_copy(pasid, warm + 4096 + 64'h40 * round, warm + 5 * 4096 + 64'h40 * round, 64'h40));
      wait_idle(mmu_drain_cycles() + 4000, "warm-up");

      // Reads and misses outstanding, whose returns and responses fall due inside the reset
      map_range(pasid, page, 2 * 4096);
      slice.latency_min = 30;
      slice.latency_max = 50;
      mmu.latency_min = 8;
      mmu.latency_max = 16;
      void'(send_copy(pasid, warm + 64'h400, warm + 4 * 4096 + 64'h400 + 64'h10 * round, 64'h600));
      void'(send_copy(pasid, page, page + 4096, 64'h200));
      while ((in_flight < 8 || mmu.outstanding() == 0) && waited < 2000) begin @(posedge clk); waited++; end
      if (in_flight < 8 || mmu.outstanding() == 0)
        fail($sformatf("testbench scenario error: %0d reads and %0d MMU requests outstanding at the reset", in_flight,
                       mmu.outstanding()));

      clear_of_edges();
      if (core) begin
        rst_n = 1'b0;
        void'(send_copy(pasid, warm + 4096 + 64'h400, warm + 5 * 4096 + 64'h400 + 64'h10 * round, 64'h300));
      end else mmu_rst_n = 1'b0;
      slice.latency_min = 2;
      slice.latency_max = 4;
      mmu.latency_min = 6;
      mmu.latency_max = 12;
      #(RESET_MIN_NS);
      release_before_edge(core, on_mmu_clk);
      if (core && !line_rd_valid) fail("testbench scenario error: no read return waits at the release");
      if (!mmu_rsp_valid) fail("testbench scenario error: no MMU response waits at the release");
      wait_idle(mmu_drain_cycles() + 4000, "traffic after a release near an edge");
    end
  endtask

  // Split a list of tests such as "reset_core,reset_both", which run one after another
  string tests [$];

  function automatic void split_tests();
    int start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // Nothing is offered once every record is taken
  task automatic check_idle_outputs();
    quiet_environment();
    for (int i = 0; i < 300; i++) begin
      @(posedge clk);
      if (rst_n && (cpl_valid || line_req_valid || line_wr_valid || mmu_req_valid)) begin
        fail($sformatf("valid with every record taken: cpl_valid %b line_req_valid %b line_wr_valid %b mmu_req_valid %b",
                       cpl_valid, line_req_valid, line_wr_valid, mmu_req_valid));
        break;
      end
    end
  endtask

  // End of run checks
  task automatic final_checks();
    int bad_words = 0;
    foreach (memory[line])
      for (int w = 0; w < 8; w++)
        if (syndrome(memory[line][72*w +: 72]) != 0) bad_words++;
    if (bad_words != 0) fail($sformatf("%0d stored words have a nonzero syndrome", bad_words));
    if (contexts_busy != 0) fail($sformatf("%0d contexts still busy at the end", contexts_busy));
    if (handovers > 0)
      $display("%0d descriptors waited for a context, each accepted %0d to %0d cycles after the record that freed one",
               handovers, handover_min, handover_max);
    $display("MMU port: %0d resets, %0d drains ran to their end, %0d resets followed by a request answered after MMU_DRAIN",
             mmu.resets, mmu.drains_ended, mmu.drains_crossed);
    $display("%0t end of run: %0d records, %0d copies done, %0d line writes, %0d lines stored, %0d errors",
             $time, records, copies_done, line_writes, memory.size(), errors);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    split_tests();
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.3f ns, mmu_clk period %0.3f ns", test_name, seed, period_ns,
             mmu_period_ns);
    quiet_environment();
    power_on();
    wait_mmu_open();
    foreach (tests[i]) begin
      if (i > 0) begin
        wait_idle(40000, {"traffic before ", tests[i]});
        quiet_environment();
      end
      $display("%0t test %s", $time, tests[i]);
      case (tests[i])
        "workload": test_workload();
        "miss": test_miss();
        "short_copies": test_short_copies();
        "mixed_latency": test_mixed_latency();
        "cases": test_cases();
        "copies": test_copies();
        "reach": test_reach();
        "errors": test_errors();
        "inval": test_inval();
        "ordering": test_ordering();
        "stress": test_stress();
        "reset_core": test_reset_core();
        "reset_mmu": test_reset_mmu();
        "reset_both": test_reset_both();
        "reset_core_late_response": test_reset_core_late_response();
        "reset_gates": test_reset_gates();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
    end
    wait_idle(40000, "end of run");
    check_idle_outputs();
    final_checks();
    finished = 1;
    $finish;
  end

  // Give each test of the run 150 us unless +watchdog_us sets the whole. With mmu_clk at 300 MHz, reset_mmu
  // spends about 90 us in MMU_DRAIN alone.
  initial begin
    wait (tests.size() != 0);
    watchdog_us = 150.0 * tests.size();
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
    report_waiting();
    $finish;
  end

  final begin
    if (!finished && errors == 0) fail("run ended before its last check");
    if (errors != 0) begin
      $error("%0d checks failed", errors);
      $display("BENCH FAIL");
    end else $display("BENCH PASS");
  end

endmodule
