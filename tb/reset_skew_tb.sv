// Reset release skew around the testbench

`timescale 1ns/1ps

module reset_skew_tb;

  bathinda_dma_tb bench ();

  // Synchronizers that see each release late: +late=logic delays those of the logic behind the port gates,
  // +late=gates those of the gates themselves
  string late = "";
  real   late_ns = 0.040;

  initial begin
    void'($value$plusargs("late=%s", late));
    void'($value$plusargs("late_ns=%f", late_ns));
    if (late != "logic" && late != "gates") $fatal(1, "reset_skew: +late must be logic or gates, not '%s'", late);
    $display("reset_skew: the %s synchronizers see each release %0.3f ns late", late, late_ns);
  end

  // Hold the stages of the late synchronizers cleared for late_ns after each release of their reset. A
  // synchronizer whose clock rises inside that time resolves one cycle after the others.
  always @(posedge bench.rst_n) begin
    if (late == "logic") begin
      force bench.dut.u_core_reset_sync.stage = 2'b00;
      force bench.dut.u_core_reset_in_mmu_sync.stage = 2'b00;
      #(late_ns);
      release bench.dut.u_core_reset_sync.stage;
      release bench.dut.u_core_reset_in_mmu_sync.stage;
    end else begin
      force bench.dut.u_line_req_reset_sync.stage = 2'b00;
      force bench.dut.u_line_rd_reset_sync.stage = 2'b00;
      force bench.dut.u_line_wr_reset_sync.stage = 2'b00;
      force bench.dut.u_mmu_port_core_reset_sync.stage = 2'b00;
      #(late_ns);
      release bench.dut.u_line_req_reset_sync.stage;
      release bench.dut.u_line_rd_reset_sync.stage;
      release bench.dut.u_line_wr_reset_sync.stage;
      release bench.dut.u_mmu_port_core_reset_sync.stage;
    end
  end

  always @(posedge bench.mmu_rst_n) begin
    if (late == "logic") begin
      force bench.dut.u_mmu_reset_sync.stage = 2'b00;
      force bench.dut.u_mmu_reset_in_core_sync.stage = 2'b00;
      #(late_ns);
      release bench.dut.u_mmu_reset_sync.stage;
      release bench.dut.u_mmu_reset_in_core_sync.stage;
    end else begin
      force bench.dut.u_mmu_port_reset_sync.stage = 2'b00;
      #(late_ns);
      release bench.dut.u_mmu_port_reset_sync.stage;
    end
  end

  // Count the releases at which a gate's synchronizer and its logic's resolved in different cycles: the
  // line gates against the core synchronizer, and the MMU port's two against the MMU side's synchronizers
  int  releases [3] = '{default: 0};
  int  apart [3] = '{default: 0};
  bit  marked [3] = '{default: 0};
  string pair_name [3] = '{"line gates and core logic (rst_n)", "MMU gates and MMU logic (rst_n)",
                           "MMU gates and MMU logic (mmu_rst_n)"};

  always @(posedge bench.rst_n) begin
    releases[0]++;
    releases[1]++;
    marked[0] = 0;
    marked[1] = 0;
  end

  always @(posedge bench.mmu_rst_n) begin
    releases[2]++;
    marked[2] = 0;
  end

  function automatic void note_apart(int pair);
    if (marked[pair]) return;
    marked[pair] = 1;
    apart[pair]++;
    $display("%0t reset_skew: %s resolved apart", $realtime, pair_name[pair]);
  endfunction

  always @(posedge bench.clk)
    if (bench.dut.u_core_reset_sync.sync_rst_n != bench.dut.u_line_rd_reset_sync.sync_rst_n) note_apart(0);

  always @(posedge bench.mmu_clk) begin
    if (bench.dut.u_core_reset_in_mmu_sync.sync_rst_n != bench.dut.u_mmu_port_core_reset_sync.sync_rst_n) note_apart(1);
    if (bench.dut.u_mmu_reset_sync.sync_rst_n != bench.dut.u_mmu_port_reset_sync.sync_rst_n) note_apart(2);
  end

  // A pair that never resolved apart went untested
  final begin
    bit none = 0;
    foreach (apart[i]) begin
      $display("reset_skew: %s resolved apart at %0d of %0d releases", pair_name[i], apart[i], releases[i]);
      if (apart[i] == 0) none = 1;
    end
    if (none) $display("SKEW FAIL");
    else $display("SKEW PASS");
  end

endmodule
