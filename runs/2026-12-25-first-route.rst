First routed layout
===================

The placed design of the first complete RTL (tracker depth 48, before the depth was set to 32) was taken through the clock tree, global and detailed routing, fill, one ECO round with the flow's own extraction, the GDS merge and the hand-off views. The sign-off command then ran its layout, timing and deck groups on the result, with separate output folders, but not as one whole run.

Results
-------

=================================== ================== ================== =========================================
Stage                               Setup SS / FF (ps) Hold SS / FF (ps)  Other
=================================== ================== ================== =========================================
Clock tree, before repair           +127.2 / +243.5    -39.9 / -29.1      insertion ``clk`` 266 ps at SS
Clock tree, after repair            +78.8 / +221.4     +24.4 / +10.0      port registers within 4.1 ps of the mean
Global route                        +66.5 / +233.7     +19.8 / +0.2       overflow 0
Detailed route and fill             --                 --                 0 violations, no row with a gap
ECO (own extraction)                +74.2 / +240.5     +28.7 / +9.1       40 cells new or resized
Sign-off timing, func               +78.1 / +240.5     +28.4 / +9.2       TT setup +183.9, hold +16.3
=================================== ================== ================== =========================================

The sign-off command's figures for this layout: 77,490 placed cells, 12,606 um2 of cells and 4,528 um2 of macros on a die of 241.92 x 122.04 um, 60.2% utilization, 575 mm of signal wire, clock skew 19.4 ps, port skew 6.1 ps, clock-pin slew 32.2 ps. The 500 worst setup endpoints after global routing were within -4 to +35 ps of their slack with the sign-off command's extracted parasitics, against the 60 ps target, measured with the flow constraints.

Sign-off groups
---------------

Excerpt of the layout and timing run::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        39 of 42 items passed
            fail output_setup/shift/SS: -2.218 ns (at least 0), rst_n to cmd_ready; 7 of 961 endpoints miss
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed

The deck run passed ``drc`` (258 rules, on 65 of the die's 325 windows, as the command samples a large die) and ``lvs``. ``antenna`` has nothing to judge, because the kit has no antenna rules. Power and IR drop were not run, because they need the workload simulation on the final netlist.

Failures and fixes
------------------

Three problems were found on the way and fixed in the committed scripts:

* The first detailed route left 12 spacing violations between each IOTLB tag macro and its translation macro, placed 10 nm apart, whose M1 to M3 obstructions the router cannot repair. The floorplan now leaves one site between them.
* The router dropped vias onto the 24 nm macro pins on M5 and shorted into the macros' M4 supply stripes, 1,046 violations at three staging macros. Global routing now blocks M5 over each macro's pin column.
* In shift mode the reset pins' 1250 ps bound left no room for the 30% output delay, so ``rst_n`` to ``cmd_ready`` failed setup by 2.2 ns at every corner. The shift constraints now hold both resets inactive, as the tester does during shift, and the func mode still times their assertion.

The sign-off electrical check also failed on 939 ports without a buffer in an earlier attempt, so the clock tree stage now buffers the ports first.

.. figure:: 2026-12-25-first-route.png

   Routed and filled layout (``make picture`` with the final DEF).
