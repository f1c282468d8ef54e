// Port buffer testbench

`timescale 1ns / 1ps

module tb_port_buffer #(
  parameter bit    REGISTERED = 1'b0,
  parameter string NAME       = "tb_port_buffer"
);

  localparam int WIDTH = 20;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  // Test the buffer with its data register at the pins, or the other
  if (REGISTERED) begin : g_output
    output_buffer #(.WIDTH(WIDTH)) dut (.*);
  end else begin : g_port
    port_buffer #(.WIDTH(WIDTH), .LANES(3)) dut (.clk, .rst_n, .in_valid, .in_ready, .in_data, .out_valid, .out_ready, .out_data);
  end

  always #0.625 clk = ~clk;

  logic [WIDTH-1:0] sent [$];
  logic [WIDTH-1:0] next_value = '0;
  logic             offered = 1'b0;
  logic [WIDTH-1:0] offered_data;
  logic             accept_in = 1'b0;
  logic             accept_out = 1'b0;
  logic [WIDTH-1:0] idle_data;
  int               errors = 0;
  int               received = 0;
  int               in_percent = 100;
  int               out_percent = 100;
  int               streak = 0;
  int               longest_streak = 0;

  // Drive and check at the falling edge
  always @(negedge clk) begin
    if (rst_n) begin
      if (accept_in) begin
        sent.push_back(in_data);
        next_value++;
      end
      if (accept_out) begin
        if (sent.size() == 0 || offered_data !== sent[0]) begin
          errors++;
          $display("ERROR received %h, expected %h", offered_data, (sent.size() > 0) ? sent[0] : '0);
        end else begin
          void'(sent.pop_front());
        end
        received++;
        streak++;
        longest_streak = (streak > longest_streak) ? streak : longest_streak;
      end else begin
        streak = 0;
      end
      if (offered && !accept_out && (!out_valid || out_data !== offered_data)) begin
        errors++;
        $display("ERROR output changed before it was accepted");
      end
      if (REGISTERED && !out_valid && out_data !== idle_data) begin
        errors++;
        $display("ERROR output register loaded with no item to offer");
      end
      idle_data = out_data;

      in_valid   = (accept_in || !in_valid) ? ($urandom_range(0, 99) < in_percent) : 1'b1;
      in_data    = next_value;
      out_ready  = $urandom_range(0, 99) < out_percent;
      accept_in  = in_valid && in_ready;
      accept_out = out_valid && out_ready;
      offered    = out_valid;
      offered_data = out_data;
    end
  end

  initial begin
    $display("resetting");
    repeat (4) @(negedge clk);
    if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
      errors++;
      $display("ERROR ready or valid high in reset");
    end
    rst_n = 1'b1;

    // Stream with both sides always willing
    $display("streaming at full rate");
    repeat (200) @(negedge clk);
    if (longest_streak < 190) begin
      errors++;
      $display("ERROR longest run of transfers was %0d cycles", longest_streak);
    end

    // Stream with random stalls on both sides
    $display("streaming with random stalls");
    for (int phase = 0; phase < 20; phase++) begin
      in_percent  = $urandom_range(10, 100);
      out_percent = $urandom_range(10, 100);
      repeat (200) @(negedge clk);
    end

    if (errors == 0 && received > 1000) begin
      $display("PASS %s (%0d transfers)", NAME, received);
    end else begin
      $display("FAIL %s (%0d errors, %0d transfers)", NAME, errors, received);
    end
    $finish;
  end

endmodule
