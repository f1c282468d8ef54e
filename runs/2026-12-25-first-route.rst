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

Target scripts
--------------

The scripts ran through make with the recipes of these targets, on 4 threads, on the first routed layout. The placed, clock tree and final databases and the endpoint file are in ``build/back_end_final/pnr/``, and the sign-off parasitics are those of the sign-off timing run in ``build/signoff/route_check_3/``, whose report names the same ``final.def``. That run has no floorplan database, so the utilization was measured on ``build/pnr/1_floorplan.odb``. Its floorplan log gives the same cell area (10,396.8 um2), macro area (4,528.4 um2) and core (239.76 x 119.88 um) as the routed run's log in ``build/back_end/logs/``. Only its IOTLB translation macros sit one site (0.054 um) further west.

=========================== ============================================================================== ========
Target                      Figure                                                                         Result
=========================== ============================================================================== ========
SLVT share                  2.15%, 1,667 of 77,490 cells                                                   PASS
Starting utilization        51.93% of the core (65,359 cells and 20 macros)                                PASS
Margin after placement      +186.3 ps at the slow corner                                                   PASS
Margin after the clock tree +78.8 ps at the slow corner                                                    PASS
Pre-route layer R and C     M2, M3, M4 and M5 miss; M6 and M7 within 0.3% and 4.8%; M1, M8, M9 skipped     FAIL
Correlation                 500 of 500 endpoints, sign-off minus global route -0.7 to +34.9 ps             PASS
Clock-path slew             Does not apply: no SDC sets ``set_max_transition -clock_path``                 PASS
=========================== ============================================================================== ========

The SLVT count left out 20 macros and 91,976 fill, decap and tap cells. The layer fit used all 79,537 extracted nets. Its resistance residual is 0.1% of the nets' resistance, and its capacitance residual is 15.5%, since coupling varies from net to net. The fitted via resistances lie within 5% of the setup's values.

===== ===================== ===================== ========= ===================== ===================== =========
Layer R setup (kohm/um)     R fitted (kohm/um)    R off     C setup (fF/um)       C fitted (fF/um)      C off
===== ===================== ===================== ========= ===================== ===================== =========
M2    0.04623               0.02987               +54.8%    0.1845                0.1656                +11.4%
M3    0.03633               0.03129               +16.1%    0.1540                0.1471                +4.7%
M4    0.02031               0.01804               +12.6%    0.1894                0.1701                +11.4%
M5    0.01930               0.01900               +1.6%     0.1716                0.1535                +11.8%
M6    0.01186               0.01189               -0.3%     0.1761                0.1850                -4.8%
M7    0.01253               0.01251               +0.2%     0.1470                0.1467                +0.2%
===== ===================== ===================== ========= ===================== ===================== =========

The fitted R of M2 to M7 lies within 0.6% of the resistance per um in the kit's extraction rules. The setup's M2, M3 and M4 resistances and its M2, M4 and M5 capacitances are above the extraction, so estimates before routing are pessimistic there.

.. figure:: 2026-12-25-first-route.png

   Routed and filled layout (``make picture`` with the final DEF).
