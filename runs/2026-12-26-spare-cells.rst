Spare cells
===========

Release 1.2 puts 34 clusters of 20 spare cells into the base layers, as the specification's Spare cells section plans them. Two runs decided how the clusters move off the macros, and three how the flow keeps the leakage of release 1.1 with the spares added. The spares cost 6.7 uW of leakage and 85 um2, and the flow's power recovery after the tree and on the global routes now takes back more than that.

Runs
----

Every run built the flow from synthesis into a folder of its own with 8 threads, on commits after release 1.1 (36623e0) whose flow differs from it only as the table says. *Release 1.1* is that release's clean build and its whole sign-off run (run record *Sixth whole sign-off*).

=================== ========== ==================================================================================
Run                 Commit     Flow
=================== ========== ==================================================================================
Release 1.1         15b012d    no spares
Channels blocked    (working)  spares, with each macro's pin channel of 6 um kept free of clusters
Spares              d1b0471    spares, clusters allowed in pin channels 2 um from the pin edge; a clean clone and
                               ``make signoff``
Recovery            3282e4b    power recovered after the tree (down to 80 ps) and on the global routes (60 ps)
Lane boxes          63d5000    the same, with the read return registers held over their pins (run record
                               *Floorplan zones of the tracker, the reporter and lane 0*)
Recovery to margin  6e55f43    power recovered after the tree down to the stage margin of 60 ps
Sizes kept          986220b    power recovered by threshold swaps alone, cell sizes kept (release 1.2)
=================== ========== ==================================================================================

Clusters off the macros
-----------------------

The first run kept every macro's pin channel free of clusters, 6 um wide, so that the hold buffers of the macro inputs kept their room. The census then failed:

.. code-block:: text

   Census: register to nearest spare cluster: median 11.6 um, 99th percentile 28.5 um, farthest 32.1 um
   FAIL census: a register lies 32.1 um from the nearest spare cluster, over 25.0 um

The IOTLB's tag and translation macros of neighbouring ways face each other across a shared pin channel, so with the channels blocked the east column had no free rows between x 179 and 236 um. The two grid points on way 0's macros moved 18 um west, and the 325 registers that stand in the channels between the IOTLB macros, and in the pin channel west of staging macro 0, were left 21.5 to 32.1 um from a cluster. The channels hold registers as well as hold buffers, so the clusters may now stand in them, 2 um from the pin edge. Twelve grid points move, by 2.2 to 12.4 um, and the census passes:

.. code-block:: text

   Census: 34 spare clusters of 20 cells, 680 cells
   Census: register to nearest spare cluster: median 11.5 um, 99th percentile 19.7 um, farthest 23.1 um
   PASS census: 64967 placed instances (64947 standard cells and 20 macros), 11464.62 um2 of standard-cell area

The two clusters for the MMU clock stand at (233.8, 54.0) um, in the strip beside the east pins, and at (180.8, 96.7) um, beside the MMU request port's registers west of the IOTLB column. Both positions follow from the registers that ``mmu_clk`` reaches, so they are found again in every placement.

Leakage
-------

The *Spares* run passed every check of a clean ``make signoff`` but the record check, whose figures are release 1.1's, and every project script. Its leakage, 3.400 mW against release 1.1's 3.268 mW, was 131 uW higher, of which the spares' own is 6.7 uW. The difference lies in SLVT cells and buffers: 2,254 SLVT standard cells against 1,174 (fill, decap and taps left out), and 3,556 buffers against 2,655. In release 1.1 the tree stage's worst setup slack before repair was +26.2 ps, under its 60 ps margin, so the stage repaired setup, and that repair also traded the slack above the margin for smaller and slower cells (818 SLVT cells left after the stage). With the spares the slack was +114.2 ps, the stage repaired nothing, and placement's SLVT cells stayed. The leakage therefore turned on a draw of the placer, not on the spares.

The flow now recovers power above the stage margins wherever the slack allows, instead of leaving it to a setup repair that may not run:

================================ ============ =========== ============= =========== ============= ============
Figure                           Release 1.1  Channels    Spares        Recovery    Lane boxes    Recovery to
                                              blocked                                             margin
================================ ============ =========== ============= =========== ============= ============
Setup after placement, ideal     +185.0 ps    +181.1 ps   +177.5 ps     +177.5 ps   +177.7 ps     +177.7 ps
Setup after the tree, SS         +80.3 ps     +97.5 ps    +110.4 ps     +103.6 ps   +103.4 ps     +82.9 ps
Global route, setup at SS        +69.1 ps     +97.3 ps    +99.8 ps      +75.0 ps    +99.2 ps      +70.4 ps
ECO stage, setup at SS, hold FF  +73.0, +10.4 +99.6, +9.8 +110.7, +10.2 +76.2, +9.4 +99.8, +10.8  +77.9, +11.0
Sign-off setup at SS, hold at FF +83.0, +10.1 --          +113.9, +10.2 --          +107.6, +10.3 +88.0, +10.1
SLVT standard cells, final       1,174        --          2,254         975         --            964
Leakage, layout tool, SS         3.267 mW     --          3.354 mW      3.260 mW    3.278 mW      3.252 mW
Leakage, sign-off power check    3.268 mW     --          3.400 mW      3.263 mW    --            --
Standard-cell workload power     15.58 mW     --          15.72 mW      15.49 mW    --            --
================================ ============ =========== ============= =========== ============= ============

The layout tool's leakage is ``report_power`` at SS on the final database, which needs no workload and took a minute a run. It tracked the sign-off figure within 46 uW, and in the same direction, in the three runs that had both. The sign-off figures are those of the power check, whole in *Spares* and alone (``--only parasitics,power``) in *Recovery*, on the sustained hit workload.

Recovery after the tree first ran before hold repair. It took the slow corner to +78.7 ps, and hold repair then took it to +47.8 ps, under the 60 ps margin, so it now runs after hold repair. With a target 20 ps above the margin (*Recovery*), the leakage came under release 1.1's, but the lane boxes moved the placement and left 3.278 mW. Aimed at the margin itself (*Recovery to margin*), the tree stage ended at +82.9 ps and the leakage at 3.252 mW, but the correlation of the global routes with sign-off failed its 60 ps target (+64.3 ps, eight endpoints beyond).

The endpoints beyond 60 ps, ``u_line_streamer.entry_wide_a[*][48]`` and ``[*][0]``, end in cells that recovery had made smaller and slower: an ``OA332x1``, an ``AND3x1`` and an ``INVx1``, all RVT, read 34 ps slower on the global routes than on sign-off's parasitics, 21 ps of it at the ``OA332x1``, whose load the estimate put at 2.5 fF against 1.9 fF extracted. A weak cell turns the estimate's excess of load into delay (run record *Correlation margin of the read return registers*), and recovery had put more of them on deep paths. Three variants of the tree stage's margin and the recovery's moves were built in worktrees of commit 7eceb72, each timed by ``--only parasitics,slack`` and correlated:

========================================= ============ ============ ============ ============ ============
Variant                                   Tree stage   Correlation  Sign-off     Leakage,     Verdict
                                          setup, SS    farthest     setup, hold  layout tool
========================================= ============ ============ ============ ============ ============
Recovery 20 ps above the margin, resizing +103.4 ps    +51.4 ps     +107.6,      3.278 mW     leakage
                                                                    +10.3 ps                  over
Recovery to the margin, resizing, none    +82.9 ps     +64.1 ps     +87.7,       3.252 mW     correlation
on the global routes                                                +10.2 ps                  over
Recovery to the margin, threshold swaps   +81.2 ps     +42.5 ps     +79.5,       3.251 mW     both met
alone, after the tree and on the routes                             +10.5 ps
========================================= ============ ============ ============ ============ ============

The flow takes the last: recovery swaps thresholds and keeps every cell's size, after the tree and on the global routes (commit 986220b). That variant gave both the lowest leakage and the best correlation of all runs since release 1.1, whose farthest endpoint was +54.9 ps. Release 1.2's whole sign-off gives its figures on that flow (run record *Seventh whole sign-off, release 1.2*).

Spare leakage
-------------

The power check's instance table gives each spare's leakage at SS. No spare input toggles, so that is the whole of their power.

================ ===== =================
Cell             Count Leakage, each
================ ===== =================
SDFHx1           68    21.6 nW
XOR2x1           34    19.4 nW
OR2x2            34    17.0 nW
XNOR2x1          34    15.0 nW
BUFx2            34    14.7 nW
OA21x2           34    14.1 nW
AND2x2           34    13.7 nW
AO21x1           34    11.1 nW
AO22x1           34    8.0 nW
INVx2            68    7.0 nW
NOR2x1           68    7.0 nW
AOI22x1          34    5.5 nW
NAND2x1          68    2.8 nW
NAND3x1          34    2.6 nW
TIELOx1          68    0
All              680   6.72 uW
================ ===== =================

The census now also sums each class's workload power and leakage from that table (``CENSUS_POWER``), and it fails where a row names an instance that the layout lacks or the counts differ, as it did on release 1.1's table read against a layout with spares.

Unchecked
---------

- The leakage rests on one placement a flow. Between the two draws of the placer in the floorplan zones record, setup on the global routes moved by up to 69 ps, and leakage follows the slack that recovery finds.
- The recovery's effect on hold was not measured apart. Hold at FF after the ECO stage stayed between +9.4 and +11.0 ps.
- The channels-blocked run was not signed off.
