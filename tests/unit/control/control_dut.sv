// Bathinda-DMA of any size

module control_dut #(
  parameter int TRACKER_DEPTH = 48,
  parameter int IOTLB_SETS = 64,
  parameter int CHUNK_FIFO_DEPTH = 8
)
`include "bathinda_dma_ports.svh"

`include "bathinda_dma_body.svh"

endmodule
