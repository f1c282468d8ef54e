// Command decoder

module cmd_decoder (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  input  logic         release_valid,
  input  logic [4:0]   release_ctx,

  output logic         load_valid,
  input  logic         load_ready,
  output logic [4:0]   load_ctx,
  output logic [56:0]  load_src,
  output logic [56:0]  load_dst,
  output logic [31:0]  load_remaining,
  output logic [19:0]  load_pasid,
  output logic [15:0]  load_tag,

  output logic         reject_valid,
  input  logic         reject_ready,
  output logic [15:0]  reject_tag,

  input  logic         inval_credit,
  output logic         inval_valid,
  input  logic         inval_ready,
  output logic [1:0]   inval_scope,
  output logic [19:0]  inval_pasid,
  output logic [44:0]  inval_vpn,
  output logic [15:0]  inval_tag,
  output logic         stale_mark,

  output logic [6:0]   inflight_limit
);

  localparam logic [3:0] OPCODE_COPY   = 4'h1;
  localparam logic [3:0] OPCODE_LIMITS = 4'h2;
  localparam logic [3:0] OPCODE_INVAL  = 4'h3;

  localparam logic [1:0] KIND_COPY   = 2'd0;
  localparam logic [1:0] KIND_LIMITS = 2'd1;
  localparam logic [1:0] KIND_INVAL  = 2'd2;
  localparam logic [1:0] KIND_OTHER  = 2'd3;

  logic         gate_second;
  logic         port_second;
  logic [5:0]   available;
  logic [5:0]   available_next;
  logic         available_zero;
  logic         port_take;
  logic         claim;
  logic         claim_seen;
  logic         release_seen;
  logic         unclaim;

  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat;
  logic         beat_ready_in;
  logic [3:0]   beat_opcode;

  logic         first_valid;
  logic [127:4] first_beat;
  logic         first_length_ok;
  logic         pop;
  logic         packet_done;
  logic [127:4] packet_beat0;
  logic [127:0] packet_beat1;

  logic         limits_ok;
  logic         limits_at_port;
  logic         limit_taken;
  logic [6:0]   limit_value;
  logic         inval_ok;
  logic         length_ok;
  logic [31:0]  max_length;

  logic         check_valid;
  logic         check_ready;
  logic [1:0]   check_kind;
  logic [127:4] check_beat0;
  logic [127:0] check_beat1;
  logic         check_length_ok;
  logic         check_fields_ok;
  logic [57:0]  check_src_end;
  logic [57:0]  check_dst_end;

  logic         decide_valid;
  logic         decide_ready;
  logic [1:0]   decide_kind;
  logic         decide_fields_ok;
  logic [56:0]  decide_src;
  logic [56:0]  decide_dst;
  logic [57:0]  decide_src_end;
  logic [57:0]  decide_dst_end;
  logic [31:0]  decide_length;
  logic [19:0]  decide_pasid;
  logic [15:0]  decide_tag;
  logic [1:0]   decide_scope;
  logic [44:0]  decide_vpn;
  logic         decide_accept;
  logic         decide_copy_accept;
  logic         decide_inval_accept;
  logic         decide_reject;

  logic [31:0]  free_ctx;
  logic [31:0]  free_first;
  logic [4:0]   free_index;
  logic [4:0]   release_seen_ctx;
  logic         allocate;

  // Hold a copy's second beat at the port while no context can take it
  assign gate_second = port_second && available_zero;
  assign cmd_ready   = beat_ready_in && !gate_second;
  assign port_take   = cmd_valid && cmd_ready;
  assign claim       = port_take && port_second;
  assign unclaim     = decide_valid && decide_kind == KIND_COPY && decide_reject && reject_ready;

  // Count claims a cycle late to keep the command port inputs off the counter
  // Two second beats are at least two cycles apart, so the late count never lets one through too many.
  // A release counts at once, so a held second beat goes in the cycle after the record is accepted.
  always_comb begin
    available_next = available;
    if (claim_seen) begin
      available_next = available_next - 6'd1;
    end
    if (release_valid) begin
      available_next = available_next + 6'd1;
    end
    if (unclaim) begin
      available_next = available_next + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_second    <= 1'b0;
      claim_seen     <= 1'b0;
      release_seen   <= 1'b0;
      available      <= 6'd32;
      available_zero <= 1'b0;
    end else begin
      if (port_take) begin
        port_second <= !port_second && cmd_data[3:0] == OPCODE_COPY;
      end
      claim_seen     <= claim;
      release_seen   <= release_valid;
      available      <= available_next;
      available_zero <= available_next == 6'd0;
    end
  end

  // Buffer the port
  port_buffer #(
    .WIDTH (128),
    .LANES (2)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cmd_valid && !gate_second),
    .in_ready  (beat_ready_in),
    .in_data   (cmd_data),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat)
  );

  // Frame packets
  assign beat_opcode = beat[3:0];
  assign beat_ready  = first_valid ? check_ready : (beat_opcode == OPCODE_COPY || check_ready);
  assign pop         = beat_valid && beat_ready;
  assign packet_done = pop && (first_valid || beat_opcode != OPCODE_COPY);

  assign packet_beat0 = first_valid ? first_beat : beat[127:4];
  assign packet_beat1 = beat;

  // Check limits and invalidations as they leave the port
  assign limits_ok = beat_opcode == OPCODE_LIMITS
                  && beat[7:4] == 4'd0
                  && beat[31] == 1'b0
                  && beat[127:64] == 64'd0
                  && beat[30:24] != 7'd0
                  && beat[30:24] <= 7'd64
                  && beat[63:32] != 32'd0;

  assign inval_ok = beat_opcode == OPCODE_INVAL
                 && beat[5:4] != 2'd3
                 && beat[7:6] == 2'd0
                 && beat[127:89] == 39'd0
                 && (beat[5:4] != 2'd0 || beat[43:24] == 20'd0)
                 && (beat[5:4] == 2'd2 || beat[88:44] == 45'd0);

  assign length_ok = beat[75:44] != 32'd0 && beat[75:44] <= max_length;

  // Apply a maximum length as the packet leaves the port buffer, so that it takes effect in packet order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_length <= 32'hFFFF_FFFF;
      stale_mark <= 1'b0;
    end else begin
      if (pop && !first_valid && limits_ok) begin
        max_length <= beat[63:32];
      end
      stale_mark <= pop && !first_valid && inval_ok;
    end
  end

  // Take an in-flight limit at the port handshake
  // Running copies see it two cycles later, however long the packet then waits behind others.
  assign limits_at_port = cmd_data[3:0] == OPCODE_LIMITS
                       && cmd_data[7:4] == 4'd0
                       && cmd_data[31] == 1'b0
                       && cmd_data[127:64] == 64'd0
                       && cmd_data[30:24] != 7'd0
                       && cmd_data[30:24] <= 7'd64
                       && cmd_data[63:32] != 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_taken    <= 1'b0;
      inflight_limit <= 7'd64;
    end else begin
      limit_taken <= port_take && !port_second && limits_at_port;
      if (limit_taken) begin
        inflight_limit <= limit_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    limit_value <= cmd_data[30:24];
  end

  // Hold a copy's first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else if (pop) begin
      first_valid <= !first_valid && beat_opcode == OPCODE_COPY;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !first_valid) begin
      first_beat      <= beat[127:4];
      first_length_ok <= length_ok;
    end
  end

  // Check stage
  assign check_ready = !check_valid || decide_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else if (check_ready) begin
      check_valid <= packet_done;
    end
  end

  always_ff @(posedge clk) begin
    if (check_ready && packet_done) begin
      check_beat0 <= packet_beat0;
      check_beat1 <= packet_beat1;
      if (first_valid) begin
        check_kind      <= KIND_COPY;
        check_length_ok <= first_length_ok;
      end else begin
        check_length_ok <= 1'b0;
        if (beat_opcode == OPCODE_LIMITS) begin
          check_kind <= KIND_LIMITS;
        end else if (beat_opcode == OPCODE_INVAL) begin
          check_kind <= KIND_INVAL;
        end else begin
          check_kind <= KIND_OTHER;
        end
      end
      check_fields_ok <= first_valid ? 1'b1 : (limits_ok || inval_ok);
    end
  end

  assign check_src_end = {1'b0, check_beat1[56:0]} + {26'd0, check_beat0[75:44]};
  assign check_dst_end = {1'b0, check_beat1[120:64]} + {26'd0, check_beat0[75:44]};

  // Decide stage
  assign decide_ready = !decide_valid || !(decide_copy_accept || decide_inval_accept || decide_reject)
                     || (decide_copy_accept && load_ready)
                     || (decide_inval_accept && inval_ready && inval_credit)
                     || (decide_reject && reject_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else if (decide_ready) begin
      decide_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_ready && check_valid) begin
      decide_kind    <= check_kind;
      decide_src     <= check_beat1[56:0];
      decide_dst     <= check_beat1[120:64];
      decide_src_end <= check_src_end;
      decide_dst_end <= check_dst_end;
      decide_length  <= check_beat0[75:44];
      decide_pasid   <= check_beat0[43:24];
      decide_tag     <= check_beat0[23:8];
      decide_scope   <= check_beat0[5:4];
      decide_vpn     <= check_beat0[88:44];
      if (check_kind == KIND_COPY) begin
        decide_fields_ok <= check_length_ok
                         && check_beat0[7:4] == 4'd0
                         && check_beat0[127:76] == 52'd0
                         && check_beat1[63:57] == 7'd0
                         && check_beat1[127:121] == 7'd0;
      end else begin
        decide_fields_ok <= check_fields_ok;
      end
    end
  end

  // Reject a copy that runs past the top or overlaps itself
  always_comb begin
    decide_accept = decide_fields_ok;
    if (decide_kind == KIND_COPY) begin
      if (decide_src_end > 58'h200_0000_0000_0000 || decide_dst_end > 58'h200_0000_0000_0000) begin
        decide_accept = 1'b0;
      end
      if ({1'b0, decide_src} < decide_dst_end && {1'b0, decide_dst} < decide_src_end) begin
        decide_accept = 1'b0;
      end
    end
  end

  assign decide_copy_accept  = decide_valid && decide_kind == KIND_COPY && decide_accept;
  assign decide_inval_accept = decide_valid && decide_kind == KIND_INVAL && decide_accept;
  assign decide_reject       = decide_valid && !decide_accept;

  // Write an accepted copy into its context
  assign load_valid     = decide_copy_accept;
  assign load_ctx       = free_index;
  assign load_src       = decide_src;
  assign load_dst       = decide_dst;
  assign load_remaining = decide_length;
  assign load_pasid     = decide_pasid;
  assign load_tag       = decide_tag;
  assign allocate       = load_valid && load_ready;

  // Start an accepted invalidation
  assign inval_valid = decide_inval_accept && inval_credit;
  assign inval_scope = decide_scope;
  assign inval_pasid = decide_pasid;
  assign inval_vpn   = decide_vpn;
  assign inval_tag   = decide_tag;

  // Reject the rest
  assign reject_valid = decide_reject;
  assign reject_tag   = decide_tag;

  // Pick the lowest free context
  assign free_first = free_ctx & ~(free_ctx - 32'd1);

  always_comb begin
    free_index = '0;
    for (int c = 0; c < 32; c++) begin
      if (free_first[c]) begin
        free_index = free_index | 5'(c);
      end
    end
  end

  // Track free contexts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_ctx        <= '1;
    end else begin
      if (allocate) begin
        free_ctx[free_index] <= 1'b0;
      end
      if (release_seen) begin
        free_ctx[release_seen_ctx] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    release_seen_ctx <= release_ctx;
  end

  // Check context accounting
  always_ff @(posedge clk) begin
    if (rst_n) begin
      context_available : assert (!allocate || free_ctx != 32'd0);
      claim_in_range : assert (!(claim_seen && available == 6'd0));
    end
  end

endmodule
