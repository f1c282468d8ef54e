// Bathinda-DMA copy engine

module bathinda_dma
`include "bathinda_dma_ports.svh"

  localparam int TRACKER_DEPTH = 32;
  localparam int IOTLB_SETS = 64;
  localparam int CHUNK_FIFO_DEPTH = 8;

`include "bathinda_dma_body.svh"

endmodule
