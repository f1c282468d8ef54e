First synthesis and tracker depth
=================================

The first complete RTL was synthesized at 1250 ps with the slow corner's Liberty, then taken through the floorplan, power grid, scan swap, global placement, chain stitching and timed placement with ideal clocks. The same flow was run twice, with ``TRACKER_DEPTH`` at 48 (the planned value) and at 32.

Cell counts
-----------

================================ ============ ============
Figure                           Depth 48     Depth 32
================================ ============ ============
Flip-flops after synthesis       17,854       17,429
Inverters after synthesis        10,965       10,670
Clock gates                      64           48
Other logic                      36,262       36,161
All cells after synthesis        65,379       64,577
Placed cells (macros aside)      76,712       75,620
Utilization after placement      58%          58%
SLVT share after placement       3.1%         2.7%
Setup WNS after placement (SS)   +174.1 ps    +173.8 ps
================================ ============ ============

Both designs are well above the planned 50,000 placed instances. The tracker moves the count by about 1%, so the depth is set to 32, the value nearest the plan, and the rest of the difference is recorded here rather than cut from the function. Two causes stand out. The units hold about 17,400 flip-flops against the 13,000 planned, most of them in the write datapath (about 4,800, for the residue, merge, ECC and two-entry port stages of a 576-bit line plus the chunk FIFO), the completion reporter (2,600, byte and chunk counts for 32 contexts) and the IOTLB (2,000, valid bits, pseudo-LRU and the miss buffer). And the kit's scan-capable flip-flops have only an inverted output, so synthesis keeps each register's polarity with about one inverter for every 1.6 flip-flops.

Worst paths after placement
---------------------------

Excerpt of the placement report at depth 32 (slack in ps, ideal clocks, SS, flow constraints)::

     173.8  u_write_datapath.head_lane[2]$_DFF_P_/CLK -> line_wr_be[17]
     175.8  u_write_datapath.head_lane[2]$_DFF_P_/CLK -> line_wr_data[171]
     176.1  line_wr_ready -> u_write_datapath.head_skip$_DFF_P_/D
     184.3  u_line_streamer.u_request_port.entry_data[1][52]$_DFFE_PP_/CLK -> line_req_addr[46]

The worst paths are the line write port, as the design review expected, and they meet the +150 ps placement margin. Hold, the clock tree and routing were not run in this record.

.. figure:: 2026-12-25-first-synthesis.png

   Placed layout at depth 32 (``make picture``). The staging macros stand in a row above the south band, the context macros in the north-west, and the IOTLB macros in the east column.
