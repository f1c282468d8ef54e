Power grid and layer RC
=======================

The first whole sign-off run failed the static IR drop at 5.67% on VDD and 5.57% on VSS, against 3%. This run rebuilt the block from synthesis to GDS with a new macro grid, with pre-route layer R and C taken from the fit to extraction, and with the ECO as a stage of the flow. The sign-off command's slack and IR checks then ran on its layout (``--only slack,ir``). The build was made with the scripts of commit c846ca6, in a build folder of its own, with the floorplan script's outline already fixed at the core that it had derived before (238.68 by 119.34 um).

Diagnosis
---------

Sign-off's IR report put the worst VDD point at context macro 0 and the worst VSS point at IOTLB way 3's translation macro. Its current file showed where the drop lay. The context macro's 1.6 mA left through the macro grid's two M5 straps, then two M6 straps, then one M7 strap, which was the only one over the 6.1 um wide macro, and then through two M8 crossings to the nearest M9 strap::

    M7,8.4210,107.1600,M7,8.5380,108.8160,5.296e-03
    M8,8.4210,106.8480,M8,13.8390,107.0070,5.064e-03
    M6,8.5380,108.8160,M7,8.5380,108.8160,4.005e-03

A cut of V6 or V7 has 8.2 ohm, so the few cuts of that one column of arrays held most of the 36 mV. The cells next to the macro saw only 6 mV.

The sign-off command's own IR script was then run again on the first sign-off layout with the grid rebuilt in place (``pdngen -ripup`` and ``pdngen`` with new definitions) and with the supplies read from the new M9 straps. Each run took a minute:

============================================================== ============ ============
Grid                                                           VDD drop     VSS drop
============================================================== ============ ============
First sign-off grid                                            5.67%        5.57%
M9 at 10.8 um                                                  4.91%        4.99%
Macro M7 straps every 1.8 um                                   2.95%        2.49%
Macro M6 straps every 1.8 um                                   2.56%        2.39%
Macro M6 and M7 straps every 2.7 um                            1.94%        2.44%
The same, and M9 at 10.8 um                                    1.41%        1.98%
The same, and macro M5 straps of 0.216 um                      1.06%        1.60%
Dense macro straps on context and IOTLB macros alone           1.53%        1.60%
============================================================== ============ ============

The last grid was taken. The staging macros keep the sparse straps, because the staging row lies under the most crowded wires of the block (the tightest global-route area was at 122% in the first sign-off layout), and their drop stays near 1.5%.

Layer RC
--------

The technology setup now takes M2 to M7 from ``tech/fitted_rc.csv``, the fit to extraction of the first routed layout, and placement takes their average weighted by routed length (0.0223 kohm and 0.163 fF per um, against the kit's 0.0323 and 0.173). Estimates before routing are therefore less pessimistic than in the first sign-off run.

Results
-------

=================================== ======================= =======================
Figure                              First sign-off          This run
=================================== ======================= =======================
Synthesized cells                   65,099                  64,610
Placed cells                        75,888                  75,148
Setup WNS after placement, SS       +168.7 ps               +180.4 ps
Setup WNS after the clock tree, SS  +105.9 ps               +90.2 ps
Setup WNS after global route, SS    +96.4 ps                +97.0 ps
Global route overflow               0                       0
Detailed route violations           0                       0
ECO stage, own extraction           (run by hand)           setup +106.7 ps SS, hold +8.7 ps FF, nothing to repair
Sign-off setup slack, SS            +150.2 ps               +118.4 ps
Sign-off hold slack, worst corner   -0.9 ps (FF)            +8.3 ps
Static IR drop, VDD / VSS           5.67% / 5.57%           1.53% / 1.60%
=================================== ======================= =======================

Excerpt of the run::

    PASS  slack        39 of 39 items passed, 265 s
    FAIL  ir           2 of 3 items passed, 607 s
            fail pending/*: nothing fails under the pending row bathinda_dma:ir: remove the row
            note: static, with ideal supplies: VDD over its 22 pin shapes on M9; VSS over its 22 pin shapes on M9

Both drops passed, and the only failing item was the pending row, which was then removed. The worst VDD points are now the staging macros at the ends of the row (lanes 7 and 0, 9.6 mV), and the worst VSS point is context macro 0 (10.1 mV).

The worst setup path at SS runs from ``cpl_ready`` to ``u_cmd_decoder.available_zero`` at +118.4 ps. Setup slack fell by 32 ps against the first run, since repair now works from less pessimistic wire estimates. It stays within the 60 ps of the global-route slack that the correlation target allows.

Not run here: the other sign-off checks, the layer RC and correlation scripts, which need a whole run's report, and the hand-off views.

.. figure:: 2026-12-25-power-grid.png

   Routed and filled layout of this run (``make picture`` on its ``final.def``).
