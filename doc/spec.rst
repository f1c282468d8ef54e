Bathinda-DMA specification
==========================

Bathinda-DMA is a virtual-address copy engine for one slice of the server processor's system cache. It takes copy descriptors on its command port, translates the source and destination pages through its own IOTLB, reads 64-byte source lines from the slice data array, realigns them, and writes destination lines at one line per cycle when translations hit and reads return quickly. Each copy ends with a completion record that gives the number of bytes written contiguously from its start, so that software can resume a copy that faulted.

The block is one flat level, ``bathinda_dma``, on ASAP7. It holds about 68,000 placed instances and 20 two-port register-file macros. The first estimate of 50,000 instances rose to 76,000 at the first synthesis at full size, mostly in flip-flops and the inverters that hold their polarity, and the clock gating of register banks took it down again from release 1.1 (run records, first synthesis and clock gating). Release 2.0 is built on new base layers for the 900 MHz speed grade, and the 800 MHz grade is signed off on the same layout, so one layout serves both parts. A derivative, ``bathinda_dma_large``, is built from the same RTL with twice the tracker entries, IOTLB sets and chunk records, at 800 MHz only (see Derivative with a deeper tracker and a larger IOTLB). What is seen at the ports is given in the interface description (Bathinda-DMA interface).

Clocks, resets and modes
------------------------

============= =========== ================================ ======================================================================
Clock         Port        Period                           Logic
============= =========== ================================ ======================================================================
Core          ``clk``     1111 ps (900 MHz), 1250 ps (800) Every unit except the MMU side of the two crossing FIFOs
MMU           ``mmu_clk`` 1667 ps in both grades           MMU port registers, MMU side of the crossing FIFOs, drain counter
============= =========== ================================ ======================================================================

The 900 MHz grade is for slices that run DDR5-7200, and its core clock is a quarter of that memory's 3.6 GHz data clock. The 800 MHz grade keeps its own limits, unchanged from release 1.3. The constraints read the grade from the environment variable ``SPEED_GRADE`` (900 or 800) in ``constraints/grade.sdc``, which sets the core period and the bound of the crossings and reset pins, and a missing or unknown grade stops the read. The flow builds the layout at 900 MHz. Sign-off has one configuration for each grade: ``signoff/bathinda_dma_900.toml``, whose design file ``design_900.json`` gives ``clk`` a period of 1.111 ns so that the testbench runs at that period, and ``signoff/bathinda_dma.toml`` for 800 MHz.

The clocks are asynchronous. Each reset is synchronized into both clock domains by a two-stage reset synchronizer (``reset_sync``), asserted asynchronously and released on a clock edge. Five more synchronizers serve only the handshake gates that close the line and MMU ports at once on reset:

================================ ============================== ========================================
Synchronizer                     Reset and clock                Gates
================================ ============================== ========================================
``u_line_req_reset_sync``        ``rst_n`` into ``clk``         ``line_req_valid``
``u_line_rd_reset_sync``         ``rst_n`` into ``clk``         ``line_rd_ready``
``u_line_wr_reset_sync``         ``rst_n`` into ``clk``         ``line_wr_valid``
``u_mmu_port_reset_sync``        ``mmu_rst_n`` into ``mmu_clk`` ``mmu_req_valid`` and ``mmu_rsp_ready``
``u_mmu_port_core_reset_sync``   ``rst_n`` into ``mmu_clk``     ``mmu_req_valid`` and ``mmu_rsp_ready``
================================ ============================== ========================================

The two MMU port synchronizers' outputs together enable both MMU gates. Each of the five stands beside its gates and has ``scan_mode`` tied to 0, so it has no scan bypass. At 900 MHz a gate's reset input must come from a flip-flop next to it. On release 1.3's RTL the line handshakes took the core synchronizer's output through its scan multiplexer and the reset buffer tree, which cost 214 ps of the line port's 266 ps at placement, and the reset pins' paths through the scan multiplexers crossed the block to the MMU port in 250 of their 361 ps, the 1111 ps bound less the MMU output delay of 750 ps (run record *Line port at 900 MHz*). ``cmd_ready`` and ``cpl_valid`` keep the core synchronizer's output, which fits their 516 ps. The nine synchronizers hold the only 18 flip-flops without scan. Every other flip-flop is reset synchronously, because no ASAP7 scan flip-flop has an asynchronous reset.

In the domain whose own reset is not asserted, the other domain's synchronized reset passes through a further two-stage ``bit_sync`` before any logic uses it. Both of its edges are then synchronous, so a reset of the other side can never reach part of the surviving domain's flip-flops one cycle before the rest.

Crossing FIFOs
~~~~~~~~~~~~~~

The MMU bridge holds two asynchronous FIFOs with Gray-coded pointers: requests from ``clk`` to ``mmu_clk`` and responses back. A reset on either side clears both FIFOs by a handshake:

#. Each side stops pushing and popping as soon as it sees a reset, its own or the other side's.
#. Each side clears its pointers only once it has seen, through a synchronizer, that the other side has stopped.
#. Each side resumes only when no reset is seen and it has seen that the other side has cleared.

A pointer therefore never jumps to zero while the other side still compares against it, and no entry is popped that was not pushed.

Reset lengths and drains
~~~~~~~~~~~~~~~~~~~~~~~~

The handshake takes at most four synchronizer passes of two or four stages each, about 16 cycles of the slower clock: 27 ns with ``mmu_clk`` at 600 MHz and 53 ns at 300 MHz, the slowest that the interface allows. The specified minimum reset length of 80 ns leaves at least one and a half times that. After a core reset the engine issues no line read for 256 cycles (``READ_DRAIN``), longer than the slice's maximum read latency of 192 cycles, and the tracker is empty, so every late return is discarded. After either reset the MMU side sends no request and discards every response for 2,048 ``mmu_clk`` cycles (``MMU_DRAIN``), twice the MMU's maximum latency of 1,024 cycles, so a late response can never match a request sent after the reset. The drain counter has 12 bits, is loaded with 2,048 by either reset and is never cleared by one. With ``mmu_clk`` at 600 MHz the drain holds every translation for at least 2,730 ``clk`` cycles after a core reset at 800 MHz (3,072 at 900 MHz), and with ``mmu_clk`` at 300 MHz for 5,461 (6,144).

Release 1.2 allowed the MMU 256 cycles and drained for 512, with a 10-bit counter. Release 1.3 raises the MMU's latency to 1,024 cycles so that the block can work with system MMUs that answer that late, and the drain grows with it. It made the change on metal layers alone, with two spare flip-flops of the MMU clock's clusters for the counter's new bits and spare gates for their logic. Release 2.0 builds new base layers, in which the whole counter is synthesized with the rest of the RTL.

Modes
~~~~~

======= ================================================ ===========================================
Mode    Clocks                                           Held by case analysis
======= ================================================ ===========================================
func    ``clk`` 1111 ps (900 MHz) or 1250 ps (800 MHz),  ``scan_en`` = 0, ``scan_mode`` = 0
        ``mmu_clk`` 1667 ps
shift   ``clk`` and ``mmu_clk`` at 10 ns                 ``scan_en`` = 1, ``scan_mode`` = 1
capture ``clk`` and ``mmu_clk`` at 10 ns                 ``scan_en`` = 0, ``scan_mode`` = 1
======= ================================================ ===========================================

The sign-off command times func and shift at each grade. Capture runs at the shift clock with ``scan_en`` = 0 and ``scan_mode`` = 1. Within each clock its paths are those of func at a longer period, except that ``scan_mode`` makes the reset pins drive every synchronous reset directly through the bypass of the four domain synchronizers. Those paths, from ``rst_n`` and ``mmu_rst_n`` through the bypass, are timed by the project's capture check (``make targets-capture``) on the final layout with sign-off's parasitics, each reset an input at 30% of the period. That check leaves out the 18 synchronizer stages, whose asynchronous reset is not a capture path, and cuts each reset's path to the clock that a capture cycle does not pulse. The five port synchronizers have no bypass. The tester holds both resets inactive while the chains shift, so those five keep their gates open, and in capture the gates follow their own stages. Paths between the two clocks are bounded in every mode to the grade's shorter period (1111 ps at 900 MHz, 1250 ps at 800 MHz) and have no hold check, so each capture cycle must pulse only one of ``clk`` and ``mmu_clk`` while the other is held. The integration notes give this as a rule for pattern generation.

Reset paths in the crossing list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's crossing check searches the final netlist in func, with ``scan_mode`` held at 0, and stops at every flip-flop. It does not follow a reset through the asynchronous clear of a synchronizer stage, and in func that is the only way in which either reset reaches the logic. The check can still find a path from a reset pin beyond its synchronizer, because synthesis may build the bypass multiplexer as one ``OA222`` gate with a redundant third term that takes the pin and the last stage. With ``scan_mode`` at 0 the gate's output equals the stage, so the path carries no function, but the gate keeps a timing arc from the pin. Where synthesis puts the pin only in an ``AND2`` with ``scan_mode``, the case analysis blocks it and the check finds no path. The entries that the crossing list needs therefore depend on how synthesis maps each multiplexer, while the RTL of ``reset_sync`` is the same in both releases.

============================== ============================================ ============================================
Synchronizer                   Bypass in release 1.3                        Bypass in release 2.0
============================== ============================================ ============================================
``u_core_reset_sync``          ``OA222`` with the redundant term            ``OA222`` with the redundant term
``u_mmu_reset_sync``           ``OA222`` with the redundant term            ``AO21``, pin in an ``AND2`` with ``scan_mode``
``u_core_reset_in_mmu_sync``   ``OA222`` with the redundant term            ``AO32`` at the seen synchronizer's input,
                                                                            pin in an ``AND2`` with ``scan_mode``
``u_mmu_reset_in_core_sync``   ``AO33`` at the seen synchronizer's input,   ``AO32`` at the seen synchronizer's input,
                               pin only in the ``scan_mode`` term           pin in an ``AND2`` with ``scan_mode``
Five port synchronizers        (not present)                                None, ``scan_mode`` is tied to 0
============================== ============================================ ============================================

In release 1.3 the MMU port's gates were enabled by ``mmu_side_rst_n && core_in_mmu_rst_n``. That is also the input of ``u_core_reset_seen_sync.stage[0]``, whose reset value is 0, so synthesis built one ``NOR2`` for both from the ``OA222`` gates of ``u_mmu_reset_sync`` and ``u_core_reset_in_mmu_sync``. Through their redundant terms ``mmu_rst_n`` reached 30 ``mmu_clk`` flip-flops of the MMU bridge, the two spare flip-flops that held the drain counter's new bits and both stages of ``u_core_reset_seen_sync``, and ``rst_n`` reached that synchronizer's first stage. Release 1.3 listed these paths in two entries. Release 2.0 enables the port's gates from synchronizers of their own, so the two synchronized resets are combined only at the seen synchronizer's input. Synthesis builds the MMU reset's multiplexer as an ``AO21``, folds the core reset's copy into the ``AO32`` gate at that input and keeps each pin in an ``AND2`` with ``scan_mode``, so the check finds no path and the two entries were dropped. Synthesis of release 2.0's RTL with only the port enable set back to release 1.3's expression builds the three ``OA222`` gates again (run record *Reset paths at the synchronizers*).

``u_core_reset_sync`` keeps its ``OA222`` gate in release 2.0 and in the derivative, so the check still finds ``rst_n`` at the ``clk`` flip-flops behind it, 1,875 in release 2.1 and 2,358 in the derivative. Their entry names the core's units, the seen synchronizer of the MMU reset and, of the two crossing FIFOs, only the four ``clk`` registers that the core reset drives directly: the clear and running flags of the request FIFO's write side and of the response FIFO's read side. The other half of each FIFO runs on ``mmu_clk``. A path into it from ``rst_n`` that bypasses ``u_core_reset_in_mmu_sync`` would be a real crossing, with as few as 24 ``mmu_clk`` cycles of reset, so the entry leaves it to fail the check. Sign-off holds every name in an entry to a crossing that it finds, so the entry cannot name a register that the core reset does not reach. If a later synthesis maps that multiplexer without the redundant term, the entry will match nothing and the crossing check will fail. The entry must then be removed, because the core reset still reaches those flip-flops through ``u_core_reset_sync.stage[1]``, as the MMU reset reaches the bridge in release 2.0.

In capture each reset pin reaches, through the bypass, every flip-flop that its own domain resets synchronously and the first stage of the other domain's seen synchronizer. Neither configuration has a capture mode, so sign-off does not search these paths and the crossing list does not name them. The project's capture check times them, as described under Modes.

Units
-----

======================= ========================= ==============================================================
Unit                    Module                    Contents
======================= ========================= ==============================================================
Command decoder         ``cmd_decoder``           Packet framing, descriptor checks, context allocation, limits and invalidation packets
Context table           ``context_table``         4 x ``ram_2p_32x46``: 32 contexts of 184 bits
Scheduler               ``copy_scheduler``        Round-robin over 32 contexts, one grant a cycle, chunks cut at destination pages
IOTLB                   ``iotlb``                 4 tag and 4 translation register files, valid bits and pseudo-LRU in flops, four-entry miss buffer
MMU bridge              ``mmu_bridge``            Two asynchronous FIFOs, MMU port registers, drain counter
Line streamer           ``line_streamer``         Chunk queue, one line read a cycle, tracker entry and staging slot allocation
Line-read tracker       ``line_tracker``          ``TRACKER_DEPTH`` entries in flops, one clock gate each
Read datapath           ``read_datapath``         Return registers, SEC-DED check and correction, byte rotator
Staging buffer          ``staging_buffer``        8 x ``ram_2p_128x64``, one 8-byte lane a macro, 16 clock gates
Write datapath          ``write_datapath``        Chunk FIFO, in-order retirement, merge, ECC generation, write port buffer
Completion reporter     ``completion_reporter``   Byte and chunk counts per context, completion queue and port
======================= ========================= ==============================================================

Macros, clock gates and synchronizers are instantiated through wrappers: ``ram_2p_32x46``, ``ram_2p_128x64``, ``clock_gate`` (the kit's ``ICGx1_ASAP7_75t_R``), ``reset_sync`` and ``bit_sync``. The IOTLB is the exception. It instantiates its ``fakeregfile_64x64`` or ``fakeregfile_128x64`` register files directly, in blocks named ``u_tag_ram`` and ``u_ppn_ram``, because a wrapper chosen by the set count would add a level to their instance names, which must be the same in both designs. The register files come with no usable simulation model, so the wrappers simulate against models written from the macros' Liberty: read data is registered on the rising edge of ``rclk`` and the timing view gives 218 ps clock to output and 50 ps setup and hold. Only a typical view exists, so every figure that depends on a macro's timing is an estimate.

Data flow
---------

A copy descriptor is checked by the decoder and written into a free context: source and destination cursors, remaining length, PASID and tag. The scheduler picks one ready context each cycle, reads its cursor, cuts the next chunk and writes the advanced cursor back. A context is ready when it is active, has no chunk between grant and the chunk queue, is below its in-flight limit and is not aborting. Holding one chunk at a time between grant and chunk queue keeps a copy's chunks in order through IOTLB misses, and means that the table is never read for a context whose cursor write is still pending.

A chunk is the longest run of a copy inside one 4 KB destination page. It is translated (destination page, then one or two source pages), put in the chunk queue, and streamed as line reads by the streamer. Each read takes a tracker entry and a staging slot. Its return is checked, corrected, rotated and written into the slot. The write datapath retires slots in chunk order, merges pairs of neighbouring rotated source lines into destination lines, regenerates ECC and writes the lines out. The completion reporter counts written bytes per context and sends the record once nothing of the copy remains in the engine.

Chunk arithmetic
~~~~~~~~~~~~~~~~

Let a chunk start at source byte ``s`` and destination byte ``d``, with line offsets ``so = s mod 64`` and ``do = d mod 64``, and let ``r = (do - so) mod 64``. The read side rotates each source line so that byte ``p`` takes source byte ``(p - r) mod 64``. Destination line ``j`` of the chunk then takes its bytes ``p >= r`` from rotated source line ``j + e`` and its bytes ``p < r`` from rotated source line ``j + e - 1``, where ``e`` is 1 if ``so + r >= 64`` and 0 otherwise. The write side keeps the previous rotated line as a residue and emits destination line ``k - e`` when source line ``k`` arrives, plus one more line from the residue after the last source line if the chunk needs it. Only the chunk's first and last destination lines are partial, and only the copy's first and last chunks can have partial lines, because a chunk boundary is a page boundary on the destination side.

An uncorrectable word in source line ``k`` whose lowest used byte is at position ``u`` lands in destination line ``k - e`` if ``u + r < 64`` and in line ``k - e + 1`` otherwise. The write side stops the copy before that line.

Translation
~~~~~~~~~~~

A lookup reads one set (VA[17:12]) from all eight IOTLB macros. A tag word holds the PASID (20 bits) and VPN[44:6] (39 bits), and a translation word holds PPN[51:0] and the read and write permissions. The pipeline has three stages from the chunk's page address: address into the macros; macro read, four-way compare and way select into a register; physical address into the chunk queue. A chunk takes two or three lookups, so one line per cycle holds for chunks of three lines or more.

A miss parks the chunk in the four-entry miss buffer and sends a request under the entry's index as MMU id. Each outstanding request keeps its access type, so a read miss merges into any request for the page and a write miss only into a write request. An invalidation marks as stale the requests outstanding when the decoder takes it from the command buffer, and every chunk not yet in the chunk queue drops the translations that it holds and repeats its lookups after the invalidation. The invalidation then passes through the chunk queue as a marker, and its record leaves when every earlier write has been accepted at the port.

Line reads and the tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~

The streamer issues at most one read a cycle from the head chunk. The 6-bit tag holds the tracker entry index in its low bits. At depths of 32 or less the top bit is a generation bit of the entry, and a return whose generation does not match is discarded, so the port width never follows the parameter. An entry holds the staging slot, the rotate amount and the byte range of the line that the chunk uses. It is freed when its line is written into the staging buffer. Staging slots are allocated in issue order from a circular buffer of 128. The streamer compares its allocation pointer with the write side's retirement pointer to know how many slots are free.

Pipelines
---------

Read side
~~~~~~~~~

===== =========================================================================================
Stage Work
===== =========================================================================================
0     Return registers at the pins, capturing every cycle with no enable
1     Tracker lookup by tag, eight syndromes
2     Single-bit correction, double-bit detection against the used byte range, first three levels of the rotator
3     Last three levels of the rotator, staging macro write, tracker entry freed
===== =========================================================================================

The 576-bit return enters with the line port's 266 ps at 900 MHz (see Budgets), so nothing stands between the pins and the first registers except the port buffer and the input's delay cell (see Stage margins). The rotate amount comes from the tracker entry and is registered in eight copies, one for each lane, to cut the fan-out of the rotator's select.

Write side
~~~~~~~~~~

The write datapath reads the head chunk's slots in order once they are valid, one a cycle, and merges each with the residue by a byte mask built from the rotate amount. ECC is generated in the next stage. The line then enters the two-entry write port buffer.

Ports
~~~~~

The command, completion and MMU ports each have a two-entry buffer (``port_buffer``) whose occupancy and output select are registers. A ready input drives only a few flip-flops, and each output bit passes through one 2:1 multiplexer whose select register is copied for each lane. Their budgets leave room for that multiplexer.

The line port's budget leaves no room for that multiplexer, so its two output buffers, the request port's (``output_buffer``) and the write port's in the write datapath, use the output register itself as the head entry. The pins see nothing after that register except the port buffer. A skid entry takes an item that arrives while the head is full. The ready input arrives 810 ps into the cycle, and it only chooses between two next states made without it, both for the control flip-flops and for the output register's load enable. The output register's data select is the skid entry's valid flip-flop, whose fan-out is buffered on a path that ready does not take.

The write port follows the same scheme, but ``line_wr_ready`` must reach every head flip-flop (576 data bits, 64 byte enables and 58 address bits). It chooses between two load enables made without it for each of nine lanes: the eight data lanes of 72 data and 8 enable bits, and the address. Each lane has its own copy of the head's valid flip-flop. The context, byte count and chunk and copy flags of each item do not leave by the pins, so they wait in a two-entry ring with its own head pointer, and ready reaches only that pointer. The head and the skid entry hold every item, lines and non-writing items (abort and invalidation markers, dropped chunks) alike, so the ring never holds more items than they do. A non-writing item leaves the head one cycle after it enters, without a handshake. The completion reporter acts on each item as it leaves, that is, on the write handshake for a line.

Synthesis keeps multiplexers, not clock gates, on the line port's output registers. Their load enable follows the ready input, and a clock gate's enable needs about 50 ps more setup than a multiplexer and sees a clock about 80 ps earlier. A trial with clock gates on the write head missed setup by 82 ps after the clock tree.

What the ports show is unchanged, cycle for cycle: each buffer holds two entries, its ready is high while it holds fewer than two, and the latencies are those of release 1.3. The interface description is therefore unchanged, and the locked testbench must pass at both periods.

Internal records
----------------

The streamer hands each chunk to the write datapath as a chunk record when it starts streaming it, or at once for a marker.

============ ====== =======================================================================
Field        Bits   Meaning
============ ====== =======================================================================
kind         2      Data chunk, abort marker or invalidation marker
ctx          5      Context
copy_first   1      First chunk of its copy
copy_last    1      Last chunk of its copy
first_slot   7      Staging slot of the chunk's first source line
src_lines    7      Source lines read, 1 to 65
src_offset   6      PA[5:0] of the first source byte
dst_offset   6      PA[5:0] of the first destination byte
dst_last     6      PA[5:0] of the last destination byte
dst_lines    7      Destination lines written, 1 to 64
dst_line     58     PA[63:6] of the first destination line
rotate       6      ``(dst_offset - src_offset) mod 64``
src_va_line  51     VA[56:6] of the first source line
status       3      Abort marker status
fault_va     57     Abort marker faulting address
tag          16     Invalidation marker tag
============ ====== =======================================================================

The write datapath reports one event for each item that leaves its port buffer: the context, the bytes written, whether the item ends a chunk or a copy, an abort with its status and address, or an invalidation marker with its tag. The completion reporter keeps, for each context, the bytes written and the number of chunks granted and not yet retired. A record is sent, and the context freed, only when the copy is done or aborting and that count is zero with nothing between grant and the chunk queue and nothing in the miss buffer.

Sizes
-----

============================= ==================================================================
Item                          Size
============================= ==================================================================
Context table                 32 x 184 bits in 4 macros of 32 x 46
IOTLB                         256 entries, 4 ways x 64 sets, 8 macros of 64 x 64
Staging buffer                128 lines of 64 bytes in 8 macros of 128 x 64
Tracker                       ``TRACKER_DEPTH`` = 32 entries (64 in the derivative)
Miss buffer                   4 chunks, 4 MMU requests
Chunk FIFO (write side)       8 chunk records
Crossing FIFOs                4 entries each
Flip-flops                    Scan flip-flops, except the 18 stages of the nine reset synchronizers
Clock gates                   16 at the staging macros, 32 at the tracker entries, and those of the register banks (see Clock trees)
Spare cells                   680 in 34 clusters of 20, 68 of them scan flip-flops
============================= ==================================================================

With every read's round trip R cycles, the tracker streams ``TRACKER_DEPTH`` lines per R + 3 cycles, so 32 entries keep one line a cycle up to a round trip of 29 cycles. The staging buffer's 128 slots cover the tracker's lines in flight plus the lines waiting behind a held write port.

The depth is set to 32, the low end of the accepted range, because the block came out well above its planned size. The first synthesis gave 65,379 cells at depth 48 and 64,577 at depth 32, and placement 76,712 and 75,620 (run records, first synthesis), so the tracker moves the size far less than planned. The flip-flop count, about 17,400 against the planned 13,000, and the inverters that hold register polarity on the kit's inverting-output flip-flops account for most of the difference.

Floorplan
---------

The outline is a 2:1 rectangle sized for 52% starting utilization: standard cells after synthesis plus macros, over the core. The planning estimate of 7,400 um2 of cells and 4,528 um2 of macros gives a core of 22,940 um2, about 214 um by 107 um. The first synthesis at full size gave 10,273 um2 of cells, so the outline was sized from it and fixed at RTL freeze: a die of 240.84 um by 121.50 um (29,262 um2) around a core of 238.68 um by 119.34 um, 442 rows of 4,420 sites, at 52.0%. The floorplan script keeps that outline and reports the utilization that a later netlist would need.

=================================== ==========================================================================
Zone                                Contents
=================================== ==========================================================================
South band, full width, about 40 um Line port registers beside their pins, ECC check and generation, rotator and merge, in eight lanes of 72 bits from west to east, and the tracker's entries and lookup at the east end beside the request pins
Staging row, west and centre        The eight staging macros, macro i as close above lane i as the row allows, pins facing west, and the completion reporter's output queue at the west end beside the ``cpl`` pins
North-west                          Command decoder, the completion reporter's counters and records, the four context macros in a row
Centre north                        Scheduler, streamer, the tracker's in-flight counters, chunk queue, retirement control
East column                         The eight IOTLB macros in two rows of four (tag and translation macros of a way side by side), the miss buffer, and the MMU bridge beside the east pins
=================================== ==========================================================================

All macros stay unrotated (R0 or MY), because their supply stripes run on M4 and their pins sit on one vertical edge. They block M1 to M4, so wires cross them on M5 to M7. The columns must fit the core height with their keep-outs. At the planned 107 um, the west column holds 40 um of band, 33.6 um of staging macro and 16.8 um of context macro, which leaves about 16 um for halos and rows. The east column holds 40 um of band and two 28 um IOTLB rows, which leaves about 11 um. The floorplan script derives these figures from the real outline and stops when a column does not fit.

Global placement keeps each lane's 72 read return registers in a box over the lane's read data pins, 2 um wider on each side and 8 um deep, and removes the boxes before the spare cells are placed. Without them a register costs the same wire anywhere between its pin and the first read stage, and lane 0's registers drifted toward the middle of the band, where the later stages gather because every staging macro takes bytes of every lane. Their port buffers then drove wires of over 50 um, whose slack on the global routes lay up to 55 ps below sign-off's in release 1.1 (run records, floorplan zones and correlation margin).

The tracker's entries and lookup stand at the east end of the south band, because 1,545 of the pins that their nets reach belong to the read datapath's tag lookup beside the ``line_rd_tag`` pins, and only 29 to the tracker's control. Its in-flight counters stand in the centre north. The completion reporter's output queue stands beside the ``cpl`` pins, which lie on the west edge below the command pins, level with the staging row. The north-west holds about 1,800 um2 of cells at the placement density, less than the 2,240 um2 of the command decoder, the reporter and the context logic, so the reporter's counters reach into the centre north. These units are not bounded, because a bound would only lengthen their nets, so expect their places to move from one run of the placer to the next.

South pins are ordered by lane, so that each lane's read data, write data and byte enables sit under it. The write handshake pins (``line_wr_valid``, ``line_wr_ready``) sit between lanes 3 and 4 rather than with the other request pins at the east end, so that the wire from ``line_wr_ready`` to the farthest lane is half as long. About 1,000 wires cross any vertical cut of the south band, about 70% of its M4 and M6 tracks, so the band carries no power straps beyond the grid's minimum.

Power grid
----------

M8 and M9 carry a mesh, with the block's supply pins on M9. Followpin rails on M1 and M2 reach it through sparse straps on M5 to M7, and M5 straps cross every macro to join its M4 supply stripes. The static drop must stay within 3% on each rail at the slow corner with 2.5 mW for each staging macro, 1.5 mW for each IOTLB macro and 1.0 mW for each context macro. At 0.63 V that is 18.9 mV, and the macros draw 4.0, 2.4 and 1.6 mA. The 900 MHz limits scale the macro powers with the clock, to 2.8125, 1.6875 and 1.125 mW, or about 4.5, 2.7 and 1.8 mA.

============ ================ ============ ============ ==========================================
Layer        Grid             Width (um)   Pitch (um)   Purpose
============ ================ ============ ============ ==========================================
M1, M2       core             0.018        row          followpin rails
M5           core             0.216        5.4          rails to the upper grid
M6, M7       core             0.288        10.8         logic current to M8
M8           core             1.6          10.8         mesh, across every macro
M9           core             1.6          10.8         mesh and supply pins
M5           staging macros   0.12         2.16         crosses every M4 stripe of the macro
M6, M7       staging macros   0.288        5.4, 4.32    macro current to M8
M5           other macros     0.216        2.16         crosses every M4 stripe of the macro
M6, M7       other macros     0.288        2.7          macro current to M8
============ ================ ============ ============ ==========================================

The logic draws about 5 uA per um2 of core. The rails carry it at most 2.7 um to an M5 strap, which costs about 0.3 mV, and the core straps add about 1 mV on each of M6 and M7 while they take under 7% of those layers' tracks. M8 and M9 carry no signals, so both run at 10.8 um, and each M9 strap is a supply pin.

Most of the drop lies in the via arrays between a macro and M8, because a cut of V4 or V5 has 11.8 ohm and one of V6 or V7 has 8.2 ohm. A context macro is 6.1 um wide, so the staging pitches leave a single M7 strap over it, and its current then passes one column of V6 and V7 arrays. That grid dropped 35.7 mV (5.7%) at a context macro and 35.1 mV at an IOTLB macro in the first sign-off run. The context and IOTLB macros therefore have M6 and M7 straps every 2.7 um and M5 straps of 0.216 um, which gives each of them at least two columns of arrays. The staging macros keep the sparser straps, because the staging row lies under the busiest wires of the block, and their 4.0 mA (4.5 mA at 900 MHz) spreads over a macro 33.6 um tall. The run records give the drop of each grid.

Clock trees
-----------

``clk`` has one tree for about 17,000 registers, the 40 macro clock pins and the clock gates. ``mmu_clk`` has a small tree of its own. Each staging macro's ``wclk`` and ``rclk`` has its own clock gate, enabled only in the cycles that write or read it, and so has each tracker entry. Clock gates take ``scan_en`` as their test enable.

Synthesis also gates the register banks. Every bank of registers that loads on one enable gets LVT gates (``ICGx1``, which the tree builder may size up) in place of its hold multiplexers, one gate for each group of four to seven registers, with no least width. The exceptions are the write datapath's merge and ECC stages (``encode_*``, ``residue``, ``merge_*``), which load in nearly every cycle of a copy, so that a gate there costs more power than it saves. This rule was chosen on the sustained hit workload: least widths of 8, 16 and 32 bits gated fewer registers and saved less power, and the wider banks needed a tree behind each gate (run records, clock gating). An enable that synthesis finds late or untimed keeps its multiplexer, and so do the line port's output registers (see Ports). The gates' enables are timed as the gates' own setup and hold checks in both modes at every corner. Port registers of each interface must be clocked within 30 ps of their mean arrival, because port budgets count from that mean.

Every pin of both clock trees must see a transition of at most 50 ps at every corner and in both modes. That covers the clock ports, the tree's buffers, the clock gates and the clock pins of registers and macros. The constraints set the limit with ``set_max_transition -clock_path``, the tree is built to it, and SS binds. It follows from the clock cells at SS:

============ ================================ ==================================
Cell         Load for 50 ps at SS (30 ps in)  SS over TT, 10 to 40 fF
============ ================================ ==================================
BUFx4        15 fF                            1.49 to 1.53
BUFx8        28 fF                            1.44 to 1.49
BUFx12       40 fF                            1.41 to 1.45
============ ================================ ==================================

A leaf of the tree drives at most 64 register clock pins of 0.46 fF, about 30 fF, so a BUFx12 leaf meets the limit with about 10 fF of wire left. The clock cells' transitions are at least 1.41 times shorter at TT, so 50 ps at SS is at most 35.5 ps at TT, well inside the sign-off command's 60 ps for register clock pins at TT. A tighter limit would buy little, since the flip-flops' clock-to-output at SS grows only from 63 to 68 ps as their clock transition goes from 20 to 40 ps.

Scan
----

Scan replaces every flip-flop except the 18 stages of the nine reset synchronizers. There are 16 chains: chains 0 to 14 hold ``clk`` registers and chain 15 holds the ``mmu_clk`` registers, so no chain crosses a clock. Chains are stitched by placement after global placement, balanced within a domain, and never end on a synchronizer's first stage. Once the clock tree is built, each chain keeps its flip-flops and its last stage and is stitched again so that flip-flops on one leaf net of the tree follow each other: a flip-flop up to 64 places further on in placement order that shares the current one's leaf comes next. A shift path is a bare wire, so it misses hold wherever the next flip-flop's clock arrives later, and that happens mostly between leaves and between clock gates. The order keeps the chains local, so their wires stay short. The plan's 13,000 flip-flops would have given ``clk`` chains of about 870. The synthesized netlist has more, so the ``clk`` chains are longer. ``make scan-shift`` gives each chain's length, and a chain loads in 10 ns per flip-flop at the 100 MHz shift clock.

Spare cells
-----------

The base layers carry spare cells, so that a change found after tape-out can be made on metal layers alone. Spares stand in clusters of 20 cells, and each cluster serves every common kind of small change within about 20 um of it: a new state or counter bit, a decode or comparator term, a multiplexer select, and the gating of an output or a valid.

============ =========== =====================================================================
Cell (LVT)   Per cluster ECO classes served
============ =========== =====================================================================
SDFHx1       2           State or counter bit, clocked from a leaf of either tree and put into a scan chain by metal
XOR2x1       1           Counter bit's next state, comparator bit
XNOR2x1      1           Comparator bit (equality)
NAND2x1      2           Decode term, gating of an output or a valid with an inverter
NOR2x1       2           Decode term, gating of an active-low valid
NAND3x1      1           Wider decode or compare term
AND2x2       1           Gating of an output or a valid
OR2x2        1           New condition merged into a valid or an enable
AO21x1       1           Gating with an override, counter carry
OA21x2       1           Output held behind a condition
AO22x1       1           Multiplexer, with an inverter on the select
AOI22x1      1           Multiplexer with inverted output, AND-OR decode
INVx2        2           Select or polarity inversion, inverter pair on a long or rerouted net
BUFx2        1           Repeater or hold fix on a rerouted net
TIELOx1      2           Holds the cluster's inputs
============ =========== =====================================================================

Spares are LVT like the logic around them, so that a spare placed on a path has the delay that repair assumed for the cells it joins. The flip-flop is the design's own scan flip-flop, so a spare flip-flop has the clock-to-output, clock pin load and scan behaviour of the registers in the chain that it joins.

The clusters stand on a grid of 8 columns and 4 rows over the core, at a pitch of 29.8 um both ways (the core is exactly 2:1), with each cluster at the centre of its grid cell. A register is then at most 21.1 um from the nearest cluster, and on the release 1.1 placement 99% of the 17,505 registers lay within 19.7 um of one. The macros are narrow, so a grid point that falls on a macro or its keep-out is moved to the nearest free rows, a step in height counting twice a step in width, which may lie in a macro's pin channel, since the channels hold registers too. The cluster then keeps 2 um from the macro's pin edge, so that the pins' own tracks stay free for the hold buffers. Twelve of the 32 grid points move, by 2.2 to 12.4 um.

The MMU clock's registers lie in two groups: the MMU bridge's FIFO sides and drain counter in the strip between the IOTLB column and the east edge, and about 150 registers of the MMU request port just west of the IOTLB column. Two more clusters stand among them, each at the middle of one half of those registers ordered by height, which puts one in the strip and one beside the request port's registers. With the two grid clusters displaced east of the IOTLB macros into the strip, these give ``mmu_clk`` changes spare flip-flops beside the MMU bridge. Any spare flip-flop can take either clock, since the clock pin is connected by metal. The block holds 34 clusters of 20 cells, 680 instances, about 1.0% of the standard cells, and 85 um2.

Each cluster is inserted after global placement, before detailed placement, and fixed once it is legal, so that timing repair, the clock tree, hold repair and fill all see it. Every input of a spare cell, the flip-flops' clock, data, scan input and scan enable included, is tied to one of the cluster's two ``TIELOx1`` cells, and every output is left open. A metal change frees an input by breaking its connection to the tie net. The tie nets and the spare gates are kept out of repair. The flip-flops are not, because the clock tree builder stops on a register marked that way.

A spare flip-flop's clock pin is tied low in the base, not hung on a leaf of the tree. It then draws no clock power and loads no leaf, so the tree and its skew are those of the registers alone. Clocking it on a leaf would cost every spare flip-flop its clock pin's power in every cycle, and each leaf a load of 0.5 fF and its wire. The cost moves to the metal change: to use a spare flip-flop, you connect its clock pin to a leaf net of its clock near it, its scan enable to the nearest net of the scan enable tree, and its scan input and output between two flip-flops of the same chain that hang on that leaf, so that the shift paths stay on one leaf and keep their hold. The chain grows by one, which the scan shift test follows, since it reads the chains from the layout. A spare flip-flop with its clock tied belongs to no chain, and the project's scan checks accept a spare flip-flop outside the chains only while its clock pin is tied.

Spares are named ``spare_`` and their cluster, and the census counts them as a class of their own, with their mix, clusters and distance to the registers on the final layout. The sign-off command's power check gives their leakage, which is the whole of their power, since no input toggles.

Budgets
-------

The budgets that differ between the grades:

=================================== ============================== ================================================================
Path                                800 MHz                        900 MHz
=================================== ============================== ================================================================
Register to register, core          1250 - 35 = 1215 ps            1111 - 35 = 1076 ps
Line port, to and from the pins     1250 - 810 - 35 = 405 ps       1111 - 810 - 35 = 266 ps
Command and completion ports        1250 - 560 - 35 = 655 ps       1111 - 560 - 35 = 516 ps
MMU port                            1667 - 750 - 35 = 882 ps       1667 - 750 - 35 = 882 ps
Crossings and reset pins            1250 ps (``set_max_delay``)    1111 ps (``set_max_delay``)
Setup WNS at stage checkpoints      0 at sign-off                  +150 ps after placement with ideal clocks, +60 ps after the clock tree, 0 at sign-off
Leakage at SS                       No limit                       At most 4.0 mW (``leakage_power_mw``), register files included
=================================== ============================== ================================================================

The budgets that both grades share:

=================================== =====================================================================
Path                                Budget
=================================== =====================================================================
Macro read                          218 ps + 10% for the typical-only view = 240 ps of the register-to-register budget
Hold                                8 ps uncertainty at SS and FF, 50 ps hold at every macro input
Hold margin on the global routes    12 ps at SS and FF, 15 ps at the registers behind the line port's inputs
Clock transition                    50 ps at every pin of the clock trees, at every corner
Scan ports, and every port in shift Input and output delays of 30% of the clock period
SLVT cells                          At most 32% of cells, LVT first, so flip-flops and clock buffers are LVT
=================================== =====================================================================

Register-to-register paths carry 5% derate on cells and nets. A line port path is counted from the mean clock arrival of the port registers, and loses the derate and their clock spread from its budget. The port delays stay in ns at 900 MHz, because the slice's channel delay does not shrink with the clock, so the block's share of the line port falls from 405 to 266 ps. The read return enters on that share and the write data leaves on it, so the line port registers sit at the pins in the south band and their clock arrival is balanced to the mean.

The stage margins belong to the flow, which builds the layout at 900 MHz, so they and the correlation of the global routes are judged at 1.111 ns only. The 800 MHz grade reruns the checks of the final layout. Of the 900 MHz grade's 4.0 mW of leakage the register files take 2.578 mW, which leaves room for about 6 to 10% SLVT cells, far below the 32% cap.

The rules of the plan hold at both grades. A translation hit is ready within four cycles of the line address, the scheduler grants every cycle, hits write one line per cycle, and the line port registers sit at their pins. A long path is cut at its cause in the RTL before any threshold swap.

Stage margins
~~~~~~~~~~~~~

The clock tree stage repairs setup only where its margin is missed, because a setup repair called on a block that already meets the margin trades the slack above it for area and leakage and leaves no room at the checkpoint. Its hold cells may not take setup slack below the worst slack before them, so that hold repair at the port inputs does not load the long paths that share those inputs.

Global routing is the last stage that estimates wires, and it pads hold to 12 ps at SS and FF (``::tech_margin_hold_ps``). The line port's inputs need 15 ps (``::tech_margin_hold_line_input_ps``), and they get it another way. The minimum input delay is 0 in both grades, so a line input must be slow enough at FF for hold and fast enough at SS for its 266 ps. Each input of the read return (``line_rd_valid``, ``line_rd_tag``, ``line_rd_data``) reaches one register, and therefore gets at most one delay cell behind its port buffer instead of a chain of hold cells (``flow/line_inputs.tcl``). The cell is the smallest of ``HB1xp67`` to ``HB4xp67`` (RVT) that gives FF hold 18 ps, the line inputs' 15 ps and the ECO stage's 3 ps, and it is sized at the clock tree stage, on the global routes, and once more there after design-rule repair. Where the largest delay cell is not enough, the port buffer itself is made a delay cell too, one size at a time, since it counts into the window. Hold repair is then kept off the padded input's nets. ``line_req_ready`` and ``line_wr_ready`` each reach many registers, and a delay cell behind their port buffer, sized for the nearest, took 150 ps of setup from the farthest on a trial, so hold repair pads only their short branches. On the global routes the 3 ps above the common margin are also set as hold uncertainty at those registers' clock pins for the hold repair alone. The ECO stage then finds nothing under its own 3 ps on the extracted layout, and is left for changes made after routing. Each margin is the largest step measured from the hold slack on global routes to the hold slack on sign-off's parasitics, endpoint by endpoint at FF, rounded up. The step was taken at every endpoint whose hold slack on sign-off's parasitics is under 60 ps, with the layout constraints, which leave the scan controls free so that scan inputs count too:

=============================== ================================= ===================== =======================
Layout                          Endpoints                         Largest step          99th percentile
=============================== ================================= ===================== =======================
Release 1.0                     Line port input registers (731)   8.7 ps                4.8 ps
Release 1.0                     Scan inputs (15,352)              10.9 ps               2.4 ps
Release 1.0                     Other (4,597)                     8.4 ps                3.8 ps
Release 1.1                     Line port input registers (636)   10.5 ps               5.2 ps
Release 1.1                     Scan inputs (16,090)              8.7 ps                2.5 ps
Release 1.1                     Other (3,724)                     10.0 ps               6.5 ps
=============================== ================================= ===================== =======================

Away from the line port's inputs the largest step is 10.9 ps, so 12 ps covers it, and in release 1.1 the largest step at the line port's inputs is 10.5 ps. The line port's input registers keep 15 ps, because three layouts before release 1.0 showed steps of up to 14.2 ps there: the global routes overstated the short wire from the port's input buffer to its register (11.1 fF against 6.9 fF extracted at one of them), and the buffer was a weak delay cell whose delay follows its load. FF binds, because hold at SS ends at least 15 ps above the margin on the global routes.

Derivative with a deeper tracker and a larger IOTLB
---------------------------------------------------

``bathinda_dma_large`` is for slices whose reads take longer and whose copies spread over more pages than release 2.1 can hold in flight or in its IOTLB. It has twice release 2.1's tracker entries, IOTLB sets and chunk records, and runs at 800 MHz only. Its ports (names, widths, pin sides and order), clocks, modes, port prefixes, port budgets and layers are those of release 2.1, and release 2.1 keeps its function and its layout.

======================== ============================================ ============================================
Item                     ``bathinda_dma`` (release 2.1)               ``bathinda_dma_large``
======================== ============================================ ============================================
``TRACKER_DEPTH``        32                                           64
IOTLB                    256 entries, 4 ways x 64 sets                512 entries, 4 ways x 128 sets
IOTLB macros             8 x ``fakeregfile_64x64``                    8 x ``fakeregfile_128x64``
IOTLB set index          VA[17:12]                                    VA[18:12]
IOTLB tag word           PASID and VPN[44:6], 59 bits                 PASID and VPN[44:7], 58 bits
Chunk FIFO (write side)  8 records                                    16 records
Line tag                 5-bit index and a generation bit             6-bit index, no generation bit
Tracker clock gates      32                                           64
Macros                   8 staging 128x64, 8 IOTLB 64x64,             16 x ``fakeregfile_128x64``,
                         4 context 32x46                              4 x ``fakeregfile_32x46``
``clk``                  1111 ps (900 MHz), signed off at 900 and     1250 ps (800 MHz)
                         800 MHz
``mmu_clk``              1667 ps                                      1667 ps
======================== ============================================ ============================================

The 32 contexts, the 128 staging lines, the miss buffer, the crossing FIFOs and the in-flight limit of 1 to 64 reads for each copy are the same in both designs.

Sources and builds
~~~~~~~~~~~~~~~~~~

Both designs are built from the same RTL files. ``rtl/bathinda_dma.sv`` holds module ``bathinda_dma`` and ``rtl/bathinda_dma_large.sv`` holds ``bathinda_dma_large``. The two tops include one port list and one body (``rtl/bathinda_dma_ports.svh`` and ``rtl/bathinda_dma_body.svh``), and each fixes three sizes: ``TRACKER_DEPTH``, ``IOTLB_SETS`` and ``CHUNK_FIFO_DEPTH``, 32, 64 and 8 in ``bathinda_dma`` and 64, 128 and 16 in ``bathinda_dma_large``. Every instance path is therefore the same in both designs, and the constraints, the crossing list and the layout scripts serve both. In the derivative the IOTLB macros have the staging macros' master, so the scripts find each macro by its instance name. The derivative's cell name is ``bathinda_dma_large`` in every hand-off view.

``make DESIGN=bathinda_dma_large`` builds the derivative in ``build/large`` with ``SPEED_GRADE=800``, and ``make`` with no ``DESIGN`` builds release 2.1 in ``build`` at 900 MHz, as before. The scripts read the top's name from ``DESIGN_TOP``, which the Makefile exports. ``design_large.json`` describes the derivative: the same files with ``rtl/bathinda_dma_large.sv`` in place of ``rtl/bathinda_dma.sv``, and the same testbench, which the define ``BATHINDA_DMA_LARGE`` makes instantiate ``bathinda_dma_large`` and take its sizes. Sign-off's configuration is ``signoff/bathinda_dma_large.toml``, with the derivative's locked limits and the settings common to both designs. The derivative's layout is built at 1.25 ns, so its stage margins (+150 ps after placement, +60 ps after the clock tree) are judged at that period, and its budgets are the 800 MHz column of Budgets.

Translation in the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup reads set VA[18:12] (VPN[6:0]) from all eight macros. A tag word holds the PASID (20 bits) and VPN[44:7] (38 bits), 58 bits in all, and the translation word is release 2.1's. The 512 valid bits and the three pseudo-LRU bits of each of the 128 sets stay in flip-flops. A fill takes the page's own way, else the lowest empty way, else the way that the tree points to, as in release 2.1, so a set holds any four pages translated in it. A hit still takes three cycles from the chunk's page address, because the 128x64 macro reads in the same 218 ps as the 64x64.

An invalidation of one PASID walks every set, one a cycle. In release 2.1's ``iotlb`` the walk state issues sets 0 to 63 and leaves in the cycle after the last, 65 cycles in all, so the walk of 128 sets takes 129 cycles. Before the walk the invalidation waits at least one cycle for the lookup pipeline and any fill to finish. After it, the last set takes two more cycles through the compare and result stages, so the invalidation's marker enters the chunk queue in the 131st cycle from the start of the walk at the earliest, against the 67th in release 2.1. Lookups, fills and MMU responses wait while the walk runs. An invalidation of the whole IOTLB still clears the valid bits in one cycle, and one of a single page reads one set.

Line tags and the read drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At depth 64 the six bits of the tag all name the tracker entry, so no bit is left for a generation. A return is taken only by a valid entry whose request the slice has accepted and which has had no return yet, and any other return is discarded. The slice returns each read once, so a return can meet a reused entry only if its read was issued before a core reset, and the read drain covers that case without a generation bit. A core reset empties the tracker, and no read is issued for 256 cycles after ``cmd_ready`` rises (``READ_DRAIN``), while every read issued before the reset returns within the slice's 192 cycles of its acceptance. Each of the 64 reads that can be out at a core reset therefore returns to an empty tracker and is discarded before the first new entry is allocated. The IOTLB is also empty after a core reset and ``MMU_DRAIN`` holds every translation for at least 2,730 ``clk`` cycles, but ``READ_DRAIN`` does not depend on it.

The in-flight limit already ranges from 1 to 64, so one copy can fill the derivative's tracker. The tracker lookup in the first read stage becomes a 64:1 selection of the entry's 25-bit payload (staging slot, rotate amount and used byte range), and the read side keeps the stages given under Pipelines.

Lines in flight
~~~~~~~~~~~~~~~

Three parts of the engine bound the lines in flight, and the lowest bound sets a copy's rate. R is a read's round trip as the interface defines it, from the request handshake to 3 cycles after its return, and R_max is the longest time from a request handshake to its return, at most 192 cycles.

============== =============================================== ==============================================================
Part           Bound, lines a cycle                            Binds when
============== =============================================== ==============================================================
Tracker        64 / (R + 3)                                    Every read takes about the same round trip. One line a cycle
                                                               holds up to R = 61.
Chunk FIFO     The lines of at most 17 chunks (16 records and  Chunks are shorter than 4 lines. Chunks of 4 lines reach 68
               the head) per round trip                        lines, so line-aligned 256-byte copies fill the tracker.
Staging buffer 128 / (R_max + 5)                               Returns come out of order. Slots retire in issue order, so one
                                                               late return holds every slot allocated after it.
============== =============================================== ==============================================================

When three reads in four return after 4 cycles and one after 192, the mean round trip is 54 cycles and the tracker allows more than one line a cycle (64 lines per 57 cycles). Each late read holds the 128 slots behind it for about 197 cycles, though, so the staging buffer holds the copy to 128 / 197 = 0.65 lines a cycle, with about 37 tracker entries busy. Release 2.1's tracker allows 32 lines per 57 cycles there, 0.56 lines a cycle, so the derivative is 16% faster on that pattern. With one read in eight at 192 cycles both designs stop near the staging bound of 0.65.

The staging buffer keeps 128 slots. A macro holds one 8-byte lane, so 256 slots would need eight more 128x64 macros in a second staging row. Stacked on the first, that row would make the west column about 134 um tall (the 40 um band, two 33.6 um staging rows, the 16.8 um context row, five keep-outs and 20 rows of cells), against a core about 121 um tall, and the floorplan has no other room for it.

Miss efficiency and the reach of the IOTLB
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps release 2.1's goals: one line a cycle on hits, and a miss efficiency (lines a cycle x R / ``TRACKER_DEPTH``) of at least 0.98. At the interface's rate of ``TRACKER_DEPTH`` lines per R + 3 cycles a correct design scores R / (R + 3), and 0.98 needs R of at least 147. The miss run therefore keeps release 2.1's slice latency of at least 150 cycles, which gives R = 153 and 0.981. A round trip that is merely longer than 64 cycles is not enough: a slice latency of 70 cycles gives R = 73 and 0.961 on a correct design. At 150 cycles every tracker entry is busy, and the miss run's figure ``tracker_depth``, the most lines in flight, reads 64 on the derivative.

The reach run translates 512 distinct pages, four in each set, twice. Its figure ``resident_pages`` counts the pages of the second pass that hit without an MMU request, and the derivative's goal is at least 512. Release 2.1's IOTLB holds 256 pages, so the same run gives at most 256 there and still passes. Pages that share a set lie 512 KB apart in the derivative and 256 KB apart in release 2.1, so the testbench takes its set stride from the set count.

Size estimate
~~~~~~~~~~~~~

The estimate starts from release 2.0's layout, which release 2.1 keeps: 67,734 placed instances with 680 spare cells among them, and 17,510 registers (run record *Ninth whole sign-off: release 2.0 at 900 and 800 MHz*).

=========================================== ============ ================
Change                                      Flip-flops   Placed instances
=========================================== ============ ================
Release 2.0                                 17,510       67,734
32 more tracker entries                     +992         about +2,200
Valid and tree bits of 64 more IOTLB sets   +448         about +1,500
8 more chunk records of 161 bits            +1,288       about +2,000
Derivative                                  20,238       about 73,400
=========================================== ============ ================

A tracker entry holds 30 bits of payload, a valid bit and a sent bit, and at depth 32 a generation bit, so 64 entries of 32 bits replace 32 entries of 33. The IOTLB gains 256 valid bits and 64 trees of 3 bits. The instance counts are estimates that include the logic around the new flip-flops.

Release 2.0's netlist fills 48.70% of the core with its macros (same run), which leaves about 9,340 um2 for its cells. The 2,728 new flip-flops take 0.29 um2 each (``DFFHQNx1``), about 800 um2, while the block as a whole holds 0.53 um2 of cells for each register, which would give about 1,460 um2. The derivative's cells are therefore estimated at 10,150 to 10,800 um2 after synthesis. Its macros take 4,903 um2 (16 x 280.9 and 4 x 102.1 um2), against release 2.1's 4,528 um2. At 52% on a 2:1 core the outline is then 28,900 to 30,200 um2, a core from 240.5 by 120.3 um to 245.7 by 122.9 um, about 242 by 121 um in the middle of the range.

The first synthesis gave 61,843 cells with 20,085 registers, 10,502.3 um2 of cells and 4,902.9 um2 of macros, and the outline was sized from it and frozen with the RTL (run record *Derivative's first full pass*):

========================== ==========================================
Frozen outline             ``bathinda_dma_large``
========================== ==========================================
Core                       243.540 x 121.770 um, 29,655.9 um2
Die                        245.700 x 123.930 um, 30,449.6 um2
Rows and sites             451 rows of 4,510 sites, four rows of margin
Netlist's fill of the core 51.95%
========================== ==========================================

The final layout places 74,019 instances, 519 more than the estimate, with 2,575 new registers against the 2,728 counted above.

With 20,085 registers the 15 ``clk`` scan chains hold 1,301 or 1,302 flip-flops each, against 1,130, and a chain loads in about 13 us. The spare clusters keep release 2.1's 8 by 4 grid and mix. In the first layout the farthest register lies 28.4 um from a cluster, against the census's 25 um: the MMU bridge's request FIFO registers stand in the pin channel between the two columns of IOTLB macros, where no cluster fits.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The zones and the pin order of every edge are release 2.1's. The east column holds the eight IOTLB macros, now 33.6 um tall, in two rows of four, with the tag and translation macros of a way side by side. With each macro's 4.2 um pin channel and the MMU strip the column is about 56 um wide. It needs the 40 um band, four 1 um keep-outs, two 33.6 um rows of macros and 20 rows of cells, 116.6 um against the core's 121.77 um, and leaves 9.76 um of rows between the band and the macros. The floorplan script derives each column's height from the outline and stops when a column does not fit. The west column is unchanged at 98.8 um. The band's east end, under the column, holds the tracker's 64 entries and their lookup beside the request and tag pins.

One north row of eight IOTLB macros would fit worse. Eight macros with their pin channels are about 100 um wide, so the row would reach west from the MMU strip over staging macros 5 to 7. There the band, a staging macro and an IOTLB macro stack to 107.2 um, which leaves about 10 um of rows between the two macro rows once the four keep-outs are counted. The row would also reach about 50 um further west than the column, and take about 1,800 um2 from the centre north, where the scheduler, the streamer and the retirement control stand.

Power grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each IOTLB macro is now a 128x64 macro, taken at 2.5 mW, 4.0 mA at 0.63 V, against 1.5 mW and 2.4 mA in release 2.1. The block's macros then draw 16 x 4.0 + 4 x 1.6 = 70.4 mA, against 8 x 4.0 + 8 x 2.4 + 4 x 1.6 = 57.6 mA (69.8 and 57.1 mA before each macro's current is rounded). The IOTLB macros keep the dense M6 and M7 straps of release 2.1's IOTLB and context macros, every 2.7 um. In the first layout each IOTLB macro has 25 M6 and 5 M7 straps over it, counting both supplies, 62 or 63 of whose crossings join one net with a via array, while the staging macros keep their sparse straps (13 and 4). The static drop must stay within 3% on each rail at the slow corner (18.9 mV at 0.63 V), with 2.5 mW for each 128x64 macro and 1.0 mW for each 32x46 macro. In the first layout the IOTLB macros drop at most 6.0 mV and the staging macros, the worst, 12.3 mV (1.95%). The derivative has no 900 MHz grade, so no scaled macro powers apply.
