Derivative's first full pass
============================

.. image:: 2026-12-27-derivative-first-pass.png

``bathinda_dma_large`` has 64 tracker entries, an IOTLB of 128 sets in 128x64 macros and 16 chunk records, and is built from release 2.1's RTL files. This pass took it from its first synthesis through the ECO stage and the GDS at 1.25 ns, ran sign-off's configuration ``signoff/bathinda_dma_large.toml`` whole, and ran every project check at 800 MHz. The same sources rebuilt release 2.1 byte for byte. Every figure below comes from the build in ``build/large`` at 8 threads, and the RTL was frozen after it.

Release 2.1 from the new sources
--------------------------------

Both tops include one port list and one body, and each fixes its own sizes. The IOTLB instantiates its register files directly, because a wrapper chosen by the set count would rename the macros. Release 2.1's build was copied from its clean release build and made again with ``make gds THREADS=8``. Synthesis, the floorplan, the power grid and global placement ran again because their inputs changed, and each wrote the same file, so no later stage ran:

================================ ================================
File                             sha256, release 2.1 and this run
================================ ================================
``synth/bathinda_dma.v``         49c02471 in both
``pnr/6_place.def``              0a9e408b in both
``pnr/final.def``                c39d6a3b in both
``gds/bathinda_dma.gds``         9f3d4841 in both
================================ ================================

The synthesized netlist of the new RTL was also proved equal to the RTL of commit 2d44750, with that commit's files written as the reference: ``Verdict: EQUIVALENT``, 20 macros compared at their pins. Release 2.1's layout, figures and sign-off therefore stand.

Synthesis and outline
---------------------

The first synthesis of the derivative gave 61,843 cells, 20,085 of them registers, with 1,699 clock gates and 20 macros. Its cells take 10,502.3 um2 and its macros 4,902.9 um2. At 52% on a 2:1 core that is 451 rows of 4,510 sites, which the floorplan script now keeps for the derivative as it keeps release 2.1's 442 rows of 4,420:

========================== ==========================================
Outline                    ``bathinda_dma_large``
========================== ==========================================
Core                       243.540 x 121.770 um, 29,655.9 um2
Die                        245.700 x 123.930 um, 30,449.6 um2
Rows and sites             451 rows of 4,510 sites
Netlist's fill of the core 51.95%
========================== ==========================================

The east column needs 116.60 um of the core's 121.77 um and leaves 9.76 um of rows between the band and the IOTLB rows; the west column needs 98.80 um. A copy of the script frozen at 432 rows stopped with ``Floorplan: the east column leaves 3.28 um of rows in a core 116.64 um tall, less than 5.40 um``.

The final layout places 74,019 instances, against the plan's 73,500 and release 2.1's 67,734. The difference from release 2.1 is mostly the 2,575 new registers (the plan counted 2,728), 2,345 more logic cells, 1,123 more polarity inverters and 209 more clock gates.

Placement and the tag registers
-------------------------------

On the first trial placement the tracker's 1,792 entry cells stood in the west centre and the read port's tag registers 134 um from their pins, so the tag input became the worst path on the global routes. Global placement now holds the derivative's seven tag and valid return registers in a box over their pins, as it holds the read data registers; release 2.1 keeps its own placement, which needs no box. The entries then gathered under the east column beside the request and tag pins.

=========================== ============ ============== ===============
Stage, 1.25 ns              Setup at SS  Hold at FF     Setup target
=========================== ============ ============== ===============
Placement, ideal clocks     +173.7 ps    --             +150 ps
Clock tree                  +81.4 ps     +10.0 ps       +60 ps
Global route, after repair  +58.0 ps     +12.0 ps       --
ECO stage, extracted        +70.0 ps     +10.4 ps       nothing to repair
=========================== ============ ============== ===============

The worst paths after placement start at ``line_wr_ready``. The 64:1 tracker selection (+373.0 ps at placement), the 128-set valid multiplexer (+213.0 ps) and the 16:1 chunk FIFO read (+203.7 ps) are not among them, so the RTL needed no change for timing. Global routing overflowed 7,848 tracks on its first routes and none after its extra passes, and detailed routing ended with no violation.

Sign-off
--------

The first whole run failed on three checks. ``crossings`` found ``mmu_rst_n`` reaching the first stage of ``u_mmu_reset_seen_sync``. Synthesis had built the derivative's scan bypass of the MMU reset's core synchronizer as an OA222 gate, whose redundant term keeps an arc from the pin with ``scan_mode`` held low, as release 1.3's bypass did (specification, Reset paths in the crossing list). The derivative's configuration now lists that chain as a reset crossing, and the check passed with it (10 of 10). ``macros`` could not read a model because ``rtl/ram_2p_64x64.sv`` was deleted while the run read the file list, and ``record`` had no row for the new configuration.

The second whole run, with the crossing entry and the final testbench, passed with ``--record``, which wrote the derivative's rows of ``runs/signoff.csv``:

::

   PASS  crossings    10 of 10 items passed, 165 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       14 of 14 items passed, 545 s
   SIGNOFF PASS bathinda_dma_large: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

============================================ ==============================
Figure                                       ``bathinda_dma_large``
============================================ ==============================
Setup, func, SS / TT / FF                    +73.9 / +173.8 / +227.5 ps
Hold, func, SS / TT / FF                     +25.7 / +16.2 / +10.1 ps
Setup and hold, shift, SS                    +953.0, +25.7 ps
Port registers against their mean arrival    12.1 ps
Static IR drop at SS                         1.95% VDD (12.3 mV), 1.62% VSS
Leakage at SS, register files included       3.309 mW
Workload power, macros included              147.3 mW, 127.2 mW of it in macros
Placed instances, SLVT share                 74,019 and 20 macros, 0.95%
Hit throughput, lines per kcycle             1000 (996 unaligned)
Miss run                                     412 lines per kcycle, round trip 153, 0.985
``tracker_depth``, ``resident_pages``        64, 512
256-byte copies, reads in flight             64
Mixed latencies                              577 lines per kcycle, staging bound 649
Coverage, lines / branches                   99.5% / 99.1%
Mutants, all / control                       93.3% / 95.0%, survivors 17, 29 and 104
Planted faults caught                        14 of 14
============================================ ==============================

The miss figure counts a window that ends with a tracker's worth of lines written back to back, which lifts it a little. Over whole round trips the same run reads 413 lines per kcycle on the derivative and 202 on release 2.1, where the window gives 209 (testbench, Figures).

The static drop of each macro at SS, with 2.5 mW for every 128x64 macro and 1.0 mW for every 32x46 macro, from sign-off's voltage maps:

=============================== ================ ================
Macros                          VDD              VSS
=============================== ================ ================
IOTLB tag macros, ways 0 to 3   4.3 to 6.0 mV    2.8 to 3.1 mV
IOTLB translation macros        2.9 to 4.5 mV    3.2 to 4.3 mV
Staging macros, lanes 0 to 7    11.6 to 12.3 mV  9.6 to 10.2 mV
Context macros, banks 0 to 3    8.3 to 9.3 mV    8.2 to 9.0 mV
=============================== ================ ================

The IOTLB macros keep the dense M6 and M7 straps, 25 M6 and 5 M7 straps over each, and their drop stays below the staging macros', whose straps are sparse. The worst drop, 12.3 mV (1.95%) at staging lane 0, is within the 18.9 mV that 3% allows.

Project checks
--------------

The views were written from the sign-off run's parasitics, and ``make -k targets scan-shift views-check census DESIGN=bathinda_dma_large`` ran with the final floorplan check. Every check passed but two:

::

   PASS margin_place: setup WNS +173.7 ps at the slow corner, at least +150 ps
   PASS margin_cts: setup WNS +81.4 ps at the slow corner, at least +60 ps
   FAIL correlation: 500 of 500 endpoints compared, sign-off minus global route -4.4 to +64.3 ps, 14 beyond 60 ps
   PASS clock_slew_func: 25653 clock-tree pins at 3 corners, worst 45.3 ps at clkbuf_2_0_0_clk/A (buffer, slow corner), limit 50 ps
   PASS scan_balance: clk chains of 1301 to 1302, mmu_clk chain of 542
   FAIL census: a register lies 28.4 um from the nearest spare cluster, over 25.0 um

The layer R and C of the setup lie within 8.9% of the derivative's own extraction (M2's capacitance). Capture's reset paths, the clock gates' enables, the views' read-back at SS, TT and FF and the scan shift through all 16 chains passed. The scan shift first failed because its testbench named release 2.1's top; it now takes the derivative's through a define.

The 14 endpoints beyond 60 ps are the line streamer's clock gate enables and ``stream_line`` registers, whose nets read 15 to 25% more capacitance on the global routes than in the extraction. Timed on a setup fitted to the derivative's own extraction, the same global routes read at most +59.4 ps. The setup was not changed, because release 2.1's layout is built on it. The farthest registers from a spare cluster are the MMU bridge's request FIFO registers, in the 8.3 um pin channel between the two columns of IOTLB macros. The column's macros are now 33.6 um tall, no cluster fits in the channel, and the clusters beside the column were moved 10.8 um west off the macros. Both misses stand in the pending list.

The clean run
-------------

``make signoff DESIGNS=bathinda_dma_large THREADS=8`` ran from a clean clone of 7e88ddd, with the locked files beside it, and took 58 minutes. It rebuilt the derivative's netlist (ac626363), final DEF (52ae892f) and GDS (690f4744) byte-equal to this pass's build, and sign-off read the recorded figures back:

::

   SIGNOFF PASS bathinda_dma_large: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   FAIL correlation: 500 of 500 endpoints compared, sign-off minus global route -4.4 to +64.3 ps, 14 beyond 60 ps
   FAIL census: a register lies 28.4 um from the nearest spare cluster, over 25.0 um

Make ended with exit 2 on those two listed misses, and every other project check passed.

What was not run
----------------

``make signoff`` was not run for release 2.1 in this pass, and its configurations were not signed off again whole, since their layout, netlist and GDS are unchanged. Their bench runs passed with the new testbench, and ``--only bench --record`` renewed their bench figures. The planted faults of the new tests were run by hand on copies of the RTL (testbench, New tests), not as sign-off faults.
