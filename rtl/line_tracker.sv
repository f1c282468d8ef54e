// Line-read tracker

module line_tracker #(
  parameter int DEPTH = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         alloc_ready,
  output logic [5:0]   alloc_tag,
  input  logic         alloc_valid,
  input  logic [4:0]   alloc_ctx,
  input  logic [6:0]   alloc_slot,
  input  logic [5:0]   alloc_rotate,
  input  logic [5:0]   alloc_first,
  input  logic [5:0]   alloc_last,

  input  logic         lookup_valid,
  input  logic [5:0]   lookup_tag,
  output logic         lookup_hit,
  output logic [6:0]   lookup_slot,
  output logic [5:0]   lookup_rotate,
  output logic [5:0]   lookup_first,
  output logic [5:0]   lookup_last,

  input  logic         free_valid,
  input  logic [5:0]   free_tag,
  input  logic         sent_valid,
  input  logic [5:0]   sent_tag,

  input  logic [6:0]   inflight_limit,
  output logic [31:0]  under_limit
);

  localparam bit GENERATION = DEPTH <= 32;
  localparam int INDEX = GENERATION ? 5 : 6;
  localparam int PAYLOAD = 30;

  logic [DEPTH-1:0]   entry_valid;
  logic [DEPTH-1:0]   entry_sent;
  logic [DEPTH-1:0]   entry_generation;
  logic [PAYLOAD-1:0] entry_payload [DEPTH];
  logic [DEPTH-1:0]   entry_clk;
  logic [PAYLOAD-1:0] alloc_payload;

  logic [INDEX-1:0]   next_index;
  logic               next_valid;
  logic [DEPTH-1:0]   next_onehot;
  logic [DEPTH-1:0]   candidates;
  logic [DEPTH-1:0]   candidate_first;
  logic [INDEX-1:0]   candidate_index;

  logic [INDEX-1:0]   lookup_index;
  logic               lookup_in_range;
  logic [24:0]        lookup_payload;
  logic [INDEX-1:0]   free_index;
  logic               free_hit;
  logic               sent_hit;

  logic               count_free;
  logic [4:0]         count_free_ctx;
  logic [6:0]         inflight [32];

  // Inclusive prefix OR, in log depth
  function automatic logic [DEPTH-1:0] prefix_or(input logic [DEPTH-1:0] value);
    logic [DEPTH-1:0] result;
    result = value;
    for (int level = 1; level < DEPTH; level = level * 2) begin
      result = result | (result << level);
    end
    return result;
  endfunction

  // Keep the next free entry ready
  // The pick excludes only the entry in use now, so the free bits need not wait for this cycle's allocation.
  assign next_onehot     = next_valid ? DEPTH'(1) << next_index : '0;
  assign candidates      = ~entry_valid & ~next_onehot;
  assign candidate_first = candidates & ~(prefix_or(candidates) << 1);

  always_comb begin
    candidate_index = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (candidate_first[e]) begin
        candidate_index = candidate_index | INDEX'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (alloc_valid || !next_valid) begin
      next_valid <= |candidates;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid || !next_valid) begin
      next_index <= candidate_index;
    end
  end

  assign alloc_ready = next_valid;

  if (GENERATION) begin : g_generation_tag
    assign alloc_tag = {~entry_generation[next_index], next_index};
  end else begin : g_plain_tag
    assign alloc_tag = next_index;
  end

  // Validity and generation
  if (GENERATION) begin : g_generation_sent
    assign sent_hit = sent_valid && entry_generation[sent_tag[INDEX-1:0]] == sent_tag[5];
  end else begin : g_plain_sent
    assign sent_hit = sent_valid;
  end

  assign free_index = free_tag[INDEX-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid      <= '0;
      entry_sent       <= '0;
      entry_generation <= '0;
    end else begin
      if (free_hit) begin
        entry_valid[free_index] <= 1'b0;
      end
      if (lookup_hit) begin
        entry_sent[lookup_index] <= 1'b0;
      end
      if (sent_hit) begin
        entry_sent[sent_tag[INDEX-1:0]] <= 1'b1;
      end
      if (alloc_valid) begin
        entry_valid[next_index]      <= 1'b1;
        entry_sent[next_index]       <= 1'b0;
        entry_generation[next_index] <= ~entry_generation[next_index];
      end
    end
  end

  // Write each entry through its own clock gate
  assign alloc_payload = {alloc_ctx, alloc_slot, alloc_rotate, alloc_first, alloc_last};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_valid && next_index == INDEX'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [PAYLOAD-1:0] payload;

    always_ff @(posedge entry_clk[e]) begin
      payload <= alloc_payload;
    end

    assign entry_payload[e] = payload;
  end

  // Look up a read return
  // An entry answers from the slice's acceptance of its request to its first return. A repeated return,
  // which can come while the entry waits for its staging write, then meets nothing live.
  assign lookup_index    = lookup_tag[INDEX-1:0];
  assign lookup_in_range = 32'(lookup_index) < DEPTH;
  assign lookup_payload  = entry_payload[lookup_in_range ? lookup_index : '0][24:0];

  if (GENERATION) begin : g_generation_hit
    assign lookup_hit = lookup_valid && entry_valid[lookup_index] && entry_sent[lookup_index]
                     && entry_generation[lookup_index] == lookup_tag[5];
  end else begin : g_plain_hit
    assign lookup_hit = lookup_valid && lookup_in_range && entry_valid[lookup_in_range ? lookup_index : '0]
                     && entry_sent[lookup_in_range ? lookup_index : '0];
  end

  assign lookup_slot   = lookup_payload[24:18];
  assign lookup_rotate = lookup_payload[17:12];
  assign lookup_first  = lookup_payload[11:6];
  assign lookup_last   = lookup_payload[5:0];

  // Count reads in flight per context
  // The decrement lags the free by a cycle, which only delays the next read of that context.
  if (GENERATION) begin : g_generation_free
    assign free_hit = free_valid && entry_valid[free_index] && entry_generation[free_index] == free_tag[5];
  end else begin : g_plain_free
    assign free_hit = free_valid && entry_valid[free_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_free <= 1'b0;
    end else begin
      count_free <= free_hit;
    end
  end

  always_ff @(posedge clk) begin
    count_free_ctx <= entry_payload[free_index][29:25];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 32; c++) begin
        inflight[c] <= '0;
      end
      under_limit <= '1;
    end else begin
      for (int c = 0; c < 32; c++) begin
        logic [6:0] count;
        count = inflight[c];
        if (alloc_valid && alloc_ctx == 5'(c)) begin
          count = count + 7'd1;
        end
        if (count_free && count_free_ctx == 5'(c)) begin
          count = count - 7'd1;
        end
        inflight[c]    <= count;
        under_limit[c] <= count < inflight_limit;
      end
    end
  end

  // Check allocation and return rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      alloc_when_ready : assert (!alloc_valid || next_valid);
      alloc_to_free_entry : assert (!alloc_valid || !entry_valid[next_index]);
    end
  end

endmodule
