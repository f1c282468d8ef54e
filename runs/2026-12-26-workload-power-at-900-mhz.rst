Workload power at 900 MHz
=========================

Release 1.3's power figure was averaged over the whole workload run, which begins with the 2,048-cycle MMU drain at power-on and an IOTLB warm-up, so it fell by 10.4% against release 1.2 with no change in the logic's power (run record *Eighth whole sign-off*). Release 2.0 sets a window beside the locked ``[power]`` table in each configuration, over the sustained copies of the workload run. The window starts where the testbench prints that the measured copies begin, and ends where it prints the end of the run:

::

   test workload, seed 1, clk period 1.111 ns, mmu_clk period 1.667 ns
   4307000 workload: copies with equal line offsets
   6840000 end of run: 46 records, 46 copies done, 1925 line writes, 2699 lines stored, 0 errors

   test workload, seed 1, clk period 1.250 ns, mmu_clk period 1.667 ns
   4333000 workload: copies with equal line offsets
   7222000 end of run: 46 records, 46 copies done, 1960 line writes, 2759 lines stored, 0 errors

So ``signoff/bathinda_dma_900.toml`` counts from 4,307 to 6,840 ns and ``signoff/bathinda_dma.toml`` from 4,333 to 7,222 ns. The power check passed with these windows in both, so the activity within them reaches its bar of 95% of the pins, and the whole run was not needed.

To compare like with like, release 1.3's layout (the build of a67f256) was timed once more by the power check alone at 800 MHz with the 800 MHz window, in a folder of its own (``--only parasitics,power``). Release 2.0's figures are those of the release build's whole sign-off at each grade (run record *Ninth whole sign-off*).

============================================ ===================== ===================== =====================
Figure                                       Release 1.3, 800 MHz  Release 2.0, 800 MHz  Release 2.0, 900 MHz
============================================ ===================== ===================== =====================
Window                                       4,333 to 7,222 ns     4,333 to 7,222 ns     4,307 to 6,840 ns
Standard-cell power (total less macros)      18.25 mW              19.29 mW (+5.7%)      21.52 mW (+17.9%)
Sequential                                   8.58 mW               9.44 mW               10.55 mW
Clock                                        5.76 mW               5.77 mW               6.45 mW
Combinational                                3.92 mW               4.08 mW               4.52 mW
Register files, from Liberty                 119.27 mW             119.25 mW             133.64 mW
Leakage at SS, register files included       3.248 mW              3.541 mW              3.540 mW
Energy over the window                       397.3 nJ              400.2 nJ              393.0 nJ
============================================ ===================== ===================== =====================

At the same grade and window, release 2.0's standard cells take 1.04 mW (5.7%) more than release 1.3's, and at 900 MHz 3.27 mW (17.9%) more. The windows hold the same copies, so the energy is nearly the same in all three. From 800 to 900 MHz on release 2.0's layout the power rises with the clock: 900 over 800 is +12.5%, and the standard cells rise by 11.6%, the register files by 12.1% and the clock by 11.8%. What release 2.0 adds at the same clock comes from the line port:

- Sequential power rose by 0.86 mW (10%). The write port's 698 head flip-flops now take each line through their load multiplexers, where release 1.3 wrote each line into one of two entries and read it out through a multiplexer after the registers.
- Combinational power rose by 0.16 mW, with the multiplexers before the head registers and the larger cells that the 900 MHz paths took. The clock's power did not change.
- Leakage rose by 293 uW, with 3,678 more placed instances (the read return's delay cells and the port buffers sized as delay cells, the head's multiplexers, and the cells of the 900 MHz paths) and a larger SLVT share.

The 4.0 mW leakage ceiling of the 900 MHz limits is met with 0.46 mW to spare. Release 1.2's 15.46 mW over its whole run is not comparable with any of them.

Not run: release 1.3's layout at 900 MHz, whose timing fails at that grade (run record *Release 1.3 timed at 900 MHz*).
