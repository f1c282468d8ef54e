Release 1.0 census and workload power
======================================

This record is the baseline of release 1.1. It breaks release 1.0's synthesized netlist and final layout into cell classes, and its workload power into the sign-off command's groups. The build is the clean ``make signoff`` of commit c64a5c8 (release 1.0, ``runs/2026-12-26-fifth-signoff.rst``), read again with ``make census`` (``scripts/census.tcl``).

Census
------

The census puts every instance into one class. A clock tree cell is a buffer or inverter reached from ``clk`` or ``mmu_clk`` on the way to a clock pin, a hold cell is one that hold repair inserted (named ``hold`` and a number), and a polarity inverter is an inverter whose input is a register's output. Placed instances leave out fill, decap and tap cells, and area is that of the LEF outlines.

================== ====== ========== ====== ==========
Class              Synthesized       Final
------------------ ----------------- -----------------
..                 Count  Area (um2) Count  Area (um2)
================== ====== ========== ====== ==========
Register           17,505 5,105.8    17,505 6,382.3
Clock gate         48     12.6       48     21.8
Macro              20     4,528.4    20     4,528.4
Clock tree cell    0      0          716    136.5
Hold cell          0      0          6,322  399.4
Polarity inverter  8,940  392.9      9,012  400.0
Other inverter or  2,611  148.2      8,763  587.5
buffer
Logic              36,047 4,597.0    36,047 4,596.8
Tie                2      0.1        1,276  55.8
Tap                0      0          5,728  167.0
Fill               0      0          38,669 800.9
Decap              0      0          45,782 9,025.7
================== ====== ========== ====== ==========

The final layout holds 79,709 placed instances, 79,689 standard cells and 20 macros, and 12,579.97 um2 of standard-cell area. The sign-off figures ``placed_cells`` (79,689) and ``cell_area_um2`` (12,579.97) agree, since sign-off leaves the macros out of its count. Registers grow from 5,105.8 to 6,382.3 um2 when the scan step swaps each DFFHQNx1 for an SDFHx1.

Three classes do no work of the function: 9,012 polarity inverters, 6,322 hold cells and the 1,276 tie cells that hold the register files' unused inputs. Of the polarity inverters, most feed the AO32 gates that hold an enabled register's value, because the kit's flip-flops have only an inverted output. Of the hold cells, 4,612 sit in front of a scan input and 951 in front of a data input.

Workload power
--------------

The sign-off command's power check ran the sustained hit workload (4,615.6 ns) on the final netlist with its extracted parasitics at SS.

============== ============ =====================================================
Group          Power (mW)   Remark
============== ============ =====================================================
Sequential     15.20        17,505 registers at about 0.84 uW each when idle
Clock          5.81         Clock tree buffers and clock pins
Combinational  3.30
Macro          108.28       Liberty and the specified macro powers, an estimate
Total          132.59
Leakage        3.37         Part of the groups above
============== ============ =====================================================

Standard cells draw 24.31 mW, the total less the macros. By unit, the registers of the write datapath draw 4.54 mW, the completion reporter's 2.24 mW, the read datapath's 2.15 mW and the IOTLB's 1.68 mW. Only the staging buffer and tracker registers are clock gated (0.30 uW a register in the tracker), so every other register draws its clock power in every cycle, whether it loads or not.
