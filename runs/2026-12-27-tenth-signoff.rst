Tenth whole sign-off: release 2.1 at 900 and 800 MHz
====================================================

.. image:: 2026-12-26-ninth-signoff-units.png

Release 2.1 keeps release 2.0's RTL, constraints and layout scripts, and changes the hand-off views, two checks, the testbench and the documents. ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean clone of b1dfdf1, and the release runs of both configurations followed on the same build. The picture is the ninth whole sign-off's, since the layout is the same file.

The clean run
-------------

The run started with an empty build folder and took 123 minutes, with the machine shared by a CI run and, at its end, the first release run. It rebuilt the layout at 900 MHz from synthesis through the ECO stage and merged the GDS. The final DEF is byte-equal to release 2.0's build (sha256 c39d6a3b), and so is the GDS (9f3d4841): the RTL, the constraints, the layout scripts and the technology setup are unchanged, the new bench and check files are inputs of no layout stage, and every stage ran at 8 threads, at which the flow repeats exactly.

::

   SIGNOFF PASS bathinda_dma_900: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS bathinda_dma: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The clone had no copy of the locked files beside it, so the lock check did not apply in this run; it ran and passed in the release runs below. The record check does not run under ``--record``, which left ``runs/signoff.csv`` unchanged: both configurations' rows came out as release 2.0 recorded them. Every project check passed at 900 MHz, and every check that reads the constraints passed at 800 MHz, except the two stage margins, so make ended with exit 2:

::

   FAIL margin_place: setup WNS +54.2 ps at the slow corner, at least +150 ps
   FAIL margin_cts: setup WNS +31.3 ps at the slow corner, at least +60 ps
   PASS views_liberty SS: 1719 data port bits timed on the model and the netlist, 0 beyond +1 / -20 ps
   PASS clock_slew_func: 22386 clock-tree pins at 3 corners, worst 44.4 ps at clockgate$_324/CLK (gate, slow corner), limit 50 ps

``views_liberty`` passed at SS, TT and FF in both grades, which release 2.0 missed at TT and FF (run record *Timing model hold at the data inputs*). The pending list keeps the two margins, with the floor of the write-ready path (run record *Line port at 900 MHz*, Floor of the write-ready path).

Every figure of release 2.0's table came out the same, but the mutants:

============================================ ============================ ============================
Figure                                       900 MHz                      800 MHz
============================================ ============================ ============================
Setup, func, SS / TT / FF                    +39.0 / +102.3 / +130.0 ps   +178.0 / +241.3 / +269.0 ps
Hold, func, SS / TT / FF                     +25.2 / +17.5 / +4.3 ps      +25.2 / +17.5 / +4.3 ps
Clock-path transition                        44.4 ps                      44.4 ps
Correlation, 500 endpoints                   -1.5 to +15.0 ps             judged at 900 MHz only
Coverage, lines / branches                   99.5% / 99.1%                99.5% / 99.1%
Mutants, all / control                       93.3% / 95.0%                93.3% / 95.0%
Planted faults caught                        14 of 14                     14 of 14
Placed instances, SLVT share                 67,734 and 20 macros, 6.97%  same layout
============================================ ============================ ============================

The mutant draw is release 2.0's. Mutant 16, the request port's output register loading with no item to offer, is now caught by the bench, which holds the request payload while ``line_req_valid`` is low. Survivors 17, 29 and 104 remain.

The release runs
----------------

The flow release guide's new section was committed as 2d44750, which changes nothing that the flow reads. On the same build, updated to 2d44750 and with the locked files beside the clone, each configuration ran with ``--release`` and its own ``--out``, one after the other:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bathinda_dma_900: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bathinda_dma: 30 passed; not applicable: frozen, antenna, rebuilt, levels

They took 43 and 45 minutes on 8 threads. CI (``bash .ci/run`` with an empty home and the locked files beside the clone, read-only) passed all 9 steps on clean clones of b1dfdf1 and of 1ad7642, in 21 and 26 minutes, the reset skew runs among them.

Not run in this record: a second draw of the placer, and the reset skew runs in sign-off, whose bench may not reach inside the design.
