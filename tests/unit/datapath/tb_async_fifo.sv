// Crossing FIFO testbench

`timescale 1ns / 1ps

module tb_async_fifo;

  localparam int WIDTH = 16;
  localparam real HOLD_MIN_NS = 80.0;

  real              write_period = 1.25;
  real              read_period = 1.667;
  logic             write_clk = 1'b0;
  logic             read_clk = 1'b0;
  logic             write_hold = 1'b1;
  logic             write_valid = 1'b0;
  logic             write_ready;
  logic [WIDTH-1:0] write_data = '0;
  logic             read_hold = 1'b1;
  logic             read_valid;
  logic             read_ready = 1'b0;
  logic [WIDTH-1:0] read_data;

  async_fifo #(.WIDTH(WIDTH), .DEPTH(4)) dut (.*);

  // Start the read clock at an odd offset so that its edges walk across those of the write clock
  initial forever #(write_period / 2.0) write_clk = ~write_clk;

  initial begin
    #0.311;
    forever #(read_period / 2.0) read_clk = ~read_clk;
  end

  int   errors = 0;
  int   write_percent = 70;
  int   read_percent = 70;
  int   next_value = 0;
  int   last_popped = -1;
  int   pops = 0;
  bit   cleared = 1'b1;
  bit   accept_in = 1'b0;
  bit   accept_out = 1'b0;
  int   offered_value;
  int   write_held_edges = 0;
  int   read_held_edges = 0;

  task automatic error(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns: %s", $realtime, text);
  endtask

  // Push sequence numbers, driving and counting at the falling edge
  always @(negedge write_clk) begin
    if (accept_in) begin
      if (write_held_edges > 2) error("push while the write side is held");
      next_value++;
    end
    write_valid = $urandom_range(99, 0) < write_percent;
    write_data  = WIDTH'(next_value);
    accept_in   = write_valid && write_ready;
  end

  always @(posedge write_clk) write_held_edges = write_hold ? write_held_edges + 1 : 0;

  // Check each popped word: it was pushed, comes after the last one, and follows it directly unless a
  // clear discarded the words between them
  always @(negedge read_clk) begin
    if (accept_out) begin
      if (read_held_edges > 2) error("pop while the read side is held");
      if (offered_value <= last_popped)
        error($sformatf("popped %0d after %0d: a word popped twice or never written", offered_value, last_popped));
      else if (offered_value >= next_value)
        error($sformatf("popped %0d, which was never pushed", offered_value));
      else if (offered_value != last_popped + 1 && !cleared)
        error($sformatf("popped %0d after %0d with no clear between them", offered_value, last_popped));
      last_popped = offered_value;
      cleared = 1'b0;
      pops++;
    end
    read_ready    = $urandom_range(99, 0) < read_percent;
    accept_out    = read_valid && read_ready;
    offered_value = int'(read_data);
  end

  always @(posedge read_clk) read_held_edges = read_hold ? read_held_edges + 1 : 0;

  // Hold one side or both, with the edges placed on a swept phase of the other side's clock
  // The MMU bridge holds both sides on either reset, so a hold of one side alone tests the FIFO's own handshake.
  task automatic hold(int sides, int phase);
    real other_period = (sides == 1) ? write_period : read_period;
    if (sides == 1) @(posedge write_clk);
    else @(posedge read_clk);
    #(phase * other_period / 8.0);
    cleared = 1'b1;
    if (sides != 1) write_hold = 1'b1;
    if (sides != 0) read_hold = 1'b1;
    #(HOLD_MIN_NS + $urandom_range(40, 0));
    if (sides == 1) @(posedge write_clk);
    else @(posedge read_clk);
    #(((phase * 3 + 1) % 8) * other_period / 8.0);
    write_hold = 1'b0;
    read_hold = 1'b0;
    cleared = 1'b1;
  endtask

  // Run traffic between holds and check that words flow again after each one
  task automatic rounds(string name);
    string side_names [3] = '{"write side", "read side", "both sides"};
    $display("%s: write clock %0.3f ns, read clock %0.3f ns", name, write_period, read_period);
    for (int round = 0; round < 96; round++) begin
      int pops_before = pops;
      write_percent = (round % 4 == 0) ? 100 : 70;
      read_percent = (round % 4 == 1) ? 100 : 50;
      #($urandom_range(300, 100));
      if (pops == pops_before) error($sformatf("%s round %0d: no word popped before the hold", name, round));
      hold(round % 3, round % 8);
    end
    $display("%s: 96 holds of the write side, the read side and both, %0d words popped, %0d errors",
             name, pops, errors);
  endtask

  // Stream after the last hold with no word lost
  task automatic stream_after_holds();
    int first;
    write_percent = 100;
    read_percent = 100;
    #200;
    first = last_popped;
    #500;
    if (last_popped - first < 50) error($sformatf("only %0d words streamed in 500 ns after the holds", last_popped - first));
    $display("stream: %0d words in 500 ns after the holds", last_popped - first);
  endtask

  initial begin
    $display("resetting");
    #100;
    write_hold = 1'b0;
    read_hold = 1'b0;

    rounds("write faster");
    write_period = 1.667;
    read_period = 1.25;
    rounds("read faster");
    stream_after_holds();

    if (errors == 0) $display("PASS tb_async_fifo");
    else $display("FAIL tb_async_fifo: %0d errors", errors);
    $finish;
  end

endmodule
