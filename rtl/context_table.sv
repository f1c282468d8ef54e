// Context table

module context_table (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         read_valid,
  input  logic [4:0]   read_ctx,
  input  logic         tag_read_valid,
  input  logic [4:0]   tag_read_ctx,
  output logic [56:0]  read_src,
  output logic [56:0]  read_dst,
  output logic [31:0]  read_remaining,
  output logic [19:0]  read_pasid,
  output logic [15:0]  read_tag,

  input  logic         update_valid,
  input  logic [4:0]   update_ctx,
  input  logic [56:0]  update_src,
  input  logic [56:0]  update_dst,
  input  logic [31:0]  update_remaining,
  input  logic [19:0]  update_pasid,
  input  logic [15:0]  update_tag,

  input  logic         note_valid,
  output logic         note_ready,
  input  logic [4:0]   note_ctx,
  input  logic [1:0]   note_status,
  input  logic [56:0]  note_va,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [4:0]   load_ctx,
  input  logic [56:0]  load_src,
  input  logic [56:0]  load_dst,
  input  logic [31:0]  load_remaining,
  input  logic [19:0]  load_pasid,
  input  logic [15:0]  load_tag,

  output logic         load_done,
  output logic [4:0]   load_done_ctx
);

  logic         write_enable;
  logic [3:0]   bank_enable;
  logic [4:0]   write_ctx;
  logic [183:0] write_word;
  logic         read_enable;
  logic [4:0]   read_address;
  logic [183:0] read_word;

  // The spare bits are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]   read_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  // Give the scheduler's cursor update the write port first, then an abort note, then a new descriptor
  // An abort note overwrites the cursor of a copy that the scheduler has stopped, and leaves the tag bank alone.
  assign note_ready   = !update_valid;
  assign load_ready   = !update_valid && !note_valid;
  assign write_enable = update_valid || note_valid || load_valid;

  always_comb begin
    if (update_valid) begin
      write_ctx   = update_ctx;
      bank_enable = 4'b1111;
      write_word  = {2'b00, update_tag, update_pasid, update_remaining, update_dst, update_src};
    end else if (note_valid) begin
      write_ctx   = note_ctx;
      bank_enable = 4'b0111;
      write_word  = {70'd0, 55'd0, note_status, note_va};
    end else begin
      write_ctx   = load_ctx;
      bank_enable = 4'b1111;
      write_word  = {2'b00, load_tag, load_pasid, load_remaining, load_dst, load_src};
    end
  end

  // Report a descriptor once its write has landed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_done <= 1'b0;
    end else begin
      load_done <= load_valid && load_ready;
    end
  end

  always_ff @(posedge clk) begin
    load_done_ctx <= load_ctx;
  end

  // Share the read port with the completion reporter
  assign read_enable  = read_valid || tag_read_valid;
  assign read_address = read_valid ? read_ctx : tag_read_ctx;

  for (genvar i = 0; i < 4; i++) begin : g_bank
    ram_2p_32x46 u_ram (
      .wclk  (clk),
      .wen   (write_enable && bank_enable[i]),
      .waddr (write_ctx),
      .wdata (write_word[46*i +: 46]),
      .rclk  (clk),
      .ren   (read_enable),
      .raddr (read_address),
      .rdata (read_word[46*i +: 46])
    );
  end

  assign read_src       = read_word[56:0];
  assign read_dst       = read_word[113:57];
  assign read_remaining = read_word[145:114];
  assign read_pasid     = read_word[165:146];
  assign read_tag       = read_word[181:166];
  assign read_spare     = read_word[183:182];

  // Check that the two readers never collide
  always_ff @(posedge clk) begin
    if (rst_n) begin
      single_reader : assert (!(read_valid && tag_read_valid));
    end
  end

endmodule
