// Valid and ready rule on one engine output

`timescale 1ns/1ps

module handshake_monitor
  import bathinda_dma_tb_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter string NAME = "port"
) (
  input logic             clk,
  input logic             active,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] payload
);

  logic             waiting = 1'b0;
  logic [WIDTH-1:0] held;

  always @(posedge clk) begin
    if (!active) waiting <= 1'b0;
    else begin
      if (waiting && !valid) fail($sformatf("%s valid fell before its transfer", NAME));
      else if (waiting && payload != held) fail($sformatf("%s payload changed before its transfer", NAME));
      waiting <= valid && !ready;
      held <= payload;
    end
  end

endmodule
