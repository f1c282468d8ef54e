// System MMU model

`timescale 1ns/1ps

module mmu_model
  import bathinda_dma_tb_pkg::*;
(
  input  logic        mmu_clk,
  input  logic        rst_n,
  input  logic        mmu_rst_n,
  input  logic        mmu_req_valid,
  output logic        mmu_req_ready,
  input  logic [1:0]  mmu_req_id,
  input  logic [19:0] mmu_req_pasid,
  input  logic [44:0] mmu_req_vpn,
  input  logic        mmu_req_write,
  output logic        mmu_rsp_valid,
  input  logic        mmu_rsp_ready,
  output logic [1:0]  mmu_rsp_id,
  output logic [51:0] mmu_rsp_ppn,
  output logic        mmu_rsp_fault,
  output logic        mmu_rsp_read,
  output logic        mmu_rsp_write
);

  // settings
  int latency_min = 6;
  int latency_max = 12;
  int write_latency_extra = 0;
  int ready_percent = 100;
  bit hold_ready = 0;
  bit write_only_on_write = 0;
  bit shuffle = 0;
  bit checking = 0;
  int page_latency [page_key_t];

  // Requests accepted while hold_responses is set wait until answer_held_at edges after a reset
  bit hold_responses = 0;
  int answer_held_at = -1;

  // statistics
  int requests = 0;
  int read_requests [page_key_t];
  int write_requests [page_key_t];
  int old_taken = 0;
  int old_met = 0;
  int old_latency_max = 0;
  int old_first_edge = -1;
  int resets = 0;
  int drains_ended = 0;
  int drains_crossed = 0;
  bit crossed = 1;
  longint released_at = 0;

  typedef struct {
    int id;
    page_key_t page;
    bit write;
    ppn_t ppn;
    bit fault;
    bit read_permission;
    bit write_permission;
    longint accepted;
    longint due;
    time window_start;
    bit held;
    int epoch;
  } request_t;

  request_t pending [$];

  // Responses leave oldest first, in any order while the oldest has time to spare
  localparam int SLACK_LIMIT = MMU_MAX_LATENCY - 24;
  request_t shown;
  bit presenting = 0;
  longint cycle = 0;
  int quiet_edges = 0;
  bit drain_ready_seen = 0;
  bit request_idle = 1;
  bit reset_seen = 1;
  bit reset_before = 1;
  time busy_since = 0;

  // Time of the latest invalidation or reset, set by the testbench
  time last_change_time = 0;

  initial begin
    mmu_req_ready = 1'b0;
    mmu_rsp_valid = 1'b0;
    mmu_rsp_id = '0;
    mmu_rsp_ppn = '0;
    mmu_rsp_fault = 1'b0;
    mmu_rsp_read = 1'b0;
    mmu_rsp_write = 1'b0;
  end

  function automatic bit percent(int value);
    return $urandom_range(99, 0) < value;
  endfunction

  function automatic int outstanding();
    return pending.size() + (presenting ? 1 : 0);
  endfunction

  function automatic bit id_outstanding(int id);
    if (presenting && shown.id == id) return 1;
    foreach (pending[i]) if (pending[i].id == id) return 1;
    return 0;
  endfunction

  function automatic int held_count();
    int count = 0;
    foreach (pending[i]) if (pending[i].held) count++;
    return count;
  endfunction

  function automatic page_key_t held_page(int id);
    foreach (pending[i]) if (pending[i].held && pending[i].id == id) return pending[i].page;
    return '0;
  endfunction

  function automatic ppn_t held_ppn(int id);
    foreach (pending[i]) if (pending[i].held && pending[i].id == id) return pending[i].ppn;
    return '0;
  endfunction

  function automatic bit held_write(int id);
    foreach (pending[i]) if (pending[i].held && pending[i].id == id) return pending[i].write;
    return 0;
  endfunction

  function automatic void answer_held();
    foreach (pending[i])
      if (pending[i].held) begin
        pending[i].held = 0;
        pending[i].due = cycle + 1;
      end
  endfunction

  // A request of a later epoch, accepted after the latest reset, is outstanding under this id
  function automatic bit later_id_outstanding(int id, int epoch);
    foreach (pending[i]) if (pending[i].id == id && pending[i].epoch > epoch) return 1;
    return 0;
  endfunction

  // A read waits behind any live request for its page, a write behind a live write request.
  // A request that may have been made before the latest invalidation or reset is not live.
  function automatic bit merge_expected(request_t entry, page_key_t page, bit write);
    if (entry.page != page) return 0;
    if (entry.window_start <= last_change_time) return 0;
    return !write || entry.write;
  endfunction

  // values for the next cycle
  logic mmu_req_ready_next = 1'b0;
  logic mmu_rsp_valid_next = 1'b0;
  logic [1:0] mmu_rsp_id_next = '0;
  logic [51:0] mmu_rsp_ppn_next = '0;
  logic mmu_rsp_fault_next = 1'b0;
  logic mmu_rsp_read_next = 1'b0;
  logic mmu_rsp_write_next = 1'b0;

  // Drive at the falling edge, away from the engine's clock tree
  always @(negedge mmu_clk) begin
    mmu_req_ready = mmu_req_ready_next;
    mmu_rsp_valid = mmu_rsp_valid_next;
    mmu_rsp_id = mmu_rsp_id_next;
    mmu_rsp_ppn = mmu_rsp_ppn_next;
    mmu_rsp_fault = mmu_rsp_fault_next;
    mmu_rsp_read = mmu_rsp_read_next;
    mmu_rsp_write = mmu_rsp_write_next;
  end

  always @(posedge mmu_clk) begin
    cycle++;

    // port state in and after reset
    reset_before = reset_seen;
    reset_seen = !rst_n || !mmu_rst_n;
    if (!rst_n || !mmu_rst_n) begin
      if (!reset_before || cycle == 1) begin
        resets++;
        crossed = 0;
      end
      if (checking && reset_before && mmu_req_valid) fail("mmu_req_valid high during a reset");
      if (checking && reset_before && mmu_rsp_ready) fail("mmu_rsp_ready high during a reset");
      quiet_edges = 0;
      drain_ready_seen = 0;
    end else begin
      if (quiet_edges == 0) released_at = cycle;
      if (quiet_edges < MMU_DRAIN + 100) quiet_edges++;
      if (quiet_edges == MMU_DRAIN + 1) drains_ended++;
      if (quiet_edges <= MMU_DRAIN && checking) begin
        if (mmu_req_valid) fail($sformatf("mmu_req_valid high %0d mmu_clk cycles after a reset", quiet_edges));
        if (mmu_rsp_ready) drain_ready_seen = 1;
        else if (drain_ready_seen) fail("mmu_rsp_ready low inside MMU_DRAIN");
        if (quiet_edges == MMU_DRAIN && !drain_ready_seen) fail("mmu_rsp_ready never high inside MMU_DRAIN");
      end
    end

    // retire the response that was taken, and note what it may install
    if (mmu_rsp_valid && mmu_rsp_ready) begin
      presenting = 0;
      if (shown.epoch < resets) begin
        old_taken++;
        if (old_first_edge < 0) old_first_edge = quiet_edges;
        if (later_id_outstanding(shown.id, shown.epoch)) old_met++;
        if (int'(cycle - shown.accepted) > old_latency_max) old_latency_max = int'(cycle - shown.accepted);
      end
      if (!crossed && shown.epoch == resets && quiet_edges > MMU_DRAIN && rst_n && mmu_rst_n) begin
        crossed = 1;
        drains_crossed++;
        $display("%0t MMU port: request accepted %0d and answered %0d mmu_clk cycles after a reset", $time,
                 shown.accepted - released_at + 1, cycle - released_at + 1);
      end
      if (!shown.fault && rst_n && mmu_rst_n && quiet_edges > MMU_DRAIN)
        note_fill(shown.page, shown.ppn, shown.read_permission, shown.write_permission,
                  shown.window_start > last_change_time && quiet_edges > MMU_DRAIN + 8);
    end

    // note when the request port became busy
    if (!mmu_req_valid) request_idle = 1;
    else if (request_idle) begin
      request_idle = 0;
      busy_since = $time;
    end

    // accept a request
    if (mmu_req_valid && mmu_req_ready) begin
      automatic request_t entry;
      automatic page_entry_t mapping;
      automatic int latency;
      automatic page_key_t page = page_key(mmu_req_pasid, mmu_req_vpn);
      if (id_outstanding(mmu_req_id)) fail($sformatf("mmu_req_id %0d reused while outstanding", mmu_req_id));
      if (outstanding() >= 4) fail("more than four MMU requests outstanding");
      if (presenting && merge_expected(shown, page, mmu_req_write))
        fail($sformatf("second MMU request for pasid %0h vpn %0h while one is outstanding", mmu_req_pasid, mmu_req_vpn));
      foreach (pending[i])
        if (merge_expected(pending[i], page, mmu_req_write))
          fail($sformatf("second MMU request for pasid %0h vpn %0h while one is outstanding", mmu_req_pasid, mmu_req_vpn));
      entry.id = mmu_req_id;
      entry.page = page;
      entry.write = mmu_req_write;
      entry.window_start = (busy_since > 107) ? busy_since - 107 : 0;
      if (lookup(mmu_req_pasid, mmu_req_vpn, mapping)) begin
        entry.fault = 0;
        entry.ppn = mapping.ppn;
        entry.read_permission = mapping.read;
        entry.write_permission = mapping.write && (!write_only_on_write || mmu_req_write);
      end else begin
        entry.fault = 1;
        entry.ppn = ppn_t'({$urandom(), $urandom()});
        entry.read_permission = $urandom_range(1, 0);
        entry.write_permission = $urandom_range(1, 0);
      end
      if (page_latency.exists(page)) latency = page_latency[page];
      else latency = $urandom_range(latency_max, latency_min);
      if (mmu_req_write) latency += write_latency_extra;
      if (latency > MMU_MAX_LATENCY - 6) latency = MMU_MAX_LATENCY - 6;
      entry.accepted = cycle;
      entry.due = cycle + latency;
      entry.held = hold_responses;
      entry.epoch = resets;
      pending.push_back(entry);
      requests++;
      if (mmu_req_write && write_requests.exists(page)) write_requests[page]++;
      else if (mmu_req_write) write_requests[page] = 1;
      else if (read_requests.exists(page)) read_requests[page]++;
      else read_requests[page] = 1;
    end

    // answer held requests at the set edge after a reset
    if (answer_held_at >= 0 && rst_n && mmu_rst_n && quiet_edges == answer_held_at) answer_held();

    // present the next response
    if (!presenting) begin
      automatic int pick = -1;
      foreach (pending[i])
        if (!pending[i].held && pending[i].due <= cycle + 1) begin
          if (pick < 0 || pending[i].accepted < pending[pick].accepted) pick = i;
        end
      if (pick >= 0 && shuffle && cycle + 1 - pending[pick].accepted < SLACK_LIMIT)
        foreach (pending[i])
          if (pending[i].due <= cycle + 1 && percent(30)) pick = i;
      if (pick >= 0) begin
        shown = pending[pick];
        pending.delete(pick);
        presenting = 1;
        if (cycle + 1 - shown.accepted > MMU_MAX_LATENCY) fail("MMU model answers too late");
        mmu_rsp_valid_next = 1'b1;
        mmu_rsp_id_next = shown.id[1:0];
        mmu_rsp_ppn_next = shown.ppn;
        mmu_rsp_fault_next = shown.fault;
        mmu_rsp_read_next = shown.read_permission;
        mmu_rsp_write_next = shown.write_permission;
      end else mmu_rsp_valid_next = 1'b0;
    end

    mmu_req_ready_next = !hold_ready && percent(ready_percent);
  end

  function automatic int write_count(pasid_t pasid, vpn_t vpn);
    page_key_t page = page_key(pasid, vpn);
    int count = 0;
    if (write_requests.exists(page)) count = write_requests[page];
    return count;
  endfunction

  function automatic int read_count(pasid_t pasid, vpn_t vpn);
    page_key_t page = page_key(pasid, vpn);
    int count = 0;
    if (read_requests.exists(page)) count = read_requests[page];
    return count;
  endfunction

endmodule
