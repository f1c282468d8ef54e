Clock tree and hold cells of releases 1.1 and 1.2
=================================================

Release 1.2's layout holds 629 clock tree cells and 3,617 hold cells, where release 1.1's held 847 and 4,485 (run record *Seventh whole sign-off*). The seventh sign-off left that fall untraced. This record traces it at the tree and global route stages. In short, the tree builder chose leaves about twice as large on release 1.2's placement, and which leaf size it chooses is set by the draw of the placement, not by any one change of release 1.2. The hold cells move with the draw as well, and only the power recovery takes cells off in a repeatable way.

Runs
----

Release 1.1 is the build of 15b012d that its sixth whole sign-off ran on, and release 1.2 the release build of 280ebc4. Both builds were read, not rebuilt. Each of them was also built again from a clean clone with ``make grt THREADS=4`` into a folder of its own, and the counts came out the same as in the release builds, tree and hold cells alike. The variants below are clones of 280ebc4 (or of 15b012d where named) with one change each, built the same way up to the global routes. The seeded runs add ``-random_seed 2`` or ``-random_seed 3`` to global placement, and the forced-leaf runs add ``-sink_clustering_size`` to ``clock_tree_synthesis``.

The tree cells were counted by tracing from ``clk`` and ``mmu_clk`` through buffers and inverters, as ``scripts/census.tcl`` does. A leaf is a tree cell that drives a clock pin directly, and its level counts the tree cells above it. Hold cells are the instances named ``hold`` and a number, and the cells of a stage are the difference between its database and that of the stage before. Each hold cell was followed through any hold cells behind it to the pin that it serves. The hold slack before repair was taken by running the tree stage's script up to its hold repair, on each release's placed database, and listing every endpoint under the 10 ps margin at FF. These sessions found 2,605 and 2,408 such endpoints, the counts in the stage logs.

Release figures
---------------

The settings of the tree builder are the same in both releases: the root buffer and buffer list of the technology setup, a skew limit of 30 ps, and leaves aimed at 38.5 ps of slew and at most 64 pins. Both trees have 17,001 sinks on ``clk`` and 544 on ``mmu_clk``, and behind them the 1,600 clock gates. The latency and skew are the builder's own report in the tree stage's log.

================================================ =================== ===================
Tree stage                                       Release 1.1         Release 1.2
================================================ =================== ===================
Tree cells (clk, mmu_clk)                        847 (825, 22)       629 (598, 31)
clk cells at levels 1 to 7                       1, 1, 3, 11, 37,    1, 1, 3, 9, 38,
                                                 269, 503            262, 284
clk leaves                                       757                 500
Sinks per leaf, all and register leaves only     10.4, 13.8          15.5, 27.1
Leaf cells BUFx4, BUFx8, BUFx12                  404, 250, 103       33, 370, 97
mmu_clk leaves, sinks per leaf                   16, 8.1             24, 5.4
clk latency, skew                                271 to 299, 28.5 ps 261 to 286, 25.1 ps
Setup at SS after the tree, before repair        +26.2 ps            +104.3 ps
Setup repair in the tree stage                   yes                 no
Scan hops between leaves after restitching       3,300               2,945
FF hold before repair, endpoints and worst       2,605, -42.9 ps     2,408, -38.2 ps
================================================ =================== ===================

The leaves of ungated registers doubled in every unit that has many of them, from 14.5 to 28.4 sinks in the read datapath, 13.8 to 27.4 in the scheduler and 13.0 to 27.1 in the completion reporter, so the change is not local to the lane boxes or the spare clusters. Release 1.2's builder drove about 27 registers from a BUFx8 where release 1.1's drove about 14 from a BUFx4. The number of clock gates and the leaves that drive them (212 and 183 leaves, about 7 and 8 gates each) changed little.

========================================== =========== ===========
Hold cells by the pin they serve           Release 1.1 Release 1.2
========================================== =========== ===========
Read return registers, D (``port_data``)   1,440       1,126
Command port registers, D (``entry_data``) 337         128
Other registers, D                         426         309
Scan inputs                                1,657       1,483
Macro inputs                               472         399
Logic and buffers                          147         172
Added in the placement stage               5           3
Added in the tree stage                    2,729       2,234
Added on the global routes                 1,751       1,380
All                                        4,485       3,617
========================================== =========== ===========

The ECO stage added no hold cell in either release. Release 1.1's count by pin leaves out 6 cells that reach no load (below). Of the 868 fewer cells, 314 are in front of the read return registers, 209 in front of the command port's input registers and 143 in front of the IOTLB's PPN macros (152 against 9), and the scan inputs lost 174. The tree stage added 495 fewer and the global routes 371 fewer.

Cause
-----

The tree count follows the leaf size that the builder picks, and the builder picks it from the placement. The flow sets no leaf size, and the tree stage's log gives the same limits in both releases, so nothing in release 1.2's flow asked for larger leaves. The builder reports only the outcome (757 against 500 leaf cells on ``clk``). Setup after the tree also differed, so release 1.2's tree stage skipped setup repair, as the flow's own lines show:

.. code-block:: text

   release 1.1  Clock tree: slow before repair, setup 26.2 ps (TNS 0.0), hold -50.8 ps (TNS -34218.8)
   release 1.1  Clock tree: repairing setup with a margin of 60 ps
   release 1.2  Clock tree: slow before repair, setup 104.3 ps (TNS 0.0), hold -38.2 ps (TNS -29090.4)
   release 1.2  Clock tree: setup 104.3 ps meets the margin of 60 ps; no setup repair

That setup figure does not follow the leaf size. Release 1.1's placement with leaves of 27 sinks still left +26.9 ps, and the runs below spread from +26.9 to +114.2 ps in both modes.

The experiments show which change moved it. Taking out the lane boxes brought the tree back to 800 cells and taking out the spares left it at 659. The power recovery comes after the builder and cannot change the tree, and without it the tree was the same cell for cell. That would point at the lane boxes, but the boxes change global placement as a whole, and a second and third draw of the placer's seed turned the result round. With the boxes these draws gave 869 and 884 cells with small leaves, and without them 710 and 688 with large ones. Release 1.1's flow with the boxes added gave 659. Forcing the leaf size on one placement moved the count as far as the releases differ: 14 sinks a leaf on release 1.2's placement gave 941 cells, and 27 on release 1.1's gave 642. The tree count of a release is therefore a draw between two modes, about 800 to 940 cells with BUFx4 leaves and 630 to 710 with BUFx8 leaves. The boxes put release 1.2's default draw in the second mode, but they do not cause that mode.

The hold cells do not follow the tree. Over the twelve layouts below they ranged from 3,234 to 4,838, and the two forced-leaf runs went against the tree (941 tree cells with 3,234 hold cells, 642 with 4,739). Before repair, the FF hold deficit up to the 10 ps margin was almost the same in both releases, 45.4 ns over 2,605 endpoints in release 1.1 and 44.6 ns over 2,408 in release 1.2. Release 1.2's tree stage paid it with fewer and larger delay cells, 690 HB4xp67 among its 2,234 against 274 among release 1.1's 2,729. Why hold repair chose the larger cells there was not traced. The one repeatable cause is the power recovery of release 1.2. Its threshold swaps slow cells on paths with setup slack to spare, and that shortens the hold padding on the global routes. Without recovery the global route stage added 1,534 cells instead of 1,380. On release 1.1's flow with the boxes, the recovery's absence (2,091) against its presence (1,812, the run without spares) was worth 279 cells.

Experiments
-----------

Each row is a build up to the global routes with ``THREADS=4``. Setup is at SS after the tree and before any setup repair in the tree stage, which runs below the 60 ps margin. Hold cells are given as placement, tree stage and global routes, then the total.

=================================== ============= ====== ======== ====== ============ =================== =====
Build                               Tree cells    Leaves Sinks a  BUFx4, Setup before Hold cells          Total
                                    (clk, mmu)    (clk)  register BUFx8  tree repair  (place, tree,       hold
                                                         leaf     leaves              routes)
=================================== ============= ====== ======== ====== ============ =================== =====
Release 1.1 (15b012d)               847 (825, 22) 757    13.8     404,   +26.2 ps     5, 2,729, 1,751     4,485
                                                                  250
Release 1.2 (280ebc4)               629 (598, 31) 500    27.1     33,    +104.3 ps    3, 2,234, 1,380     3,617
                                                                  370
1.2 without lane boxes              800 (775, 25) 705    15.3     349,   +114.2 ps    5, 2,721, 1,349     4,075
                                                                  272
1.2 without spares                  659 (631, 28) 557    24.4     85,    +50.7 ps     3, 2,744, 1,812     4,559
                                                                  284
1.2 without power recovery          629 (598, 31) 500    27.1     33,    +104.3 ps    3, 2,231, 1,534     3,768
                                                                  370
1.1 with lane boxes                 659 (631, 28) 557    24.4     85,    +50.7 ps     3, 2,744, 2,091     4,838
                                                                  284
1.2, seed 2                         869 (826, 43) 768    13.9     448,   +27.3 ps     2, 2,626, 1,794     4,422
                                                                  230
1.2, seed 3                         884 (854, 30) 754    13.8     426,   +40.7 ps     7, 2,840, 1,540     4,387
                                                                  246
1.2 without lane boxes, seed 2      710 (689, 21) 617    24.2     132,   +44.8 ps     9, 2,728, 1,990     4,727
                                                                  296
1.2 without lane boxes, seed 3      688 (657, 31) 600    27.1     91,    +60.5 ps     1, 2,293, 1,058     3,352
                                                                  400
1.2, leaves of 14 sinks             941 (916, 25) 850    12.5     564,   +104.8 ps    3, 2,410, 821       3,234
                                                                  110
1.1, leaves of 27 sinks             642 (621, 21) 563    24.1     41,    +26.9 ps     5, 2,726, 2,008     4,739
                                                                  418
=================================== ============= ====== ======== ====== ============ =================== =====

Release 1.1 with the boxes and release 1.2 without spares gave the same placed database and tree, since neither has spares nor does recovery touch the tree. They part only at the global routes, where one of them recovers power.

Gain or hazard
--------------

The smaller tree of release 1.2 costs nothing that was measured. The builder's skew on ``clk`` fell from 28.5 to 25.1 ps and the latency by about 10 ps. The largest slew at a register stayed within 0.3 ps (38.4 and 38.7 ps), and sign-off's worst clock-path transition is 45.4 ps in both releases. The port registers lie within 13.7 ps of their mean arrival, against 12.7 ps. Sign-off's worst FF hold is +10.5 ps against +10.1 ps, and the clock power on the workload is 5.54 mW against 5.63 mW.

Each release's final database was also timed at FF on its own sign-off parasitics with the layout constraints, in the layout tool, which is not sign-off's timing. It gave the same worst hold as sign-off (+10.1 and +10.5 ps). Release 1.2 has 40 endpoints under 12 ps and 1,382 under 15 ps, where release 1.1 has 46 and 1,304. The hold skew on ``clk`` to the clock gates was 52.3 ps against 73.0 ps.

The fall is therefore a small gain in cells, area and clock power, with the hold margins at FF unchanged. The release does not own it, though. Another draw of the placer, or any change that moves global placement, can bring back about 200 tree cells and a thousand hold cells with no change to the flow. A release figure or a record check that compares tree or hold cells between layouts should allow for that spread. If the team wants the tree to stay in one mode, ``clock_tree_synthesis -sink_clustering_size`` in the tree stage would hold it there. No size was chosen here, because only two sizes were tried and no sign-off ran on them.

Unchecked
---------

- No sign-off ran on any layout of this record. Every build stopped at the global routes, so nothing here shows the routed or signed-off effect of a forced leaf size.
- The builder does not report why it chose its leaf size. The two modes and the flip between them are inferred from twelve layouts and three seeds.
- Why release 1.2's hold repair used more HB4xp67 cells was not traced. The deficit before repair was taken at FF in the tree stage only, not at SS nor on the global routes.
- The timing on sign-off's parasitics left 66,926 nets (release 1.1) and 65,520 nets (release 1.2) without parasitics in the layout tool, although the worst hold matched sign-off. Its counts of endpoints under 12 and 15 ps are therefore not a sign-off figure.
- Release 1.1's final database has 4,485 hold cells, and 6 of them reach no load through the trace used here. They were not looked at.
- The larger tree of ``mmu_clk`` in release 1.2 (31 cells against 22) was not examined.
