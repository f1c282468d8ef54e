// MMU bridge

module mmu_bridge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mmu_reset_seen,

  input  logic         request_valid,
  output logic         request_ready,
  input  logic [1:0]   request_id,
  input  logic [19:0]  request_pasid,
  input  logic [44:0]  request_vpn,
  input  logic         request_write,

  output logic         response_valid,
  input  logic         response_ready,
  output logic [1:0]   response_id,
  output logic [51:0]  response_ppn,
  output logic         response_fault,
  output logic         response_read,
  output logic         response_write,

  input  logic         mmu_clk,
  input  logic         mmu_rst_n,
  input  logic         core_reset_seen,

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

  localparam int REQUEST_WIDTH = 68;
  localparam int RESPONSE_WIDTH = 57;
  localparam logic [11:0] MMU_DRAIN = 12'd2048;

  logic core_hold;
  logic mmu_hold;
  logic mmu_logic_rst_n;

  logic                      fifo_request_valid;
  logic                      fifo_request_ready;
  logic [REQUEST_WIDTH-1:0]  fifo_request_data;
  logic                      fifo_response_valid;
  logic                      fifo_response_ready;
  logic [RESPONSE_WIDTH-1:0] response_data;

  logic                      port_request_ready;
  logic [REQUEST_WIDTH-1:0]  port_request_data;
  logic                      port_response_valid;
  logic                      port_response_ready;
  logic [RESPONSE_WIDTH-1:0] port_response_data;

  logic [11:0]               drain_count;
  logic                      draining;

  // Hold both crossings while either reset is seen
  assign core_hold       = !rst_n || mmu_reset_seen;
  assign mmu_hold        = !mmu_rst_n || core_reset_seen;
  assign mmu_logic_rst_n = mmu_rst_n && !core_reset_seen;

  // Request crossing
  async_fifo #(
    .WIDTH (REQUEST_WIDTH),
    .DEPTH (4)
  ) u_request_fifo (
    .write_clk     (clk),
    .write_hold    (core_hold),
    .write_valid   (request_valid),
    .write_ready   (request_ready),
    .write_data    ({request_id, request_pasid, request_vpn, request_write}),
    .read_clk      (mmu_clk),
    .read_hold     (mmu_hold),
    .read_valid    (fifo_request_valid),
    .read_ready    (fifo_request_ready),
    .read_data     (fifo_request_data)
  );

  // Response crossing
  async_fifo #(
    .WIDTH (RESPONSE_WIDTH),
    .DEPTH (4)
  ) u_response_fifo (
    .write_clk     (mmu_clk),
    .write_hold    (mmu_hold),
    .write_valid   (fifo_response_valid),
    .write_ready   (fifo_response_ready),
    .write_data    (port_response_data),
    .read_clk      (clk),
    .read_hold     (core_hold),
    .read_valid    (response_valid),
    .read_ready    (response_ready),
    .read_data     (response_data)
  );

  assign {response_id, response_ppn, response_fault, response_read, response_write} = response_data;

  // Count the drain after either reset
  // The count restarts on every reset seen here, so a core reset never shortens a drain in progress.
  always_ff @(posedge mmu_clk) begin
    if (!mmu_logic_rst_n) begin
      drain_count <= MMU_DRAIN;
    end else if (draining) begin
      drain_count <= drain_count - 12'd1;
    end
  end

  assign draining = drain_count != 12'd0;

  // Request port
  assign fifo_request_ready = !draining && port_request_ready;

  port_buffer #(
    .WIDTH (REQUEST_WIDTH),
    .LANES (2)
  ) u_request_port (
    .clk       (mmu_clk),
    .rst_n     (mmu_logic_rst_n),
    .in_valid  (fifo_request_valid && !draining),
    .in_ready  (port_request_ready),
    .in_data   (fifo_request_data),
    .out_valid (mmu_req_valid),
    .out_ready (mmu_req_ready),
    .out_data  (port_request_data)
  );

  assign {mmu_req_id, mmu_req_pasid, mmu_req_vpn, mmu_req_write} = port_request_data;

  // Response port, discarding during the drain
  port_buffer #(
    .WIDTH (RESPONSE_WIDTH),
    .LANES (2)
  ) u_response_port (
    .clk       (mmu_clk),
    .rst_n     (mmu_logic_rst_n),
    .in_valid  (mmu_rsp_valid),
    .in_ready  (mmu_rsp_ready),
    .in_data   ({mmu_rsp_id, mmu_rsp_ppn, mmu_rsp_fault, mmu_rsp_read, mmu_rsp_write}),
    .out_valid (port_response_valid),
    .out_ready (port_response_ready),
    .out_data  (port_response_data)
  );

  assign fifo_response_valid = port_response_valid && !draining;
  assign port_response_ready = draining || fifo_response_ready;

endmodule
