// Staging buffer

module staging_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [6:0]   write_slot,
  input  logic [511:0] write_data,
  input  logic         write_ue,
  input  logic [5:0]   write_ue_pos,

  input  logic         retire,
  output logic         head_valid,
  output logic [7:0]   retire_pointer,
  output logic [511:0] read_data,
  output logic         read_ue,
  output logic [5:0]   read_ue_pos
);

  logic [127:0] slot_valid;
  logic [127:0] slot_ue;
  logic [5:0]   slot_ue_pos [128];
  logic [6:0]   head_slot;

  assign head_slot  = retire_pointer[6:0];
  assign head_valid = slot_valid[head_slot];

  // Track slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid     <= '0;
      retire_pointer <= '0;
    end else begin
      if (write_valid) begin
        slot_valid[write_slot] <= 1'b1;
      end
      if (retire) begin
        slot_valid[head_slot] <= 1'b0;
        retire_pointer        <= retire_pointer + 8'd1;
      end
    end
  end

  // Record uncorrectable words
  always_ff @(posedge clk) begin
    if (write_valid) begin
      slot_ue[write_slot]     <= write_ue;
      slot_ue_pos[write_slot] <= write_ue_pos;
    end
  end

  // Hold the record beside the read data
  always_ff @(posedge clk) begin
    if (retire) begin
      read_ue     <= slot_ue[head_slot];
      read_ue_pos <= slot_ue_pos[head_slot];
    end
  end

  // Instantiate one macro per lane
  for (genvar i = 0; i < 8; i++) begin : g_lane
    logic write_clk;
    logic read_clk;

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_valid),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (retire),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    ram_2p_128x64 u_ram (
      .wclk  (write_clk),
      .wen   (write_valid),
      .waddr (write_slot),
      .wdata (write_data[64*i +: 64]),
      .rclk  (read_clk),
      .ren   (retire),
      .raddr (head_slot),
      .rdata (read_data[64*i +: 64])
    );
  end

  // Check slot use
  always_ff @(posedge clk) begin
    if (rst_n) begin
      write_to_free_slot : assert (!(write_valid && slot_valid[write_slot]));
      retire_of_valid_slot : assert (!(retire && !head_valid));
    end
  end

endmodule
