Bathinda-DMA integration notes
==============================

Bathinda-DMA is delivered as a hard block. You place one copy beside each system-cache slice and connect it to the slice data array, the command and completion channels and the system MMU. This page lists the views that you receive, the timing that your top must allow for and what the surrounding design must provide.

Views
-----

Release 2.0 comes in two speed grades on one layout: 900 MHz for slices that run DDR5-7200 and 800 MHz for DDR5-6400. ``make signoff`` writes every view of the signed-off layout: the GDS to ``build/gds/`` and the rest to ``build/views/900/`` and ``build/views/800/``, one folder for each grade. The abstract, the netlist and the parasitics are the same in both folders. The timing models and the constraints differ, because they carry the grade's clock period and crossing bound, so read the folder of the grade that your top runs at. ``make views`` alone writes the same views with the router's own extraction in place of sign-off's. The timing views and the constraints come in one file for each corner. The three corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

===================================== ========== ===== ==============================================================
File                                  Corner     Mode  Contents
===================================== ========== ===== ==============================================================
``bathinda_dma.gds``                  all        all   Merged layout; the register files are empty cells (see below)
``bathinda_dma.lef``                  all        all   Abstract: outline, pins, obstructions on M1 to M9
``bathinda_dma.v``                    all        all   Gate-level netlist without fill and decap cells
``bathinda_dma_{ss,tt,ff}.lib``       SS, TT, FF func  Timing model of the block as one cell, ``bathinda_dma``
``bathinda_dma_{ss,tt,ff}.spef``      SS, TT, FF all   Parasitics of the routed wires that sign-off extracted and timed
``bathinda_dma_func_{ss,tt,ff}.sdc``  SS, TT, FF func  Block constraints with every port delay as a number
``bathinda_dma_shift_{ss,tt,ff}.sdc`` SS, TT, FF shift The same for scan shift at 100 MHz
``bathinda_dma_*_block.sdc``          SS, TT, FF both  Block constraints for timing the netlist, with every port delay
                                                       counted from the reference register that sign-off took
===================================== ========== ===== ==============================================================

The constraints stand alone: they read no other file. In the first two sets each port delay counts from the clock's edge at the block's pin, for a top that reads the timing model, and they differ between corners only in those numbers, because the block's clock arrival differs. The block sets keep sign-off's ``-reference_pin`` on each port delay, so that a timer of the block's netlist and parasitics gives the same credit for the clock path that a port path shares with the reference register. With clock gates in the tree that credit reached 18 ps at SS, which the numbers cannot carry, so the numbers are that much pessimistic at some ports. The netlist keeps the physical-only tap cells, which have no timing view, so a timer reads them as empty black boxes. The kit's extraction rules have a single corner, so the three SPEF files hold the same parasitics, up to the rounding of a few values.

The derivative, ``bathinda_dma_large``, has the same ports, pin order, clocks and budgets at 800 MHz only, in a die of 245.70 by 123.93 um. ``make signoff DESIGNS=bathinda_dma_large`` writes its views to ``build/large/views/800/`` and its GDS to ``build/large/gds/``, with every file and the cell in each named ``bathinda_dma_large`` in place of ``bathinda_dma``, so that both blocks can stand in one library. Its register files are 128x64 in place of the IOTLB's 64x64, and its static drop is 1.95% at SS (run record *Derivative's first full pass*).

``make views-check`` reads every view back as described in the run record *Hand-off views* and fails on any difference beyond the limits given there.

Clocks
------

============ =============================== ==================================================================
Clock        Period                          Requirement
============ =============================== ==================================================================
``clk``      1111 ps (900 MHz grade)         The slice's own clock, a quarter of the DDR5-7200 data clock
``clk``      1250 ps (800 MHz grade)         The slice's own clock, a quarter of the DDR5-6400 data clock
``mmu_clk``  1667 ps in both grades          The system MMU's port clock, asynchronous to ``clk``, or slower down to 3333 ps
============ =============================== ==================================================================

The block needs no phase relation between the clocks. All crossings use the block's own synchronizers and Gray-coded FIFOs.

Clock latency
~~~~~~~~~~~~~

Each clock has its own tree inside the block. The port budgets below count from the mean clock arrival at the block's port registers, so your tree must clock the registers that face the block at that arrival. The tree is the same in both grades. These are the arrivals of release 2.0's sign-off (run record *Ninth whole sign-off*), with a BUFx2 driving each clock pin as the constraints assume:

====== ====================== =========================== ====================== ===========================
Corner ``clk`` mean arrival   ``clk`` tree delay in the   ``mmu_clk`` mean       ``mmu_clk`` tree delay in
       at port registers      model, early to late        arrival                the model, early to late
====== ====================== =========================== ====================== ===========================
SS     259.0 ps               229.8 to 272.4 ps           129.1 ps               111.2 to 125.6 ps
TT     191.2 ps               170.6 to 202.9 ps           95.0 ps                82.1 to 94.5 ps
FF     152.4 ps               135.1 to 163.4 ps           75.3 ps                65.5 to 76.8 ps
====== ====================== =========================== ====================== ===========================

The tree delays are the model's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs for a rising clock with a sharp edge at the pin. The sign-off command measured the same mean arrivals, within 0.1 ps, and the port registers lie within 12.9 ps of them.

Port timing
-----------

Each interface gives the top a budget of external delay, counted from the mean clock arrival at the block's port registers. An input must arrive within its budget of that arrival and must not change before it, and the top captures an output within the budget. The block takes the rest of the period less 35 ps of setup uncertainty.

================================ ================================== ============ ============= ============= =============
Interface                        Ports                              Clock        Top's budget  Block, 900    Block, 800
================================ ================================== ============ ============= ============= =============
Line port                        ``line_*``                         ``clk``      810 ps        266 ps        405 ps
Command and completion           ``cmd_*``, ``cpl_*``               ``clk``      560 ps        516 ps        655 ps
MMU port                         ``mmu_req_*``, ``mmu_rsp_*``       ``mmu_clk``  750 ps        882 ps        882 ps
Scan ports, func mode            ``scan_*``                         both         30% of period rest          rest
Every port, shift mode           all but the clocks and resets      both         3000 ps       rest of 10 ns rest of 10 ns
================================ ================================== ============ ============= ============= =============

The top's budgets are the same in both grades, in picoseconds, because the slice's channel delay does not shrink with the clock. The 900 MHz grade therefore leaves the block 139 ps less of each core-clock path.

Inputs are driven by a BUFx2 and outputs carry 4 fF in the constraints. ``rst_n`` and ``mmu_rst_n`` are asynchronous in functional operation: their wires are bounded to the grade's shorter period from the pin (1111 ps at 900 MHz, 1250 ps at 800 MHz) and have no hold check. In scan capture they drive the synchronous resets directly and are timed as inputs at 30% of the shift period. In the constraint files the budgets appear as numbers from the edge at the block's pin.

Timing the top with the model
-----------------------------

Read the corner's model with the kit's Liberty of the same corner. Note these points:

* Before your clock tree is built, time with ideal clocks. The timer then takes the block's registers as clocked at the ideal edge, as it does your own, by taking the tree delay off the block's arcs. Once your tree is built, propagate the clocks: the tree delay then counts from the clock's arrival at the block's pin.
* Apply the same derate to the block's cell as to your own cells (5% early and late). The model's clock-to-output and tree-delay arcs carry no derate, while its setup and hold arcs already include the block's own.
* The model merges the paths behind each port into one arc. Its hold arcs at the data inputs leave out the wire from the pin to the first cell, since your driver already sees that wire as the pin's capacitance, while its setup arcs count the wire. Read back against the netlist timed with sign-off's parasitics, the model is nowhere more than 0.2 ps optimistic, and up to 4.6 ps pessimistic in hold at an input (run record *Timing model hold at the data inputs*). No extra hold margin is needed at the top.
* Paths with exceptions that name ``-through`` or ``-to`` points inside the block are not in the model, so the model may be tighter than the block there.

For timing across the boundary with the netlist instead, read ``bathinda_dma.v`` with the corner's SPEF and constraints. Their slack agreed with sign-off's within 0.2 ps in every mode and corner in release 2.0's sign-off at both grades.

Resets
------

Hold each reset low for at least 80 ns while both clocks run. The resets may be asserted alone or together, at any time. A core reset alone loses the copies in progress without records. An MMU reset alone loses nothing: the copies go on once the MMU port has drained. The effects, and the drain intervals after each reset, are given in the interface description (Bathinda-DMA interface, Resets).

Slice data array
----------------

The slice must:

* return every line read exactly once, with its tag, within 192 ``clk`` cycles of accepting the request;
* merge a partly enabled 8-byte word of a line write into the stored word and compute its check byte afresh, because the check byte that the block drives also covers the bytes that it does not write;
* accept line reads and line writes independently, since both can issue in every cycle.

System MMU
----------

The system MMU must answer each request within 1,024 ``mmu_clk`` cycles of accepting it (256 up to release 1.2), with the request's id, and may answer requests in any order. It sees at most four requests outstanding. Requests for writing ask for write permission, and the MMU may grant write permission only to those.

Scan test
---------

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``mmu_clk``. Shift runs at up to 100 MHz with ``scan_en`` = 1 and ``scan_mode`` = 1. Each stage of a chain inverts, because the kit's scan flip-flop has only an inverted output, so a chain with an odd number of flip-flops delivers its data inverted. In release 2.0 chains 0 to 14 hold 1,130 flip-flops each and chain 15 holds 542. ``make scan-shift`` writes each chain's length and polarity to ``build/scan/chains.txt`` for pattern generation. Every one of the 1,490 clock gates takes ``scan_en`` as its test enable, so all registers shift. In capture a gate passes the clock only where its enable is set, as in functional operation, which the pattern generator must model. The chains are ordered by clock leaf after the tree is built, so their order follows no unit or bus.

The 18 flip-flops of the nine reset synchronizers are not in the chains. Five of them, beside the port handshake gates, have no scan bypass, so hold both resets inactive while the chains shift, which keeps those gates open.

Capture cycles must pulse only one of ``clk`` and ``mmu_clk`` at a time, with the other held still. The paths between the two clocks are bounded in every mode but have no hold check, so a capture that pulsed both could catch a crossing register one way on one die and the other way on the next. Give the pattern generator this rule.

Floorplan and pins
------------------

The block is a 2:1 rectangle of 240.84 x 121.50 um, with the long edges north and south. Every signal pin is a 24 nm wide shape on the die's edge:

========== =============================================== ======= ======
Edge       Pins                                            Layer   Pins
========== =============================================== ======= ======
South      Line port, by 8-byte lane from west to east     M5      1,350
West       Command and completion ports                    M4      240
East       MMU port, ``mmu_clk``, ``mmu_rst_n``            M4      131
North      ``clk``, ``rst_n``, scan ports                  M5      36
========== =============================================== ======= ======

Each lane's read data, write data and byte enables lie together on the south edge. From release 2.0 ``line_wr_valid`` and ``line_wr_ready`` sit between lanes 3 and 4, and the other line port pins follow lane 7 at the east end. Signals use M1 to M7. The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 22 each, 1.6 um wide at a pitch of 10.8 um. The abstract obstructs the whole block on M1 to M9, pins included, so the top routes nothing across the block and reaches the supply pins from above.

Register files in the GDS
-------------------------

The 20 register files are the kit's macros, which come with LEF and Liberty but no layout. In ``bathinda_dma.gds`` each is a placed reference to an empty cell of the macro's name:

========================= =========== ===================================
Cell                      Instances   Use
========================= =========== ===================================
``fakeregfile_128x64``    8           Staging buffer
``fakeregfile_64x64``     8           IOTLB tags and translations
``fakeregfile_32x46``     4           Context table
========================= =========== ===================================

Before the top's GDS goes to DRC and LVS, merge a layout of each of these three cells under the same cell name, at its LEF origin. Until then the block's DRC and LVS cover everything but the register files.

Spare cells and metal-only releases
-----------------------------------

The block's base layers carry 680 spare cells in 34 clusters, with every input tied low and every output open (the specification, Spare cells). They appear in the netlist as cells named ``spare_`` and their cluster, and they draw only leakage. A later release of the block that is made on metal alone keeps the base layers, the outline, the ports and the pins of the release before it, so the abstract (LEF) and the pin plan stay as they are, and only the metal masks of the block change. Its netlist, parasitics, timing models and constraints are delivered anew, because the connections and wires change.
