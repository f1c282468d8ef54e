Bathinda-DMA integration notes
==============================

Bathinda-DMA is delivered as a hard block with its GDS, LEF, Liberty for the slow, typical and fast corners, gate-level netlist, extracted parasitics and constraints. You place one copy beside each system-cache slice. This page lists what the surrounding design must provide and what it may rely on.

Clocks
------

============ =========== ==================================================================
Clock        Period      Requirement
============ =========== ==================================================================
``clk``      1250 ps     The slice's own clock, a quarter of the DDR5-6400 data clock
``mmu_clk``  1667 ps     The system MMU's port clock, asynchronous to ``clk``, or slower down to 3333 ps
============ =========== ==================================================================

The block needs no phase relation between the clocks. All crossings use the block's own synchronizers and Gray-coded FIFOs.

Resets
------

Hold each reset low for at least 80 ns while both clocks run. The resets may be asserted alone or together, at any time. A core reset alone loses the copies in progress without records. An MMU reset alone loses nothing: the copies go on once the MMU port has drained. The effects, and the drain intervals after each reset, are given in the interface description (Bathinda-DMA interface, Resets).

Slice data array
----------------

The slice must:

* return every line read exactly once, with its tag, within 192 ``clk`` cycles of accepting the request;
* merge a partly enabled 8-byte word of a line write into the stored word and compute its check byte afresh, because the check byte that the block drives also covers the bytes that it does not write;
* accept line reads and line writes independently, since both can issue in every cycle.

Port timing is budgeted at 810 ps of external delay on every ``line_`` port, counted from the mean clock arrival at the block's port registers.

System MMU
----------

The system MMU must answer each request within 256 ``mmu_clk`` cycles of accepting it, with the request's id, and may answer requests in any order. It sees at most four requests outstanding. Requests for writing ask for write permission, and the MMU may grant write permission only to those.

Scan test
---------

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``mmu_clk``. Shift runs at up to 100 MHz with ``scan_en`` = 1 and ``scan_mode`` = 1. Each stage of a chain inverts, because the kit's scan flip-flop has only an inverted output, so a chain with an odd number of flip-flops delivers its data inverted. ``make scan-shift`` writes each chain's length and polarity to ``build/scan/chains.txt`` for pattern generation.

Capture cycles must pulse only one of ``clk`` and ``mmu_clk`` at a time, with the other held still. The paths between the two clocks are not timed in any mode, so a capture that pulsed both could catch a crossing register one way on one die and the other way on the next. Give the pattern generator this rule.

Floorplan and pins
------------------

The block is a 2:1 rectangle, with the long edges north and south. The line port is on the south edge, ordered by 8-byte lane from west to east, so that each lane's read data, write data and byte enables lie together. The command and completion ports are on the west edge, the MMU port and its clock and reset on the east edge, and ``clk``, ``rst_n`` and the scan ports on the north edge. Signals use M1 to M7. The supply pins are on M9, and M8 and M9 are reserved for power over the block.
