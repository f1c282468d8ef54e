// Read datapath testbench

`timescale 1ns / 1ps

module tb_read_datapath;
  import secded_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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

  read_datapath dut (.*);

  always #0.625 clk = ~clk;

  // Model the tracker entries
  logic       entry_valid  [64];
  logic [6:0] entry_slot   [64];
  logic [5:0] entry_rotate [64];
  logic [5:0] entry_first  [64];
  logic [5:0] entry_last   [64];

  assign lookup_hit    = lookup_valid && entry_valid[lookup_tag];
  assign lookup_slot   = entry_slot[lookup_tag];
  assign lookup_rotate = entry_rotate[lookup_tag];
  assign lookup_first  = entry_first[lookup_tag];
  assign lookup_last   = entry_last[lookup_tag];

  typedef struct {
    logic [6:0]   slot;
    logic [5:0]   tag;
    logic [511:0] data;
    logic [511:0] care;
    logic         ue;
    logic [5:0]   ue_pos;
  } write_t;

  write_t expected [$];
  int errors = 0;
  int writes_seen = 0;
  int ue_seen = 0;
  int rotate_seen [64];

  // Build a return with errors and its expected staging write
  task automatic make_return(input logic [5:0] tag, output logic [575:0] line, output write_t write);
    logic [511:0] source;
    logic [7:0]   bad_words;
    int           kind;
    int           a;
    int           b;
    for (int w = 0; w < 8; w++) begin
      source[64*w +: 64] = {$urandom, $urandom};
      line[72*w +: 72]   = {secded_encode(source[64*w +: 64]), source[64*w +: 64]};
    end
    bad_words = '0;
    for (int w = 0; w < 8; w++) begin
      kind = $urandom_range(0, 9);
      a = $urandom_range(0, 71);
      b = (a + $urandom_range(1, 71)) % 72;
      if (kind < 3) begin
        line[72*w + a] ^= 1'b1;
      end else if (kind == 3) begin
        line[72*w + a] ^= 1'b1;
        line[72*w + b] ^= 1'b1;
        bad_words[w] = 1'b1;
      end
    end
    write.slot   = entry_slot[tag];
    write.tag    = tag;
    write.ue     = 1'b0;
    write.ue_pos = '0;
    // Leave the bytes of uncorrectable words unchecked
    for (int p = 0; p < 64; p++) begin
      int s;
      s = (p - int'(entry_rotate[tag]) + 64) % 64;
      write.data[8*p +: 8] = source[8*s +: 8];
      write.care[8*p +: 8] = bad_words[s / 8] ? 8'h00 : 8'hff;
    end
    for (int w = 7; w >= 0; w--) begin
      if (bad_words[w] && int'(entry_first[tag]) <= 8*w + 7 && int'(entry_last[tag]) >= 8*w) begin
        write.ue     = 1'b1;
        write.ue_pos = (int'(entry_first[tag]) > 8*w) ? entry_first[tag] : 6'(8*w);
      end
    end
  endtask

  // Check staging writes in the cycle they happen
  always @(negedge clk) begin
    write_t w;
    if (rst_n && staging_write_valid) begin
      writes_seen++;
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR unexpected staging write to slot %0d", staging_write_slot);
      end else begin
        w = expected.pop_front();
        if (staging_write_slot !== w.slot || (staging_write_data & w.care) !== (w.data & w.care) ||
            staging_write_ue !== w.ue || (w.ue && staging_write_ue_pos !== w.ue_pos) ||
            !free_valid || free_tag !== w.tag) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR write for tag %0d: slot %0d/%0d ue %0d/%0d pos %0d/%0d data %s free %0d/%0d",
                     w.tag, staging_write_slot, w.slot, staging_write_ue, w.ue, staging_write_ue_pos,
                     w.ue_pos, ((staging_write_data & w.care) === (w.data & w.care)) ? "ok" : "wrong", free_tag, w.tag);
          end
        end
        if (w.ue) begin
          ue_seen++;
        end
      end
    end
    if (rst_n && free_valid !== staging_write_valid) begin
      errors++;
      $display("ERROR free_valid differs from the staging write");
    end
  end

  initial begin
    logic [575:0] line;
    write_t       write;
    int           tag;

    for (int t = 0; t < 64; t++) begin
      entry_valid[t] = 1'b0;
      entry_slot[t] = '0;
      entry_rotate[t] = '0;
      entry_first[t] = '0;
      entry_last[t] = '0;
    end

    // Hold reset and check the ready output
    $display("resetting");
    repeat (5) @(negedge clk);
    if (line_rd_ready !== 1'b0) begin
      errors++;
      $display("ERROR line_rd_ready high in reset");
    end
    line_rd_valid = 1'b1;
    rst_n = 1'b1;
    @(negedge clk);
    line_rd_valid = 1'b0;
    @(negedge clk);
    if (line_rd_ready !== 1'b1) begin
      errors++;
      $display("ERROR line_rd_ready low after reset");
    end

    // Stream returns with every rotate amount
    // Send back-to-back returns under rotating tags first, then random tags with gaps
    $display("streaming returns over all rotate amounts with random byte ranges and errors");
    for (int n = 0; n < 4000; n++) begin
      tag = (n < 2000) ? n % 64 : $urandom_range(0, 63);
      if ($urandom_range(0, 9) != 0) begin
        int first;
        first = $urandom_range(0, 63);
        entry_valid[tag]  = 1'b1;
        entry_slot[tag]   = 7'($urandom);
        entry_rotate[tag] = 6'(n);
        entry_first[tag]  = 6'(first);
        entry_last[tag]   = 6'($urandom_range(first, 63));
        rotate_seen[n % 64]++;
      end else begin
        entry_valid[tag] = 1'b0;
      end
      make_return(6'(tag), line, write);
      if (entry_valid[tag]) begin
        expected.push_back(write);
      end
      line_rd_valid = 1'b1;
      line_rd_tag   = 6'(tag);
      line_rd_data  = line;
      @(negedge clk);
      line_rd_valid = 1'b0;
      line_rd_data  = {18{$urandom}};
      // Keep the entry until the lookup has used it
      if (n >= 2000) begin
        if ($urandom_range(0, 3) == 0) begin
          @(negedge clk);
        end
        @(negedge clk);
      end
    end
    repeat (6) @(negedge clk);

    if (expected.size() != 0) begin
      errors++;
      $display("ERROR %0d staging writes missing", expected.size());
    end
    for (int r = 0; r < 64; r++) begin
      if (rotate_seen[r] == 0) begin
        errors++;
        $display("ERROR rotate amount %0d never used", r);
      end
    end
    $display("%0d staging writes checked, %0d with an uncorrectable word", writes_seen, ue_seen);
    if (errors == 0 && writes_seen > 3000 && ue_seen > 100) begin
      $display("PASS tb_read_datapath");
    end else begin
      $display("FAIL tb_read_datapath (%0d errors)", errors);
    end
    $finish;
  end

endmodule
