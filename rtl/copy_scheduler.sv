// Copy scheduler

module copy_scheduler (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load_done,
  input  logic [4:0]   load_done_ctx,

  input  logic [31:0]  fault_stop,
  input  logic         abort_stop_valid,
  input  logic [4:0]   abort_stop_ctx,
  input  logic [31:0]  under_limit,
  input  logic         hold_grant,

  output logic         read_valid,
  output logic [4:0]   read_ctx,
  input  logic [56:0]  read_src,
  input  logic [56:0]  read_dst,
  input  logic [31:0]  read_remaining,
  input  logic [19:0]  read_pasid,
  input  logic [15:0]  read_tag,

  output logic         update_valid,
  output logic [4:0]   update_ctx,
  output logic [56:0]  update_src,
  output logic [56:0]  update_dst,
  output logic [31:0]  update_remaining,
  output logic [19:0]  update_pasid,
  output logic [15:0]  update_tag,

  output logic         chunk_valid,
  output logic [4:0]   chunk_ctx,
  output logic [19:0]  chunk_pasid,
  output logic [56:0]  chunk_src,
  output logic [56:0]  chunk_dst,
  output logic         chunk_first,
  output logic         chunk_last,
  output logic [6:0]   chunk_src_lines,
  output logic [6:0]   chunk_dst_lines,
  output logic [5:0]   chunk_src_last,
  output logic [5:0]   chunk_dst_last,
  output logic [6:0]   chunk_lines_a,
  output logic         chunk_two_pages,

  input  logic         release_a_valid,
  input  logic [4:0]   release_a_ctx,
  input  logic         release_b_valid,
  input  logic [4:0]   release_b_ctx,

  output logic [31:0]  pending,
  output logic [31:0]  stopped
);

  localparam int SLOTS = 4;

  logic [31:0]  active;
  logic [31:0]  started;
  logic [31:0]  ready;
  logic [31:0]  above;
  logic [31:0]  ready_above;
  logic [31:0]  pick_above;
  logic [31:0]  pick_any;
  logic [31:0]  grant_onehot;
  logic [4:0]   grant_ctx;
  logic         grant;
  logic [2:0]   credit;
  logic [2:0]   credit_next;

  logic         read_stage_valid;
  logic [4:0]   read_stage_ctx;

  logic         cut_valid;
  logic [4:0]   cut_ctx;
  logic         cut_first;
  logic [12:0]  cut_room;
  logic         cut_take_all;
  logic [12:0]  cut_length;

  logic         step_valid;
  logic [4:0]   step_ctx;
  logic         step_first;
  logic         step_last;
  logic [56:0]  step_src;
  logic [56:0]  step_dst;
  logic [31:0]  step_remaining;
  logic [19:0]  step_pasid;
  logic [15:0]  step_tag;
  logic [12:0]  step_length;
  logic [12:0]  step_src_span;
  logic [12:0]  step_dst_span;
  logic [12:0]  step_src_page_end;

  // Inclusive prefix OR, in log depth
  function automatic logic [31:0] prefix_or(input logic [31:0] value);
    logic [31:0] result;
    result = value;
    for (int level = 1; level < 32; level = level * 2) begin
      result = result | (result << level);
    end
    return result;
  endfunction

  // Lowest set bit
  function automatic logic [31:0] lowest(input logic [31:0] value);
    return value & ~(prefix_or(value) << 1);
  endfunction

  // Round-robin pick
  assign ready       = active & ~pending & ~stopped & under_limit;
  assign ready_above = ready & above;
  assign pick_above  = lowest(ready_above);
  assign pick_any    = lowest(ready);
  assign grant       = |ready && credit != 3'd0 && !hold_grant;
  assign grant_onehot = (|ready_above) ? pick_above : pick_any;

  always_comb begin
    grant_ctx = '0;
    for (int c = 0; c < 32; c++) begin
      if (grant_onehot[c]) begin
        grant_ctx = grant_ctx | 5'(c);
      end
    end
  end

  // Count free translation slots
  always_comb begin
    credit_next = credit;
    if (grant) begin
      credit_next = credit_next - 3'd1;
    end
    if (release_a_valid) begin
      credit_next = credit_next + 3'd1;
    end
    if (release_b_valid) begin
      credit_next = credit_next + 3'd1;
    end
  end

  // Track context state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= '0;
      started <= '0;
      pending <= '0;
      stopped <= '0;
      above   <= '0;
      credit  <= 3'(SLOTS);
    end else begin
      credit <= credit_next;
      if (grant) begin
        pending[grant_ctx] <= 1'b1;
        above              <= prefix_or(grant_onehot) << 1;
      end
      if (release_a_valid) begin
        pending[release_a_ctx] <= 1'b0;
      end
      if (release_b_valid) begin
        pending[release_b_ctx] <= 1'b0;
      end
      if (step_valid) begin
        started[step_ctx] <= 1'b1;
        if (step_last) begin
          active[step_ctx] <= 1'b0;
        end
      end
      stopped <= stopped | fault_stop;
      if (abort_stop_valid) begin
        stopped[abort_stop_ctx] <= 1'b1;
      end
      if (load_done) begin
        active[load_done_ctx]  <= 1'b1;
        started[load_done_ctx] <= 1'b0;
        stopped[load_done_ctx] <= 1'b0;
      end
    end
  end

  // Read the cursor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
    end else begin
      read_stage_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    read_stage_ctx <= grant_ctx;
  end

  assign read_valid = read_stage_valid;
  assign read_ctx   = read_stage_ctx;

  // Cut the chunk at the destination page end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_valid <= 1'b0;
    end else begin
      cut_valid <= read_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    cut_ctx   <= read_stage_ctx;
    cut_first <= !started[read_stage_ctx];
  end

  assign cut_room     = 13'h1000 - {1'b0, read_dst[11:0]};
  assign cut_take_all = read_remaining[31:13] == 19'd0 && read_remaining[12:0] <= cut_room;
  assign cut_length   = cut_take_all ? read_remaining[12:0] : cut_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= cut_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_ctx       <= cut_ctx;
    step_first     <= cut_first;
    step_last      <= cut_take_all;
    step_src       <= read_src;
    step_dst       <= read_dst;
    step_remaining <= read_remaining;
    step_pasid     <= read_pasid;
    step_tag       <= read_tag;
    step_length    <= cut_length;
  end

  // Advance the cursor and size the chunk
  assign step_src_span     = 13'(step_src[5:0]) + step_length - 13'd1;
  assign step_dst_span     = 13'(step_dst[5:0]) + step_length - 13'd1;
  assign step_src_page_end = 13'(step_src[11:0]) + step_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid  <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      chunk_valid  <= step_valid;
      update_valid <= step_valid && !step_last && !stopped[step_ctx];
    end
  end

  always_ff @(posedge clk) begin
    chunk_ctx        <= step_ctx;
    chunk_pasid      <= step_pasid;
    chunk_src        <= step_src;
    chunk_dst        <= step_dst;
    chunk_first      <= step_first;
    chunk_last       <= step_last;
    chunk_src_lines  <= step_src_span[12:6] + 7'd1;
    chunk_dst_lines  <= step_dst_span[12:6] + 7'd1;
    chunk_src_last   <= step_src_span[5:0];
    chunk_dst_last   <= step_dst_span[5:0];
    chunk_lines_a    <= 7'd64 - 7'(step_src[11:6]);
    chunk_two_pages  <= step_src_page_end > 13'h1000;
    update_ctx       <= step_ctx;
    update_src       <= step_src + 57'(step_length);
    update_dst       <= step_dst + 57'(step_length);
    update_remaining <= step_remaining - 32'(step_length);
    update_pasid     <= step_pasid;
    update_tag       <= step_tag;
  end

  // Check the one-chunk rule and the credit count
  always_ff @(posedge clk) begin
    if (rst_n) begin
      credit_in_range : assert (credit <= 3'(SLOTS));
      chunk_length_nonzero : assert (!step_valid || step_length != 13'd0);
    end
  end

endmodule
