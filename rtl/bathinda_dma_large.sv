// Bathinda-DMA large copy engine

module bathinda_dma_large
`include "bathinda_dma_ports.svh"

  localparam int TRACKER_DEPTH = 64;
  localparam int IOTLB_SETS = 128;
  localparam int CHUNK_FIFO_DEPTH = 16;

`include "bathinda_dma_body.svh"

endmodule
