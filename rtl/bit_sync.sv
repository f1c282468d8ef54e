// Level synchronizer

module bit_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in,
  output logic out
);

  logic [1:0] stage;

  // Sample twice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= {2{RESET_VALUE}};
    end else begin
      stage <= {stage[0], in};
    end
  end

  assign out = stage[1];

endmodule
