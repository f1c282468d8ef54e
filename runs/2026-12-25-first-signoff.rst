First whole sign-off
====================

The RTL at tracker depth 32, with the fixes for a repeated read return and for a record taking another copy's tag, was built from synthesis to GDS and the hand-off views with ``make fill gds views``, and the sign-off command then made its first whole run on the result. The build was made from commit 893f2e1. Its flow scripts and constraints differ from the first routed layout's only in the IOTLB macro spacing, the shift-mode reset constraints and the single input delay on ``scan_in[15]``.

Flow
----

=================================== ================== ================== =========================================
Stage                               Setup SS / FF (ps) Hold SS / FF (ps)  Other
=================================== ================== ================== =========================================
Synthesis                           --                 --                 65,099 cells, 17,505 flip-flops
Floorplan                           --                 --                 core 238.68 x 119.34 um, 52.0%
Placement, ideal clocks             +168.7             --                 75,888 cells, 2.9% SLVT
Clock tree, after repair            +105.9 / +221.0    +25.1 / +10.0
Global route, after repair          +96.4 / +246.2     +21.1 / +2.0       overflow 0
Detailed route and fill             --                 --                 0 violations, no row with a gap
=================================== ================== ================== =========================================

Sign-off
--------

Excerpt of the run::

    FAIL  slack        37 of 39 items passed
            fail hold/func/FF: -0.000917 ns (at least 0), line_rd_data[5] to u_read_datapath.port_data[5]$_DFF_P_/D; 1 of 36464 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.6724 % (at most 3), 35.7 mV at u_context_table.g_bank[0].u_ram.u_macro (9.682, 110.064)
            fail drop/VSS: 5.57 % (at most 3), 35.1 mV at u_iotlb.g_way[3].u_ppn_ram.u_macro (224.986, 74.4)
    FAIL  gatesim      20 of 24 items passed
            fail synth/test=cases: fails from seed1, seed2, seed3, ones
            fail synth/test=errors: fails from seed1, seed2, seed3, ones
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for bathinda_dma: run once with --record, and commit it
    SIGNOFF FAIL bathinda_dma (not signed off): 25 passed; failed: gatesim, ir, slack, record

Every other check passed: lock, design, bench, coverage, mutants, size, structure, crossings, equiv, rtl, placement, macros, grid, routing, power, drc, lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions and goals. Antenna has nothing to judge on this kit.

======================================== ======================================
Figure                                   Value
======================================== ======================================
Placed cells (no fill, decap or tap)     75,302
Cell area                                12,360 um2, utilization 59.9%
Setup slack, func, SS / TT / FF          +150.2 / +225.2 / +264.7 ps
Hold slack, func, SS / TT / FF           +15.4 / +4.8 / -0.9 ps
Setup slack, shift, SS                   +892.8 ps
Clock latency, skew, port skew, slew     242.8 ps, 23.3 ps, 6.6 ps, 32.6 ps
Power on the workload                    132.0 mW
Static drop                              5.67% VDD, 5.57% VSS
Hit throughput, miss efficiency          1000 lines per 1000 cycles, 0.985
======================================== ======================================

Diagnosis
---------

* **Hold.** One input path at the fast corner misses by 0.9 ps. The ECO stage, run on the routed database with the sign-off command's extracted parasitics, added or resized 100 cells, rerouted with no violation, and reported +9.2 ps of hold at the fast corner by its own timing. The sign-off command's slack check alone on the ECO result then passed every item::

    PASS  slack        39 of 39 items passed, 242 s
    figures: period_ns=1.25 setup_slack_ns=0.15014 hold_slack_ns=0.008855

  The whole run has not been repeated on the ECO result.
* **Static drop.** The worst points sit at the corner macros: context macro 0 in the north-west and IOTLB way 3's translation macro in the east. Both are fed only through their M5 macro straps and the sparse M6 and M7 straps to the M8 and M9 mesh, at the specified 1.0 and 1.5 mW per macro plus the logic around them. The grid needs denser M6 and M7 straps near the macro columns, or wider M8 and M9 straps, before the next run.
* **Gate-level runs.** The same two runs fail on the RTL too when the bench starts with random values in its uninitialised variables (``+verilator+rand+reset+2``), as the gate-level runs do: the bench flags a used word with three flipped bits in its own prediction. The fault is in the bench, not in the netlists: its error injection read a missing flip-mask entry, whose value random start values fill, so the first flip on a line landed on a random mask. The bench now starts each mask at zero, and both runs pass on the RTL with random start values (seeds 1 and 3). With seed 2 they stop on an RTL assertion in the IOTLB that checks a random state before the reset has acted. Gate-level runs have not been repeated.
* **Record.** The run-figure record has not been written yet. It needs a whole run with ``--record`` once the other failures are mended.

.. figure:: 2026-12-25-first-signoff.png

   Routed and filled layout of this run (``make picture PICTURE_DEF=build/pnr/final.def``).
