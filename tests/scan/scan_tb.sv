// Scan shift through every chain

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;

  logic clk = 1'b0;
  logic mmu_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic cmd_ready;
  logic cpl_valid;
  logic [107:0] cpl_data;
  logic line_req_valid;
  logic [57:0] line_req_addr;
  logic [5:0] line_req_tag;
  logic line_rd_ready;
  logic line_wr_valid;
  logic [57:0] line_wr_addr;
  logic [575:0] line_wr_data;
  logic [63:0] line_wr_be;
  logic mmu_req_valid;
  logic [1:0] mmu_req_id;
  logic [19:0] mmu_req_pasid;
  logic [44:0] mmu_req_vpn;
  logic mmu_req_write;
  logic mmu_rsp_ready;

  // Hold both resets inactive, as the tester does in shift
`ifdef BATHINDA_DMA_LARGE
  bathinda_dma_large dut (
`else
  bathinda_dma dut (
`endif
    .clk(clk), .rst_n(1'b1), .mmu_clk(mmu_clk), .mmu_rst_n(1'b1),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .cmd_valid(1'b0), .cmd_ready(cmd_ready), .cmd_data(128'b0),
    .cpl_valid(cpl_valid), .cpl_ready(1'b1), .cpl_data(cpl_data),
    .line_req_valid(line_req_valid), .line_req_ready(1'b1),
    .line_req_addr(line_req_addr), .line_req_tag(line_req_tag),
    .line_rd_valid(1'b0), .line_rd_ready(line_rd_ready),
    .line_rd_tag(6'b0), .line_rd_data(576'b0),
    .line_wr_valid(line_wr_valid), .line_wr_ready(1'b1),
    .line_wr_addr(line_wr_addr), .line_wr_data(line_wr_data), .line_wr_be(line_wr_be),
    .mmu_req_valid(mmu_req_valid), .mmu_req_ready(1'b1), .mmu_req_id(mmu_req_id),
    .mmu_req_pasid(mmu_req_pasid), .mmu_req_vpn(mmu_req_vpn), .mmu_req_write(mmu_req_write),
    .mmu_rsp_valid(1'b0), .mmu_rsp_ready(mmu_rsp_ready), .mmu_rsp_id(2'b0),
    .mmu_rsp_ppn(52'b0), .mmu_rsp_fault(1'b0), .mmu_rsp_read(1'b0), .mmu_rsp_write(1'b0));

  // Shift both clocks at 100 MHz
  always #5 begin
    clk = ~clk;
    mmu_clk = ~mmu_clk;
  end

  string clock_name [CHAINS];
  int layout_length [CHAINS];
  bit layout_inverted [CHAINS];
  bit listed [CHAINS];
  int longest = 0;

  int measured [CHAINS];
  logic flushed [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_mismatch [CHAINS];

  logic [CHAINS-1:0] driven [$];
  logic [CHAINS-1:0] seen [$];

  // Stop on a bad input
  task automatic give_up(input string reason);
    $display("Scan: %s", reason);
    $display("SCAN FAIL");
    $fatal(1, "%s", reason);
  endtask

  // Read the expected chains
  task automatic read_chains();
    string path;
    string line;
    string clock;
    string polarity;
    int handle;
    int index;
    int length;
    int line_number = 0;

    if (!$value$plusargs("chains=%s", path)) begin
      give_up("no expected chains given (+chains=FILE)");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      give_up($sformatf("cannot read %s", path));
    end
    while ($fgets(line, handle)) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line == "\n") begin
        continue;
      end
      if ($sscanf(line, "%d %s %d %s", index, clock, length, polarity) != 4
          || index < 0 || index >= CHAINS || length < 1 || listed[index]
          || !(polarity inside {"same", "inverted"})) begin
        give_up($sformatf("%s line %0d is not a chain: %s", path, line_number, line));
      end
      listed[index] = 1'b1;
      clock_name[index] = clock;
      layout_length[index] = length;
      layout_inverted[index] = polarity == "inverted";
      if (length > longest) begin
        longest = length;
      end
    end
    $fclose(handle);
    foreach (listed[index]) begin
      if (!listed[index]) begin
        give_up($sformatf("%s has no chain %0d", path, index));
      end
    end
    $display("Scan: read %s, longest chain %0d flip-flops", path, longest);
  endtask

  // Drive one shift cycle and sample scan_out just before the rising edge
  // The input changes on the falling edge, so sample k reflects input k - length.
  task automatic shift(input logic [CHAINS-1:0] bits);
    scan_in = bits;
    driven.push_back(bits);
    #4;
    seen.push_back(scan_out);
    @(negedge clk);
  endtask

  int flush_cycles;
  int marker_cycles;
  int pattern_cycles;
  int marker_at;
  logic [CHAINS-1:0] random_bits;
  bit pass = 1'b1;

  // Pad a word to a column width
  function automatic string pad(input string word, input int width);
    string padded = word;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  // Stop a run that hangs
  initial begin
    #2ms;
    $display("Scan: watchdog expired at %0t", $time);
    $display("SCAN FAIL");
    $fatal(1, "watchdog expired");
  end

  initial begin
    read_chains();
    flush_cycles = longest + MARGIN;
    marker_cycles = longest + MARGIN;
    pattern_cycles = 3 * longest;
    @(negedge clk);

    // Flush every chain with zeros
    $display("Scan: flushing for %0d cycles", flush_cycles);
    repeat (flush_cycles) begin
      shift('0);
    end
    foreach (flushed[index]) begin
      flushed[index] = seen[flush_cycles - 1][index];
    end

    // Send one marker bit and time its arrival
    $display("Scan: marker in, watching for %0d cycles", marker_cycles);
    marker_at = driven.size();
    shift('1);
    repeat (marker_cycles - 1) begin
      shift('0);
    end
    foreach (measured[index]) begin
      measured[index] = -1;
      for (int cycle = marker_at; cycle < seen.size(); cycle++) begin
        if (!$isunknown(flushed[index]) && seen[cycle][index] === ~flushed[index]) begin
          measured[index] = cycle - marker_at;
          break;
        end
      end
    end

    // Shift a random pattern through all chains at once
    $display("Scan: random pattern for %0d cycles", pattern_cycles);
    repeat (pattern_cycles) begin
      random_bits = CHAINS'($urandom());
      shift(random_bits);
    end

    // Compare every sample after the flush with the input one length earlier
    foreach (checked[index]) begin
      checked[index] = 0;
      mismatches[index] = 0;
      unknowns[index] = 0;
      first_mismatch[index] = -1;
      for (int cycle = flush_cycles; cycle < seen.size(); cycle++) begin
        logic expected;
        expected = driven[cycle - layout_length[index]][index] ^ layout_inverted[index];
        checked[index]++;
        if ($isunknown(seen[cycle][index])) begin
          unknowns[index]++;
        end else if (seen[cycle][index] !== expected) begin
          mismatches[index]++;
        end
        if (seen[cycle][index] !== expected && first_mismatch[index] < 0) begin
          first_mismatch[index] = cycle;
        end
      end
    end

    // Report each chain
    $display("chain clock   polarity layout measured checked result");
    foreach (checked[index]) begin
      bit chain_pass;
      chain_pass = measured[index] == layout_length[index] && mismatches[index] == 0
        && unknowns[index] == 0 && flushed[index] === layout_inverted[index];
      $display("%5d %s %s %6d %8d %7d %s", index, pad(clock_name[index], 7),
        pad(layout_inverted[index] ? "inverted" : "same", 8), layout_length[index], measured[index],
        checked[index], chain_pass ? "PASS" : "FAIL");
      if (!chain_pass) begin
        pass = 1'b0;
        $display("      flushed to %b, %0d wrong and %0d unknown samples, first at cycle %0d",
          flushed[index], mismatches[index], unknowns[index], first_mismatch[index]);
      end
    end

    if (pass) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL");
    $fatal(1, "scan shift failed");
  end

endmodule
