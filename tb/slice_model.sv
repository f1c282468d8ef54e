// Slice data array model

`timescale 1ns/1ps

module slice_model
  import bathinda_dma_tb_pkg::*;
(
  input  logic         clk,
  input  logic         line_req_valid,
  output logic         line_req_ready,
  input  logic [57:0]  line_req_addr,
  input  logic [5:0]   line_req_tag,
  output logic         line_rd_valid,
  input  logic         line_rd_ready,
  output logic [5:0]   line_rd_tag,
  output logic [575:0] line_rd_data,
  input  logic         line_wr_valid,
  output logic         line_wr_ready,
  input  logic [57:0]  line_wr_addr,
  input  logic [575:0] line_wr_data,
  input  logic [63:0]  line_wr_be
);

  // settings
  int latency_min = 2;
  int latency_max = 4;
  int request_ready_percent = 100;
  int write_ready_percent = 100;
  bit hold_write_ready = 0;
  bit shuffle = 0;
  int spurious_percent = 0;
  int spurious_gap = 3;
  int generation_percent = 0;

  // Every slow_every-th read accepted returns after slow_latency cycles, when slow_every is set
  int slow_every = 0;
  int slow_latency = SLICE_MAX_READ_LATENCY;

  // Returns leave oldest first, in any order while the oldest has time to spare
  localparam int SLACK_LIMIT = SLICE_MAX_READ_LATENCY - 24;

  typedef struct {
    int tag;
    line_t line;
    longint accepted;
    longint due;
  } read_t;

  // reads in flight
  read_t pending [$];
  longint cycle = 0;
  bit presenting = 0;
  bit presenting_spurious = 0;
  bit spurious_fresh = 0;
  bit presenting_generation = 0;
  int presented_tag;
  int spurious_sent = 0;
  int spurious_early = 0;
  int generation_sent = 0;
  int last_returned = 0;
  longint returned_at [64] = '{default: -1000};
  int reads_accepted = 0;

  // values for the next cycle
  logic line_req_ready_next = 1'b0;
  logic line_rd_valid_next = 1'b0;
  logic [5:0] line_rd_tag_next = '0;
  logic [575:0] line_rd_data_next = '0;
  logic line_wr_ready_next = 1'b0;

  initial begin
    line_req_ready = 1'b0;
    line_rd_valid = 1'b0;
    line_rd_tag = '0;
    line_rd_data = '0;
    line_wr_ready = 1'b0;
  end

  // A tag that no read holds, whose entry's last return was taken at least spurious_gap cycles before the
  // next edge
  function automatic bit tag_unused(int tag);
    return !tag_pending(tag) && cycle + 1 - returned_at[tracker_entry(tag)] >= spurious_gap;
  endfunction

  function automatic bit tag_pending(int tag);
    if (presenting && !presenting_spurious && presented_tag == tag) return 1;
    foreach (pending[i]) if (pending[i].tag == tag) return 1;
    return 0;
  endfunction

  function automatic longint next_due();
    longint due = cycle + 1000;
    foreach (pending[i]) if (pending[i].due < due) due = pending[i].due;
    return due;
  endfunction

  function automatic bit percent(int value);
    return $urandom_range(99, 0) < value;
  endfunction

  // Drive at the falling edge, away from the engine's clock tree. A return with no read in flight is
  // withdrawn when the engine offers a request with its tag, which the next edge may accept.
  always @(negedge clk) begin
    if (spurious_fresh && line_req_valid && line_req_tag == presented_tag) begin
      line_rd_valid_next = 1'b0;
      presenting = 0;
      presenting_spurious = 0;
    end else if (spurious_fresh) begin
      spurious_sent++;
      if (cycle + 1 - returned_at[tracker_entry(presented_tag)] < 3) spurious_early++;
      if (presenting_generation) generation_sent++;
    end
    spurious_fresh = 0;
    line_req_ready = line_req_ready_next;
    line_rd_valid = line_rd_valid_next;
    line_rd_tag = line_rd_tag_next;
    line_rd_data = line_rd_data_next;
    line_wr_ready = line_wr_ready_next;
  end

  always @(posedge clk) begin
    cycle++;

    // retire the return that was taken
    if (line_rd_valid && line_rd_ready) begin
      if (!presenting_spurious) begin
        returned_at[tracker_entry(presented_tag)] = cycle;
        last_returned = presented_tag;
      end
      presenting = 0;
      presenting_spurious = 0;
    end

    // accept a read request
    if (line_req_valid && line_req_ready) begin
      automatic read_t entry;
      automatic int latency = $urandom_range(latency_max, latency_min);
      if (slow_every > 0 && reads_accepted % slow_every == slow_every - 1) latency = slow_latency;
      if (tag_pending(line_req_tag))
        fail($sformatf("line_req_tag %0d reused while its read is still in flight at the slice", line_req_tag));
      entry.tag = line_req_tag;
      entry.line = line_req_addr;
      entry.accepted = cycle;
      entry.due = cycle + latency;
      pending.push_back(entry);
      reads_accepted++;
    end

    // store a line write
    if (line_wr_valid && line_wr_ready) memory_write(line_wr_addr, line_wr_data, line_wr_be);

    // present the next return
    if (!presenting) begin
      automatic int pick = -1;
      foreach (pending[i])
        if (pending[i].due <= cycle + 1) begin
          if (pick < 0 || pending[i].accepted < pending[pick].accepted) pick = i;
        end
      if (pick >= 0 && shuffle && cycle + 1 - pending[pick].accepted < SLACK_LIMIT)
        foreach (pending[i])
          if (pending[i].due <= cycle + 1 && percent(30)) pick = i;
      if (pick >= 0) begin
        if (cycle + 1 - pending[pick].accepted > SLICE_MAX_READ_LATENCY)
          fail($sformatf("slice model returns tag %0d after %0d cycles", pending[pick].tag,
                         cycle + 1 - pending[pick].accepted));
        line_rd_valid_next = 1'b1;
        line_rd_tag_next = pending[pick].tag[5:0];
        line_rd_data_next = read_return(pending[pick].line);
        presented_tag = pending[pick].tag;
        presenting = 1;
        pending.delete(pick);
      end else if (spurious_percent > 0 && percent(spurious_percent)) begin
        automatic int tag = (spurious_gap < 3 && percent(50)) ? last_returned : $urandom_range(63, 0);
        presenting_generation = 0;

        // the entry of a read in flight under the other generation
        if (GENERATION_TAGS && generation_percent > 0 && pending.size() > 0 && percent(generation_percent)) begin
          tag = pending[$urandom_range(pending.size() - 1, 0)].tag ^ 32;
          presenting_generation = tag_unused(tag);
        end
        for (int t = 0; t < 64 && !tag_unused(tag); t++) tag = (tag + 1) % 64;
        if (tag_unused(tag)) begin
          automatic line_data_t noise;
          for (int w = 0; w < 18; w++) noise[32*w +: 32] = $urandom();
          line_rd_valid_next = 1'b1;
          line_rd_tag_next = tag[5:0];
          line_rd_data_next = noise;
          presented_tag = tag;
          presenting = 1;
          presenting_spurious = 1;
          spurious_fresh = 1;
        end else line_rd_valid_next = 1'b0;
      end else line_rd_valid_next = 1'b0;
    end

    // readies
    line_req_ready_next = percent(request_ready_percent);
    line_wr_ready_next = !hold_write_ready && percent(write_ready_percent);
  end

endmodule
