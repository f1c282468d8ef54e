// Two-entry output buffer

module output_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The head entry is the output register itself, so the pins see no logic
  // after it. out_ready arrives late from the pins, so it only chooses
  // between two next states computed without it: of the control flops, and
  // of the output register's load enable. The data select is the skid
  // entry's valid flop, whose fanout is buffered on a path that out_ready
  // does not take.
  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;
  logic             push;
  logic             have_item;
  logic             load_out;
  logic             load_if_held;
  logic             load_enable;

  assign push         = in_valid && in_ready;
  assign have_item    = skid_valid || push;
  assign load_out     = out_ready || !out_valid;
  assign load_if_held = have_item && !out_valid;
  assign load_enable  = out_ready ? have_item : load_if_held;

  // Update occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else if (load_out) begin
      out_valid  <= have_item;
      skid_valid <= 1'b0;
      in_ready   <= 1'b1;
    end else begin
      skid_valid <= have_item;
      in_ready   <= !have_item;
    end
  end

  // Hold an item that arrives while the output register is full
  always_ff @(posedge clk) begin
    if (push) begin
      skid_data <= in_data;
    end
  end

  // Load the output register
  always_ff @(posedge clk) begin
    if (load_enable) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

endmodule
