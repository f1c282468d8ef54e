Ninth whole sign-off: release 2.0 at 900 and 800 MHz
=====================================================

.. image:: 2026-12-26-ninth-signoff-units.png

Release 2.0's layout was built at 900 MHz and signed off at both grades. A trial sign-off at 900 MHz on a layout of the same RTL came first, then ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of the release commit, which rebuilt the layout from the RTL, signed it off on ``signoff/bathinda_dma_900.toml`` and on ``signoff/bathinda_dma.toml``, and ran every project check.

The trial
---------

The trial ran the whole sign-off at 900 MHz on the layout of the line port's last trial (run record *Line port at 900 MHz*), before the read return's delay cells were moved to 18 ps. Every check of the block passed but three:

::

   FAIL  crossings    9 of 11 items passed
         fail synchroniser/rst_n: rst_n, u_core_reset_seen_sync.stage: matches no crossing that an earlier entry has not taken
         fail other/mmu_rst_n: mmu_rst_n, u_mmu_bridge.*, u_core_reset_seen_sync.*: matches no crossing that an earlier entry has not taken
   ERROR faults       13 of 14 items passed
         error bytes_counted_before_write: patch exited with 1: 1 out of 2 hunks FAILED
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for bathinda_dma_900: run once with --record, and commit it

- Crossings. In release 1.3's netlist the checker traced paths from ``mmu_rst_n`` to 32 flip-flops of the MMU bridge and from ``rst_n`` to the core reset's seen synchronizer (release 1.3's crossing report). In release 2.0's netlist, where the MMU port's gates have synchronizers of their own, it finds none. The synthesized netlist was read at the MMU reset synchronizer: its scan multiplexer is an ``AO21`` whose pin term is an ``AND2`` of ``scan_mode`` and ``mmu_rst_n``, so in func, with ``scan_mode`` at 0, the pin reaches the bridge only through the synchronizer's stages. Why release 1.3's netlist gave those paths was not traced. The two entries were removed, and no crossing is left unlisted.
- Faults. The planted fault that counts a line's bytes as it enters the write buffer had been rebased on an earlier form of the write head. It was rebased on the lane-loaded head, and the ``ordering`` run of the testbench fails on it in a copy of the project.
- Record. The 900 MHz configuration is new, so the release run records its figures with ``--record``.

The trial also showed two more things. Mutant 16 survived: the request port's output register loading with no item to offer, which no port check saw. The output buffer's unit test now fails on that mutant (``ERROR output register loaded with no item to offer``). The project's floorplan check, run in CI on the placed layout, failed with its old count of eight flip-flops without scan, and now counts the 18 of the nine reset synchronizers.

The clean run
-------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of bcf83c5 and took 97 minutes. It rebuilt the layout from synthesis through the ECO stage at 900 MHz, byte for byte the DEF of a build of the same flow in another folder, merged the GDS, and ran:

::

   SIGNOFF PASS bathinda_dma_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS bathinda_dma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record check does not run under ``--record``, which wrote both configurations' rows of ``runs/signoff.csv``. Every project check passed at 900 MHz, and every check that reads the constraints passed at 800 MHz, except these, so make ended with exit 2:

::

   FAIL margin_place: setup WNS +54.2 ps at the slow corner, at least +150 ps
   FAIL margin_cts: setup WNS +31.3 ps at the slow corner, at least +60 ps
   FAIL views_liberty TT: hold at mmu_rsp_write is +1.1 ps on the model against the netlist
   FAIL views_liberty FF: hold at mmu_rsp_write is +1.0 ps on the model against the netlist

The two margins are the line port's, missed on the path from ``line_wr_ready`` after three attempts (run record *Line port at 900 MHz*). Read again in release 2.1, the tree stage's +31.3 ps is the read return's ``line_rd_data[77]``, with the write-ready path at +34.7 ps (run record *Line port at 900 MHz*, Floor of the write-ready path). The timing model's hold at one MMU input is 1.0 to 1.1 ps better than the netlist's at TT and FF, in both grades, over the read-back's bar of 1 ps; the model merges the port's paths into one arc. The trial's layout had passed that read-back, so it depends on the layout. All three stand in ``signoff/pending``, and the integration notes give the top the 1.1 ps.

============================================ ============================ ============================
Figure                                       900 MHz                      800 MHz
============================================ ============================ ============================
Setup, func, SS / TT / FF                    +39.0 / +102.3 / +130.0 ps   +178.0 / +241.3 / +269.0 ps
Hold, func, SS / TT / FF                     +25.2 / +17.5 / +4.3 ps      +25.2 / +17.5 / +4.3 ps
Setup, shift, SS / TT / FF                   +800.8 / +902.5 / +960.6 ps  +939.8 / +1,041.5 / +1,099.6 ps
Port registers against their mean arrival    12.9 ps                      12.9 ps
Clock-path transition                        44.4 ps                      44.4 ps
Workload power, standard cells               21.52 mW                     19.29 mW
Leakage at SS                                3.540 mW                     3.541 mW
IR drop, VDD / VSS                           2.19% / 1.80%                1.95% / 1.61%
Hit throughput, unaligned                    1000, 990 lines a kcycle     1000, 996 lines a kcycle
Miss efficiency                              0.990                        0.999
Coverage, lines / branches                   99.5% / 99.1%                99.5% / 99.1%
Mutants, all / control                       90.0% / 95.0%                90.0% / 95.0%
Planted faults caught                        14 of 14                     14 of 14
============================================ ============================ ============================

The layout holds 67,734 standard cells (6.97% SLVT) and 20 macros, 11,659.1 um2 of cells, and the netlist fills 48.70% of the core. The census counts 17,510 registers, 1,490 clock gates, 927 tree cells, 2,928 hold cells and 680 idle spares in 34 clusters, every register within 24.7 um of one. The scan shift passed through 15 chains of 1,130 flip-flops on ``clk`` and one of 542 on ``mmu_clk``. The correlation of the 500 worst endpoints was -1.5 to +15.0 ps, and every layer's R and C lay within 6.7% of the committed fit. Capture's reset paths and the clock gates' enables passed at every corner at both grades.

The mutants check passed with three survivors of the 30 drawn over all modules and one of the 20 in control logic. Two are new. Mutant 16 loads the request port's output register with no item to offer, which the locked testbench does not see; the output buffer's unit test now fails on it, but the check runs the testbench alone. Mutant 17 holds the first stage of the line request gate's synchronizer at 1, which opens that gate one cycle early while the request port's valid register is still held at 0 by its own reset, so no output can differ and no test can catch it. Mutants 29 and 104 are release 1.3's.

The release runs
----------------

The two configurations' rows of ``runs/signoff.csv`` and the listed misses were committed as 52c00a9, which changes nothing that the flow reads. On the same build, updated to 52c00a9, each configuration ran with ``--release`` and its own ``--out``:

::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bathinda_dma_900: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bathinda_dma: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each took 42 minutes on 8 threads, one after the other. CI (``bash .ci/run`` with an empty home) passed all 8 steps on clean clones of bcf83c5 and 52c00a9, in 15 and 19 minutes.

Not run in this record: the project checks on the second draw beyond its margins and correlation, and a second whole sign-off of either grade on another draw.
