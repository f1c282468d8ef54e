// Bathinda-DMA testbench package

`timescale 1ns/1ps

package bathinda_dma_tb_pkg;

  // sizes of the design under test, which the bench takes from its own define
`ifdef BATHINDA_DMA_LARGE
  localparam int TRACKER_DEPTH = 64;
  localparam int IOTLB_SETS = 128;
  localparam int CHUNK_FIFO_DEPTH = 16;
`else
  localparam int TRACKER_DEPTH = 32;
  localparam int IOTLB_SETS = 64;
  localparam int CHUNK_FIFO_DEPTH = 8;
`endif
  localparam int IOTLB_WAYS = 4;
  localparam int STAGING_LINES = 128;

  // interface numbers
  localparam int CONTEXTS = 32;
  localparam int SLICE_MAX_READ_LATENCY = 192;
  localparam int MMU_MAX_LATENCY = 1024;
  localparam int READ_DRAIN = 256;
  localparam int MMU_DRAIN = 2048;
  localparam real RESET_MIN_NS = 80.0;

  localparam logic [3:0] OPCODE_COPY = 4'h1;
  localparam logic [3:0] OPCODE_LIMITS = 4'h2;
  localparam logic [3:0] OPCODE_INVALIDATION = 4'h3;

  localparam int STATUS_DONE = 0;
  localparam int STATUS_SOURCE_FAULT = 1;
  localparam int STATUS_DESTINATION_FAULT = 2;
  localparam int STATUS_UNCORRECTABLE = 3;
  localparam int STATUS_REJECTED = 4;
  localparam int STATUS_INVALIDATED = 5;

  localparam int KIND_OTHER = 0;
  localparam int KIND_COPY = 1;
  localparam int KIND_LIMITS = 2;
  localparam int KIND_INVALIDATION = 3;

  localparam logic [63:0] VA_TOP = 64'h0200_0000_0000_0000;

  // At depths of 32 or less, line_rd_tag[5] is a generation bit and the low five bits name the entry
  localparam bit GENERATION_TAGS = TRACKER_DEPTH <= 32;

  function automatic int tracker_entry(int tag);
    return GENERATION_TAGS ? tag % 32 : tag;
  endfunction

  // Pages one set apart in the IOTLB
  localparam logic [63:0] SET_STRIDE = 64'(IOTLB_SETS) * 4096;

  typedef logic [56:0] va_t;
  typedef logic [50:0] va_line_t;
  typedef logic [57:0] line_t;
  typedef logic [51:0] ppn_t;
  typedef logic [44:0] vpn_t;
  typedef logic [19:0] pasid_t;
  typedef logic [64:0] page_key_t;
  typedef logic [575:0] line_data_t;

  typedef struct packed {
    ppn_t ppn;
    logic read;
    logic write;
  } page_entry_t;

  // failure count
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("%0t ERROR %s", $realtime, message);
    else if (errors == 41) $display("%0t ERROR further errors are counted but not printed", $realtime);
  endfunction

  // Hsiao (72,64) check matrix
  function automatic logic [511:0] build_check_masks();
    logic [511:0] masks = '0;
    int index = 0;
    for (int value = 0; value < 256; value++)
      if ($countones(value) == 3) begin
        for (int j = 0; j < 8; j++)
          if (value[j]) masks[64*j + index] = 1'b1;
        index++;
      end
    for (int value = 0; value < 256 && index < 64; value++)
      if ($countones(value) == 5) begin
        for (int j = 0; j < 8; j++)
          if (value[j]) masks[64*j + index] = 1'b1;
        index++;
      end
    return masks;
  endfunction

  localparam logic [511:0] CHECK_MASKS = build_check_masks();

  function automatic logic [7:0] check_bits(logic [63:0] data);
    logic [7:0] check;
    for (int j = 0; j < 8; j++) check[j] = ^(data & CHECK_MASKS[64*j +: 64]);
    return check;
  endfunction

  function automatic logic [71:0] encode_word(logic [63:0] data);
    return {check_bits(data), data};
  endfunction

  function automatic logic [7:0] syndrome(logic [71:0] word);
    return check_bits(word[63:0]) ^ word[71:64];
  endfunction

  // Fill pattern of an untouched line
  function automatic logic [63:0] pattern_word(line_t line, int word);
    logic [63:0] x;
    x = {line, word[2:0], 3'b101} ^ 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Slice data array, keyed by physical line
  line_data_t memory [line_t];
  line_data_t flip_mask [line_t];

  function automatic line_data_t memory_line(line_t line);
    if (!memory.exists(line)) begin
      line_data_t fill;
      for (int w = 0; w < 8; w++) fill[72*w +: 72] = encode_word(pattern_word(line, w));
      memory[line] = fill;
    end
    return memory[line];
  endfunction

  function automatic logic [7:0] memory_byte(logic [63:0] pa);
    line_data_t data = memory_line(pa[63:6]);
    int index = int'(pa[5:0]);
    return data[72*(index/8) + 8*(index%8) +: 8];
  endfunction

  // Merge a line write by the slice rule for partly enabled words
  function automatic void memory_write(line_t line, line_data_t data, logic [63:0] enables);
    line_data_t stored = memory_line(line);
    for (int w = 0; w < 8; w++) begin
      logic [7:0] word_enables = enables[8*w +: 8];
      if (word_enables == 8'hFF) stored[72*w +: 72] = data[72*w +: 72];
      else if (word_enables != 8'h00) begin
        logic [63:0] merged = stored[72*w +: 64];
        for (int b = 0; b < 8; b++)
          if (word_enables[b]) merged[8*b +: 8] = data[72*w + 8*b +: 8];
        stored[72*w +: 72] = encode_word(merged);
      end
    end
    memory[line] = stored;
  endfunction

  function automatic void add_flip(line_t line, int word, int bit_index);
    line_data_t mask = '0;
    if (flip_mask.exists(line)) mask = flip_mask[line];
    mask[72*word + bit_index] = ~mask[72*word + bit_index];
    flip_mask[line] = mask;
  endfunction

  function automatic line_data_t read_return(line_t line);
    line_data_t data = memory_line(line);
    if (flip_mask.exists(line)) data ^= flip_mask[line];
    return data;
  endfunction

  // Page table of the system MMU
  page_entry_t page_table [page_key_t];
  int frame_users [ppn_t];
  bit dead_frames [ppn_t];

  typedef struct packed {
    pasid_t pasid;
    vpn_t vpn;
    ppn_t ppn;
  } retired_mapping_t;

  retired_mapping_t retiring [$];

  function automatic page_key_t page_key(pasid_t pasid, vpn_t vpn);
    return {pasid, vpn};
  endfunction

  function automatic bit lookup(pasid_t pasid, vpn_t vpn, output page_entry_t entry);
    page_key_t key = page_key(pasid, vpn);
    if (!page_table.exists(key)) return 0;
    entry = page_table[key];
    return 1;
  endfunction

  function automatic void forget_mapping(page_key_t key);
    page_entry_t old = page_table[key];
    retired_mapping_t gone;
    frame_users[old.ppn]--;
    gone.pasid = key[64:45];
    gone.vpn = key[44:0];
    gone.ppn = old.ppn;
    retiring.push_back(gone);
  endfunction

  function automatic void unmap_page(pasid_t pasid, vpn_t vpn);
    page_key_t key = page_key(pasid, vpn);
    if (!page_table.exists(key)) return;
    forget_mapping(key);
    page_table.delete(key);
  endfunction

  function automatic void map_page(pasid_t pasid, vpn_t vpn, ppn_t ppn, logic [1:0] permission);
    page_key_t key = page_key(pasid, vpn);
    page_entry_t entry;
    if (page_table.exists(key) && page_table[key].ppn != ppn) forget_mapping(key);
    else if (page_table.exists(key)) frame_users[ppn]--;
    entry.ppn = ppn;
    entry.read = permission[0];
    entry.write = permission[1];
    page_table[key] = entry;
    if (frame_users.exists(ppn)) frame_users[ppn]++;
    else frame_users[ppn] = 1;
    if (dead_frames.exists(ppn)) dead_frames.delete(ppn);
  endfunction

  // What the IOTLB may hold, as seen from the MMU port
  localparam int ENTRY_CERTAIN = 1;
  localparam int ENTRY_POSSIBLE = 2;

  typedef struct packed {
    logic [1:0] presence;
    ppn_t ppn;
    logic read;
    logic write;
  } cached_entry_t;

  cached_entry_t iotlb_shadow [page_key_t];

  function automatic int iotlb_set(vpn_t vpn);
    return int'(vpn % IOTLB_SETS);
  endfunction

  // Note a fill, which may replace any other entry of its set
  function automatic void note_fill(page_key_t key, ppn_t ppn, logic read, logic write, bit surely_installed);
    cached_entry_t entry;
    foreach (iotlb_shadow[other])
      if (other != key && iotlb_set(other[44:0]) == iotlb_set(key[44:0])) iotlb_shadow[other].presence = ENTRY_POSSIBLE;
    entry.presence = surely_installed ? ENTRY_CERTAIN : ENTRY_POSSIBLE;
    entry.ppn = ppn;
    entry.read = read;
    entry.write = write;
    iotlb_shadow[key] = entry;
  endfunction

  // Translation that a lookup gets: 0 fault, 1 usable, 2 not given by the interface
  function automatic int translate(pasid_t pasid, vpn_t vpn, bit for_write, output ppn_t ppn);
    page_entry_t entry = '0;
    page_key_t key = page_key(pasid, vpn);
    bit mapped = lookup(pasid, vpn, entry);
    bit table_ok = mapped && (for_write ? entry.write : entry.read);
    ppn = entry.ppn;
    if (iotlb_shadow.exists(key) && (for_write ? iotlb_shadow[key].write : iotlb_shadow[key].read)) begin
      if (table_ok && entry.ppn == iotlb_shadow[key].ppn) return 1;
      ppn = iotlb_shadow[key].ppn;
      if (iotlb_shadow[key].presence == ENTRY_CERTAIN) return 1;
      return 2;
    end
    return table_ok ? 1 : 0;
  endfunction

  // Packet encoding
  function automatic logic [127:0] copy_beat0(int tag, pasid_t pasid, logic [31:0] length);
    logic [127:0] beat = '0;
    beat[3:0] = OPCODE_COPY;
    beat[23:8] = tag[15:0];
    beat[43:24] = pasid;
    beat[75:44] = length;
    return beat;
  endfunction

  function automatic logic [127:0] copy_beat1(va_t src, va_t dst);
    logic [127:0] beat = '0;
    beat[56:0] = src;
    beat[120:64] = dst;
    return beat;
  endfunction

  function automatic logic [127:0] limits_beat(int tag, int inflight, logic [31:0] max_length);
    logic [127:0] beat = '0;
    beat[3:0] = OPCODE_LIMITS;
    beat[23:8] = tag[15:0];
    beat[30:24] = inflight[6:0];
    beat[63:32] = max_length;
    return beat;
  endfunction

  function automatic logic [127:0] invalidation_beat(int tag, int scope, pasid_t pasid, vpn_t vpn);
    logic [127:0] beat = '0;
    beat[3:0] = OPCODE_INVALIDATION;
    beat[5:4] = scope[1:0];
    beat[23:8] = tag[15:0];
    beat[43:24] = pasid;
    beat[88:44] = vpn;
    return beat;
  endfunction

  function automatic string status_name(int status);
    case (status)
      STATUS_DONE: return "done";
      STATUS_SOURCE_FAULT: return "source fault";
      STATUS_DESTINATION_FAULT: return "destination fault";
      STATUS_UNCORRECTABLE: return "uncorrectable";
      STATUS_REJECTED: return "rejected";
      STATUS_INVALIDATED: return "invalidation done";
      default: return $sformatf("code %0d", status);
    endcase
  endfunction

  // One packet on the command port and what it must lead to
  class packet_state;
    int tag;
    int kind;
    logic [127:0] beat0;
    logic [127:0] beat1;
    bit record_expected;
    int status;
    logic [63:0] bytes;
    logic [63:0] va;
    bit unpredictable;
    string reason;
    longint accepted_cycle;

    // copy fields
    pasid_t pasid;
    logic [63:0] src;
    logic [63:0] dst;
    logic [63:0] length;
    logic [63:0] write_limit;
    bit reads_exact;
    va_line_t chunk_end_line [$];
    int chunk_reads [$];
    int read_expected [va_line_t];
    va_line_t read_sequence [$];
    bit written [va_line_t];
    vpn_t dst_frame [ppn_t];
    vpn_t src_frame [ppn_t];
    int inflight;
    va_line_t last_write_line;
    bit any_write;
    int reads_issued;
    bit ended;
    longint ended_cycle;
    bit record_taken;
    bit measured;

    // invalidation fields
    int scope;
    pasid_t scope_pasid;
    vpn_t scope_vpn;
    retired_mapping_t retire [$];
    packet_state earlier_copies [$];
    int earlier_reads [$];

    // other expectations from a case file
    bit file_expect;
    int file_status;
    logic [63:0] file_bytes;
    logic [63:0] file_va;

    function string describe();
      case (kind)
        KIND_COPY: return $sformatf("copy tag %0h pasid %0h src %0h dst %0h length %0h", tag, pasid, src, dst, length);
        KIND_LIMITS: return $sformatf("limits tag %0h", tag);
        KIND_INVALIDATION: return $sformatf("invalidation tag %0h scope %0d", tag, scope);
        default: return $sformatf("packet tag %0h opcode %0h", tag, beat0[3:0]);
      endcase
    endfunction
  endclass

  function automatic bit range_overlap(logic [63:0] a, logic [63:0] b, logic [63:0] length);
    return (a < b + length) && (b < a + length);
  endfunction

  // Predict a copy from the page table, the flips and the maximum length
  function automatic void predict_copy(packet_state p, logic [63:0] max_length);
    logic [63:0] src, dst, length, d, dst_end;
    logic [63:0] lowest_d, lowest_word_va, lowest_wide, used_end;
    bit found_uncorrectable = 0;
    bit found_wide = 0;
    bit faulted = 0;
    string open_reason = "";

    p.kind = KIND_COPY;
    p.pasid = p.beat0[43:24];
    p.length = {32'b0, p.beat0[75:44]};
    p.src = {7'b0, p.beat1[56:0]};
    p.dst = {7'b0, p.beat1[120:64]};
    p.record_expected = 1;
    p.bytes = 0;
    p.va = 0;
    src = p.src;
    dst = p.dst;
    length = p.length;
    used_end = src + length;

    // rejects
    if (p.beat0[7:4] != 0 || p.beat0[127:76] != 0 || p.beat1[63:57] != 0 || p.beat1[127:121] != 0
        || length == 0 || length > max_length || range_overlap(src, dst, length)
        || src + length > VA_TOP || dst + length > VA_TOP) begin
      p.status = STATUS_REJECTED;
      return;
    end

    // frames that the copy may touch, within the first 16 MB
    for (logic [63:0] page = dst >> 12; page <= (dst + length - 1) >> 12 && page < (dst >> 12) + 4096; page++) begin
      page_entry_t entry;
      page_key_t key = page_key(p.pasid, page[44:0]);
      if (lookup(p.pasid, page[44:0], entry)) p.dst_frame[entry.ppn] = page[44:0];
      if (iotlb_shadow.exists(key)) p.dst_frame[iotlb_shadow[key].ppn] = page[44:0];
    end
    for (logic [63:0] page = src >> 12; page <= (src + length - 1) >> 12 && page < (src >> 12) + 4096; page++) begin
      page_entry_t entry;
      page_key_t key = page_key(p.pasid, page[44:0]);
      if (lookup(p.pasid, page[44:0], entry)) p.src_frame[entry.ppn] = page[44:0];
      if (iotlb_shadow.exists(key)) p.src_frame[iotlb_shadow[key].ppn] = page[44:0];
    end

    // Chunks up to the first translation fault, or up to a chunk whose fault the interface does not give.
    // Neither reads anything.
    d = dst;
    dst_end = dst + length;
    while (d < dst_end && !faulted && open_reason == "") begin
      logic [63:0] d_next = ((d >> 12) + 1) << 12;
      logic [63:0] s0, s1;
      ppn_t frame;
      int dst_lookup, first_lookup, second_lookup;
      bit dst_bad, src_bad_first, src_bad_second, two_pages;
      int lines = 0;
      if (d_next > dst_end) d_next = dst_end;
      s0 = src + (d - dst);
      s1 = src + (d_next - dst);
      two_pages = (s0 >> 12) != ((s1 - 1) >> 12);
      dst_lookup = translate(p.pasid, d[56:12], 1, frame);
      first_lookup = translate(p.pasid, s0[56:12], 0, frame);
      second_lookup = two_pages ? translate(p.pasid, (s1 - 1) >> 12, 0, frame) : 1;
      dst_bad = dst_lookup == 0;
      src_bad_first = first_lookup == 0;
      src_bad_second = second_lookup == 0;
      if (dst_lookup == 2 || first_lookup == 2 || second_lookup == 2) begin
        p.unpredictable = 1;
        p.reason = "an IOTLB entry that may have been replaced differs from the page table";
        return;
      end
      if (dst_bad && (src_bad_first || src_bad_second))
        open_reason = "a chunk faults on both its source and its destination";
      else if (src_bad_first && src_bad_second)
        open_reason = "both source pages of a chunk fault";
      else if (dst_bad) begin
        faulted = 1;
        p.status = STATUS_DESTINATION_FAULT;
        p.bytes = d - dst;
        p.va = d;
      end else if (src_bad_first || src_bad_second) begin
        faulted = 1;
        p.status = STATUS_SOURCE_FAULT;
        p.bytes = d - dst;
        p.va = src_bad_first ? s0 : ((s1 - 1) >> 12) << 12;
      end else begin
        for (logic [63:0] line = s0 >> 6; line <= (s1 - 1) >> 6; line++) begin
          va_line_t key = line[50:0];
          if (p.read_expected.exists(key)) p.read_expected[key]++;
          else p.read_expected[key] = 1;
          p.read_sequence.push_back(key);
          lines++;
        end
        p.chunk_reads.push_back(lines);
        p.chunk_end_line.push_back(((d_next - 1) >> 6));
      end
      if (faulted || open_reason != "") used_end = src + (d - dst);
      d = d_next;
    end

    // Uncorrectable words used by the chunks before it. A failing chunk reads nothing, so a word of a line
    // that an earlier chunk reads, with bytes of the failing chunk alone, is not used.
    foreach (p.read_expected[key]) begin
      logic [63:0] line_va = {7'b0, key, 6'b0};
      ppn_t frame;
      line_t pa_line;
      line_data_t mask;
      void'(translate(p.pasid, line_va[56:12], 0, frame));
      pa_line = {frame, line_va[11:6]};
      if (!flip_mask.exists(pa_line)) continue;
      mask = flip_mask[pa_line];
      for (int w = 0; w < 8; w++) begin
        int flips = $countones(mask[72*w +: 72]);
        logic [63:0] word_va = line_va + 8 * w;
        logic [63:0] first_used = (word_va > src) ? word_va : src;
        logic [63:0] dst_byte = first_used - src + dst;
        if (flips < 2 || !(word_va < used_end && src < word_va + 8)) continue;
        if (flips > 2 && (!found_wide || dst_byte < lowest_wide)) lowest_wide = dst_byte;
        if (flips > 2) found_wide = 1;
        else begin
          if (!found_uncorrectable || dst_byte < lowest_d) begin
            lowest_d = dst_byte;
            lowest_word_va = word_va;
          end
          found_uncorrectable = 1;
        end
      end
    end

    // The failure whose destination bytes come first is reported, so an uncorrectable word, which lies in
    // an earlier chunk, goes before a translation fault
    if (found_wide && (!found_uncorrectable || lowest_wide < lowest_d)) begin
      p.unpredictable = 1;
      p.reason = "a used word has three or more flipped bits";
    end else if (found_uncorrectable) begin
      logic [63:0] line_base = lowest_d & ~64'h3F;
      p.status = STATUS_UNCORRECTABLE;
      p.bytes = (line_base <= dst) ? 0 : line_base - dst;
      p.va = lowest_word_va;
      p.reads_exact = 0;
    end else if (open_reason != "") begin
      p.unpredictable = 1;
      p.reason = open_reason;
    end else if (faulted) begin
      p.reads_exact = 1;
    end else begin
      p.status = STATUS_DONE;
      p.bytes = length;
      p.reads_exact = 1;
    end
    p.write_limit = dst + p.bytes;
  endfunction

  // Predict a one-beat packet
  function automatic void predict_single(packet_state p);
    p.record_expected = 1;
    p.bytes = 0;
    p.va = 0;
    case (p.beat0[3:0])
      OPCODE_LIMITS: begin
        int inflight = p.beat0[30:24];
        p.kind = KIND_LIMITS;
        if (p.beat0[7:4] != 0 || p.beat0[31] || p.beat0[127:64] != 0 || inflight == 0 || inflight > 64
            || p.beat0[63:32] == 0)
          p.status = STATUS_REJECTED;
        else
          p.record_expected = 0;
      end
      OPCODE_INVALIDATION: begin
        p.kind = KIND_INVALIDATION;
        p.scope = p.beat0[5:4];
        p.scope_pasid = p.beat0[43:24];
        p.scope_vpn = p.beat0[88:44];
        if (p.scope == 3 || p.beat0[7:6] != 0 || p.beat0[127:89] != 0 || (p.scope == 0 && p.scope_pasid != 0)
            || (p.scope != 2 && p.scope_vpn != 0))
          p.status = STATUS_REJECTED;
        else p.status = STATUS_INVALIDATED;
      end
      default: begin
        p.kind = KIND_OTHER;
        p.status = STATUS_REJECTED;
      end
    endcase
  endfunction

  function automatic bit in_scope(packet_state inval, pasid_t pasid, vpn_t vpn);
    case (inval.scope)
      0: return 1;
      1: return pasid == inval.scope_pasid;
      2: return pasid == inval.scope_pasid && vpn == inval.scope_vpn;
      default: return 0;
    endcase
  endfunction

endpackage
