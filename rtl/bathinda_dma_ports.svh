// Bathinda-DMA ports

(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mmu_clk,
  input  logic         mmu_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  // Scan chains are stitched after placement, which connects scan_in and scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [107:0] cpl_data,

  output logic         line_req_valid,
  input  logic         line_req_ready,
  output logic [57:0]  line_req_addr,
  output logic [5:0]   line_req_tag,
  input  logic         line_rd_valid,
  output logic         line_rd_ready,
  input  logic [5:0]   line_rd_tag,
  input  logic [575:0] line_rd_data,
  output logic         line_wr_valid,
  input  logic         line_wr_ready,
  output logic [57:0]  line_wr_addr,
  output logic [575:0] line_wr_data,
  output logic [63:0]  line_wr_be,

  output logic         mmu_req_valid,
  input  logic         mmu_req_ready,
  output logic [1:0]   mmu_req_id,
  output logic [19:0]  mmu_req_pasid,
  output logic [44:0]  mmu_req_vpn,
  output logic         mmu_req_write,
  input  logic         mmu_rsp_valid,
  output logic         mmu_rsp_ready,
  input  logic [1:0]   mmu_rsp_id,
  input  logic [51:0]  mmu_rsp_ppn,
  input  logic         mmu_rsp_fault,
  input  logic         mmu_rsp_read,
  input  logic         mmu_rsp_write
);
