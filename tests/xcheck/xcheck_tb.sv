// Control outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  logic clk = 1'b0;
  logic mmu_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mmu_rst_n = 1'b0;

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [127:0] cmd_data = '0;
  logic cpl_valid;
  logic cpl_ready = 1'b1;
  logic [107:0] cpl_data;

  logic line_req_valid;
  logic line_req_ready = 1'b1;
  logic [57:0] line_req_addr;
  logic [5:0] line_req_tag;
  logic line_rd_valid = 1'b0;
  logic line_rd_ready;
  logic [5:0] line_rd_tag = '0;
  logic [575:0] line_rd_data = '0;
  logic line_wr_valid;
  logic line_wr_ready = 1'b1;
  logic [57:0] line_wr_addr;
  logic [575:0] line_wr_data;
  logic [63:0] line_wr_be;

  logic mmu_req_valid;
  logic mmu_req_ready = 1'b1;
  logic [1:0] mmu_req_id;
  logic [19:0] mmu_req_pasid;
  logic [44:0] mmu_req_vpn;
  logic mmu_req_write;
  logic mmu_rsp_valid = 1'b0;
  logic mmu_rsp_ready;
  logic [1:0] mmu_rsp_id = '0;
  logic [51:0] mmu_rsp_ppn = '0;
  logic mmu_rsp_fault = 1'b0;
  logic mmu_rsp_read = 1'b0;
  logic mmu_rsp_write = 1'b0;

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Take the derivative when BATHINDA_DMA_LARGE is defined
`ifdef BATHINDA_DMA_LARGE
  bathinda_dma_large dut (
`else
  bathinda_dma dut (
`endif
    .clk(clk), .rst_n(rst_n), .mmu_clk(mmu_clk), .mmu_rst_n(mmu_rst_n),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(scan_in), .scan_out(scan_out),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_data(cmd_data),
    .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_data(cpl_data),
    .line_req_valid(line_req_valid), .line_req_ready(line_req_ready),
    .line_req_addr(line_req_addr), .line_req_tag(line_req_tag),
    .line_rd_valid(line_rd_valid), .line_rd_ready(line_rd_ready),
    .line_rd_tag(line_rd_tag), .line_rd_data(line_rd_data),
    .line_wr_valid(line_wr_valid), .line_wr_ready(line_wr_ready),
    .line_wr_addr(line_wr_addr), .line_wr_data(line_wr_data), .line_wr_be(line_wr_be),
    .mmu_req_valid(mmu_req_valid), .mmu_req_ready(mmu_req_ready), .mmu_req_id(mmu_req_id),
    .mmu_req_pasid(mmu_req_pasid), .mmu_req_vpn(mmu_req_vpn), .mmu_req_write(mmu_req_write),
    .mmu_rsp_valid(mmu_rsp_valid), .mmu_rsp_ready(mmu_rsp_ready), .mmu_rsp_id(mmu_rsp_id),
    .mmu_rsp_ppn(mmu_rsp_ppn), .mmu_rsp_fault(mmu_rsp_fault), .mmu_rsp_read(mmu_rsp_read),
    .mmu_rsp_write(mmu_rsp_write));

  always #0.625 clk = ~clk;
  always #0.8335 mmu_clk = ~mmu_clk;

  bit checking = 1'b0;
  int unknown_count = 0;
  int records = 0;

  // Stop a run that hangs
  initial begin
    #20000;
    $display("XCHECK FAIL: watchdog expired with %0d unknown control values", unknown_count);
    $error("watchdog expired");
    $finish;
  end

  // Check core control outputs
  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown({cmd_ready, cpl_valid, line_req_valid, line_rd_ready, line_wr_valid})) begin
        unknown_count++;
        if (unknown_count <= 20)
          $display("XCHECK unknown core control output at %0t: cmd_ready=%b cpl_valid=%b line_req_valid=%b line_rd_ready=%b line_wr_valid=%b",
                 $time, cmd_ready, cpl_valid, line_req_valid, line_rd_ready, line_wr_valid);
      end
      if (cpl_valid === 1'b1 && $isunknown(cpl_data)) begin
        unknown_count++;
        if (unknown_count <= 20)
          $display("XCHECK unknown completion record at %0t", $time);
      end
      if (cpl_valid === 1'b1 && cpl_ready) begin
        records++;
        $display("XCHECK record tag %h status %0d", cpl_data[15:0], cpl_data[18:16]);
      end
    end
  end

  // Check MMU control outputs
  always @(posedge mmu_clk) begin
    if (checking) begin
      if ($isunknown({mmu_req_valid, mmu_rsp_ready})) begin
        unknown_count++;
        if (unknown_count <= 20)
          $display("XCHECK unknown MMU control output at %0t: mmu_req_valid=%b mmu_rsp_ready=%b",
                 $time, mmu_req_valid, mmu_rsp_ready);
      end
      if (mmu_req_valid === 1'b1 && $isunknown({mmu_req_id, mmu_req_pasid, mmu_req_vpn, mmu_req_write})) begin
        unknown_count++;
        if (unknown_count <= 20)
          $display("XCHECK unknown MMU request at %0t", $time);
      end
    end
  end

  // Answer every MMU request with a fault
  always @(posedge mmu_clk) begin
    if (mmu_rsp_valid && mmu_rsp_ready) begin
      mmu_rsp_valid <= 1'b0;
    end
    if (mmu_req_valid === 1'b1 && mmu_req_ready) begin
      mmu_rsp_valid <= 1'b1;
      mmu_rsp_id <= mmu_req_id;
      mmu_rsp_fault <= 1'b1;
    end
  end

  task automatic send_beat(input logic [127:0] beat);
    cmd_data <= beat;
    cmd_valid <= 1'b1;
    do @(posedge clk); while (cmd_ready !== 1'b1);
    cmd_valid <= 1'b0;
  endtask

  initial begin
    logic [127:0] beat;

    // Hold both resets past their minimum length
    $display("XCHECK reset");
    #200;
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge mmu_clk);
    mmu_rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    checking = 1'b1;

    // Send an unknown opcode
    $display("XCHECK rejected packet");
    beat = '0;
    beat[23:8] = 16'h0011;
    send_beat(beat);

    // Send an invalidation of every entry
    $display("XCHECK invalidation");
    beat = '0;
    beat[3:0] = 4'h3;
    beat[23:8] = 16'h0022;
    send_beat(beat);

    // Send a copy whose translation faults
    $display("XCHECK faulting copy");
    beat = '0;
    beat[3:0] = 4'h1;
    beat[23:8] = 16'h0033;
    beat[43:24] = 20'h00005;
    beat[75:44] = 32'd256;
    send_beat(beat);
    beat = '0;
    beat[56:0] = 57'h0000_0001_0000;
    beat[120:64] = 57'h0000_0002_0000;
    send_beat(beat);

    // Run past both drain intervals
    // The MMU drain of 2,048 mmu_clk cycles lasts about 2,731 clk cycles.
    repeat (4000) @(posedge clk);
    checking = 1'b0;

    if (unknown_count != 0 || records < 3) begin
      $display("XCHECK FAIL: %0d unknown control values, %0d records", unknown_count, records);
      $error("control outputs unknown after reset");
    end else begin
      $display("XCHECK PASS: no unknown control output, %0d records", records);
    end
    $finish;
  end

endmodule
