Line port at 900 MHz
====================

The flow was run at 1.111 ns on release 1.3's RTL first, and then after each change below, each time from synthesis through the clock tree stage (``make cts THREADS=8``), and the worst endpoints were read by unit after placement and after the tree. The slacks are at the slow corner with the flow's constraints, ideal clocks after placement and the built tree after it.

Release 1.3's RTL
-----------------

Built at 900 MHz, release 1.3's RTL met the placement margin of +150 ps in every register-to-register group: the worst unit was the top's own logic at +194.1 ps, and the paths named in the run record *Correlation margin* (the IOTLB's way compare, the tracker's limit, the streamer's entries and the write datapath's ``chunk_ready``) all had +195 ps or more. After the tree they kept +130 ps or more. Every path under the margin touched the line port:

::

      52.0  u_core_reset_sync.stage[1]$_DFF_PN0_/CLK -> line_req_valid
      53.3  u_core_reset_sync.stage[1]$_DFF_PN0_/CLK -> line_rd_ready
      54.9  line_wr_ready -> u_write_datapath.head_addr$_DFF_P_/D
     106.0  u_write_datapath.head_lane[1]$_DFF_P_/CLK -> line_wr_be[9]

The first two run from the core reset synchronizer through its scan multiplexer (an OA222, 48 ps), a buffer and two inverters into each handshake's reset gate, 214 ps in all. The third crosses six gates between ``line_wr_ready`` and the write port buffer's head register, and the fourth is the output multiplexer after the buffer's entries, behind a select buffered to 42 loads (review row SG-2). The RTL was therefore changed at the line port only.

Changes and what each gained
----------------------------

====================================================================  =================  =====================
Change                                                                Worst, placement   Worst after the tree
====================================================================  =================  =====================
Release 1.3's RTL                                                     +52.0              -13.3
Line request port with its output register at the pins, one line     +106.4             not run
port reset synchronizer for the three handshake gates
One synchronizer beside each line handshake gate, two for the MMU     +131.4             -81.3
port's gates; write head behind nine clock gates
Write head with a load enable from ``line_wr_ready``                  +7.7               -7.9
Nine lanes of load enables, items' flags in a ring of their own       +22.2              -5.7
Write handshake pins between lanes 3 and 4                            +54.2              +28.1
====================================================================  =================  =====================

- The reset gates' synchronizers took the line handshakes from +52.0 to +218 ps, and the MMU port's gates from +110.6 ps (``rst_n`` to ``mmu_req_valid`` through the scan multiplexers, 250 ps of the 361 ps that the reset pins' bound leaves after the MMU output delay of 750 ps) to a path in ``mmu_clk`` with 600 ps to spare.
- The output registers took every line output from +106 to +218 ps after placement.
- Moving the output multiplexer before the register puts ``line_wr_ready`` on the load of all 698 write head flip-flops (576 data, 64 byte enables, 58 address bits), the failing case of review row DR-9, which release 1.0 avoided with the multiplexer after the register. With clock gates on the head, the gates' enables missed by 81.3 ps after the tree: an ``ICGx8DC`` enable needs 90.3 ps of setup with its 106 ps slew, against about 24 ps for a flip-flop, and the gate's clock arrived at 211 ps, 85 ps before the port registers' mean of 296 ps. A second trial with one gate for every 16 flip-flops, built in a folder of its own, gave +40.2 ps after placement and -82.5 ps after the tree. Synthesis's own gates on the enable registers gave +69.0 ps after placement.
- With multiplexers, the path was the pin, seven buffers and inverters, an ``OR2`` for the enable and an ``AO332``, at +7.7 ps. Nine lanes, each with its own copy of the head's valid flop, cut the gates after the enable's fanout. The ring takes the items' context and flags, which never leave by the pins, off ready's load.
- ``line_wr_ready`` entered at the east end of the south edge, 200 um from lane 0. Between lanes 3 and 4 the farthest lane is half as far, and placement gained 32 ps.

Line inputs
-----------

Each line input bit got one delay cell behind its port buffer, sized at the tree stage for 15 ps of hold at FF (``flow/line_inputs.tcl``): 578 ``HB4xp67``, 4 ``HB2xp67``, 1 ``HB3xp67`` and 1 ``HB1xp67`` on the last run. ``HB4xp67`` alone left 220 of the read return's inputs at 10.2 to 13.4 ps, so the step now makes the port buffer a delay cell too where the largest delay cell is not enough. The line inputs' worst setup slack was then +29.9 ps on the global routes.

What is left
------------

``line_wr_ready`` to the write head is the block's worst path at every stage: +54.2 ps after placement against +150 ps, and +28.1 ps after the tree against +60 ps. Its path after placement is the pin, an inverter, two buffers, the lane's enable gate, a buffer to 57 loads, and an ``OR2`` and ``OAI21`` before the flip-flop. The two stage margins stay missed on this path after the three attempts above (clock gates, lane enables, the pin's place), and are listed in ``signoff/pending``. Every other group met +176 ps after placement.
