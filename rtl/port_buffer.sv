// Two-entry port buffer

module port_buffer #(
  parameter int WIDTH = 8,
  parameter int LANES = 1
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

  logic [WIDTH-1:0] entry_data [2];
  logic [1:0]       entry_valid;
  logic [1:0]       entry_valid_next;
  logic             tail;
  logic             head;
  logic             head_next;
  logic [LANES-1:0] head_lane;
  logic             push;
  logic             pop;

  assign push = in_valid && in_ready;
  assign pop  = out_valid && out_ready;

  // Update occupancy
  always_comb begin
    entry_valid_next = entry_valid;
    if (push) begin
      entry_valid_next[tail] = 1'b1;
    end
    if (pop) begin
      entry_valid_next[head] = 1'b0;
    end
  end

  assign head_next = head ^ pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      tail        <= 1'b0;
      head        <= 1'b0;
      head_lane   <= '0;
      out_valid   <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      tail        <= tail ^ push;
      head        <= head_next;
      head_lane   <= {LANES{head_next}};
      out_valid   <= entry_valid_next[head_next];
      in_ready    <= !(&entry_valid_next);
    end
  end

  // Load entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[tail] <= in_data;
    end
  end

  // Select the head per lane
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    assign out_data[b] = head_lane[b * LANES / WIDTH] ? entry_data[1][b] : entry_data[0][b];
  end

endmodule
