// Read datapath

module read_datapath
  import secded_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         line_rd_valid,
  output logic         line_rd_ready,
  input  logic [5:0]   line_rd_tag,
  input  logic [575:0] line_rd_data,

  output logic         lookup_valid,
  output logic [5:0]   lookup_tag,
  input  logic         lookup_hit,
  input  logic [6:0]   lookup_slot,
  input  logic [5:0]   lookup_rotate,
  input  logic [5:0]   lookup_first,
  input  logic [5:0]   lookup_last,

  output logic         free_valid,
  output logic [5:0]   free_tag,

  output logic         staging_write_valid,
  output logic [6:0]   staging_write_slot,
  output logic [511:0] staging_write_data,
  output logic         staging_write_ue,
  output logic [5:0]   staging_write_ue_pos
);

  // Stage 0: port registers
  logic         port_valid;
  logic [5:0]   port_tag;
  logic [575:0] port_data;
  logic         ready_at_capture;

  // Capture in every cycle with no enable and no reset, so that nothing stands between the pins and the flops.
  always_ff @(posedge clk) begin
    port_valid <= line_rd_valid;
    port_tag   <= line_rd_tag;
    port_data  <= line_rd_data;
  end

  // Remember whether the captured beat was accepted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_rd_ready    <= 1'b0;
      ready_at_capture <= 1'b0;
    end else begin
      line_rd_ready    <= 1'b1;
      ready_at_capture <= line_rd_ready;
    end
  end

  assign lookup_valid = port_valid && ready_at_capture;
  assign lookup_tag   = port_tag;

  // Stage 1: syndromes and tracker lookup
  // Only the word of the last used byte matters to the error check.
  logic         stage1_valid;
  logic [5:0]   stage1_tag;
  logic [6:0]   stage1_slot;
  logic [5:0]   stage1_first;
  logic [2:0]   stage1_last_word;
  logic         unused_last_bits;
  logic [5:0]   stage1_rotate [8];
  logic [7:0]   stage1_syndrome [8];
  logic [575:0] stage1_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= lookup_valid && lookup_hit;
    end
  end

  assign unused_last_bits = ^lookup_last[2:0];

  always_ff @(posedge clk) begin
    stage1_tag   <= port_tag;
    stage1_slot  <= lookup_slot;
    stage1_first <= lookup_first;
    stage1_last_word <= lookup_last[5:3];
    stage1_data  <= port_data;
    for (int i = 0; i < 8; i++) begin
      stage1_rotate[i]   <= lookup_rotate;
      stage1_syndrome[i] <= secded_syndrome(port_data[72*i +: 72]);
    end
  end

  // Stage 2: correction, error check and fine rotation
  logic [7:0] source_byte [64];
  logic [7:0] word_bad;
  logic [7:0] word_used;
  logic [7:0] word_ue;
  logic       line_ue;
  logic [5:0] line_ue_pos;

  // Correct each word
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic [63:0] corrected;
      corrected    = secded_correct(stage1_data[72*w +: 64], stage1_syndrome[w]);
      word_bad[w]  = secded_uncorrectable(stage1_syndrome[w]);
      word_used[w] = (stage1_first[5:3] <= 3'(w)) && (stage1_last_word >= 3'(w));
      for (int b = 0; b < 8; b++) begin
        source_byte[8*w + b] = corrected[8*b +: 8];
      end
    end
  end

  assign word_ue = word_bad & word_used;
  assign line_ue = |word_ue;

  // Find the lowest used byte of the lowest bad word
  always_comb begin
    line_ue_pos = '0;
    for (int w = 7; w >= 0; w--) begin
      if (word_ue[w]) begin
        line_ue_pos = (stage1_first[5:3] == 3'(w)) ? stage1_first : {3'(w), 3'b000};
      end
    end
  end

  // Rotate by the low three bits of the amount
  logic [7:0] shift_1 [64];
  logic [7:0] shift_2 [64];
  logic [7:0] shift_4 [64];

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      shift_1[p] = stage1_rotate[p / 8][0] ? source_byte[(p + 63) % 64] : source_byte[p];
    end
    for (int p = 0; p < 64; p++) begin
      shift_2[p] = stage1_rotate[p / 8][1] ? shift_1[(p + 62) % 64] : shift_1[p];
    end
    for (int p = 0; p < 64; p++) begin
      shift_4[p] = stage1_rotate[p / 8][2] ? shift_2[(p + 60) % 64] : shift_2[p];
    end
  end

  logic         stage2_valid;
  logic [5:0]   stage2_tag;
  logic [6:0]   stage2_slot;
  logic         stage2_ue;
  logic [5:0]   stage2_ue_pos;
  logic [2:0]   stage2_rotate [8];
  logic [63:0]  stage2_lane [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_tag    <= stage1_tag;
    stage2_slot   <= stage1_slot;
    stage2_ue     <= line_ue;
    stage2_ue_pos <= line_ue_pos;
    for (int i = 0; i < 8; i++) begin
      stage2_rotate[i] <= stage1_rotate[i][5:3];
      for (int b = 0; b < 8; b++) begin
        stage2_lane[i][8*b +: 8] <= shift_4[8*i + b];
      end
    end
  end

  // Stage 3: rotate whole lanes and write the staging buffer
  for (genvar i = 0; i < 8; i++) begin : g_lane
    assign staging_write_data[64*i +: 64] = stage2_lane[3'(i) - stage2_rotate[i]];
  end

  assign staging_write_valid  = stage2_valid;
  assign staging_write_slot   = stage2_slot;
  assign staging_write_ue     = stage2_ue;
  assign staging_write_ue_pos = stage2_ue_pos;

  assign free_valid = stage2_valid;
  assign free_tag   = stage2_tag;

endmodule
