Floorplan zones of the tracker, the reporter and lane 0
=======================================================

The specification places each unit in a zone of the floorplan, and the unit picture of release 1.1 shows three groups outside theirs: the line-read tracker in the east of the south band instead of the centre north, the completion reporter at the west end of the staging row as well as in the north-west, and lane 0's read return registers (``u_read_datapath.port_data[0..71]``) up to 59 um from their pins. Global placement now keeps each lane's read return registers over their pins, as the south band's zone asks of the line port registers. The tracker and the reporter stay where the placer puts them, because their connections hold them there and the north-west has no room for the reporter.

Runs
----

*Release 1.1* is the layout of release 1.1 (commit a4cdb9d), and its sign-off figures are the release's. Every other build ran ``make eco THREADS=4`` into a folder of its own. The next four runs are at commit d1b0471, which inserts the spare clusters after global placement, so the bound is judged against *Unbounded*, a build of that commit with the committed global placement. Its global placement is byte for byte that of release 1.1. *Lane boxes* adds the bound of this record to all eight lanes, and *Lane 0 box* to lane 0 alone. Global placement moves a lot from one draw of its random seed to another, so the same pair was built once more with ``-random_seed 2`` (*Unbounded 2*, *Lane boxes 2*), to show how far a draw alone moves each figure. In these four runs the global placement script was run by hand, with the slow corner alone loaded, and make went on from its database. The last pair is at commit 63d5000, which also recovers power after the tree and on the global routes, and make built it throughout. *Lane boxes at 63d5000* runs the committed script of this record. The seed was set only for the comparison of draws, and the flow keeps the placer's default.

The distances come from the placed DEF (``6_place.def``). A cell's unit is the one that ``make unit-picture`` gives it, and a net is followed through the port, hold and repair buffers as that script does. Every layout was timed at SS and FF by ``signoff run signoff/bathinda_dma.toml --only parasitics,slack`` with its own ``--out`` folder.

Cause
-----

*Lane 0.* Each read return register has one input net from its pin, through the port buffer, and drives lane 0's first stage (``stage1_data`` and the syndrome of word 0). Anywhere on the line from pin to loads the register costs the same wire. The later stages of the read datapath gather in the middle of the band (``stage2_lane[0]`` at x 104 um), because the fine rotation wraps byte 63 into byte 0 and each staging macro takes any lane. Lane 0's first stage was therefore drawn to x 58 to 75 um, 50 um east of its pins at x 1.2 to 13.7 um, and 31 of its 72 registers drifted 10 to 59 um along that line. The other lanes lie closer to the middle and had at most 6 registers each over 10 um. The corner is not crowded. The lowest 9 um of lane 0 are 39% full of cells, against 53 to 61% in the other lanes, and write datapath cells fill most of it. Timing does not hold the registers near the pins either. On the global routes the paths from lane 0's registers to the first stage had at least 424 ps of slack, and the paths into them 79 ps.

*Tracker.* The tracker has two parts. Its 32 entries with their lookup logic (``g_entry``, ``entry_valid``, ``entry_sent``, ``entry_generation``, 1,883 cells and 448 um2) sit in the east of the south band around (178, 26) um. The read datapath's lookup compares the read tag with every entry, and its port tag registers stand at (197, 15) um beside the ``line_rd_tag`` pins at x 216.5 to 217.4 um. The floorplan puts the request pins (``line_rd_*``, ``line_wr_*``, ``line_req_*``) at the east end of the south edge after the eight lanes, from x 216.2 to 239.7 um. Of the pins outside the entries that their nets reach, 1,545 belong to the read datapath (centroid (166, 26) um), 225 to the line streamer's request side (centroid (164, 28) um), 50 to the write datapath and 29 to the tracker's own control. The control (``inflight``, ``under_limit``, 1,908 cells but only 254 um2) does sit in the centre north, at (117, 107) um beside the scheduler and the streamer. Moved whole into the centre north, the entries would add about 107,000 um to the half-perimeter wire of their nets, a quarter of the block's 414,187 um.

*Completion reporter.* The reporter's output side (``queue_entry``, ``u_port.entry_data``, ``note_entry_va``, ``held_src``, 1,682 cells and 428 um2) sits west of x 45 um between the band and the staging row's top, centred on (20, 59) um. It drives the ``cpl_data`` pins, which the floorplan places on the west edge under the command pins, at y 41.2 to 77.3 um. That is beside the staging row's west end, not the north-west, and only 24 reporter cells lie in the south band itself. The 1,024 byte counter registers (``bytes``) sit at (66, 83) um, 628 of them in the north-west, and 3,830 of the 3,855 pins that they reach belong to the reporter. The north-west, west of x 80 um and above the staging row, has 2,756 um2 of rows outside the context macros' keep-outs, which holds 1,791 um2 of cells at the placement density of 0.65. The command decoder, the reporter and the context table's logic need 2,239 um2. Moved into the north-west, the output side alone would add about 8,500 um of half-perimeter wire.

Bounds
------

Global placement finds each lane's read return registers from the read data pins (the registers whose input the pin's net reaches), puts them in a region over the lane's pins, 2 um wider on each side and 8 um deep, and removes the regions once global placement is done. The later stages then place the spare clusters, repair and build the tree as before. The stage stops when it finds registers for other than eight lanes, and it did so on a database whose lane 0 read data nets were cut (``found read return registers of 7 lanes, expected 8``). Run with the slow corner alone, the committed script gives the *Lane boxes* placement byte for byte. Make also loads the fast corner, and the half-perimeter wire then ends 25 um apart (424,318 against 424,343 um), after which the placement drifts, so *Lane boxes at 63d5000* is the run that shows the committed flow. The unbounded script gives the same placement with either set of corners.

.. code-block:: text

   Global placement: lane 0, 72 read return registers within x 1.08 to 15.74 um, y 1.08 to 9.08 um
   Global placement: lane 7, 72 read return registers within x 187.28 to 203.85 um, y 1.08 to 9.08 um
   [INFO GPL-1018] Final HPWL (um): 424343.14
   worst slack max 76.5

The tracker's entries and the reporter's output side stay unbounded. Their nets lead to the read port and to the ``cpl`` pins, and a bound would only lengthen them. The specification's Floorplan section now gives them the zones where they stand. The second draw also shows that these units are not held in place without a bound. In *Unbounded 2* the reporter spread into the south band (19% of its cells), and the tracker's control left the centre north.

Results
-------

Setup at placement is with ideal clocks, from the stage logs. Global-route figures are from the global-route stage's log, and sign-off figures from the slack group at SS (setup) and FF (hold). Hold cells are counted on the global-route database (``hold`` followed by a number). Every global route ended without overflow after two or three extra rounds. No run repaired setup on the global routes, and at 63d5000 the stage recovers power down to 60 ps of setup, which lowered *Unbounded at 63d5000* from +88.0 to +75.0 ps there. The lane 0 wire is the half-perimeter length of the registers' input nets (pin to register) and output nets (register to first stage), in um. The zone shares count a unit's cells in the south band (below y 41.1 um) and in the north-west (west of x 80 um, above the staging row).

======================================================== ============ ============ ============ ============ ============ ============ ============ ============
Figure                                                   Release 1.1  Unbounded    Lane boxes   Lane 0 box   Unbounded 2  Lane boxes 2 Unbounded    Lane boxes
                                                                                                                                       at 63d5000   at 63d5000
======================================================== ============ ============ ============ ============ ============ ============ ============ ============
Half-perimeter wire after global placement               414,187 um   414,187 um   424,343 um   418,896 um   423,342 um   426,501 um   414,187 um   424,318 um
Setup WNS after global placement                         +56.7 ps     +56.7 ps     +76.5 ps     +110.0 ps    +129.8 ps    +65.1 ps     +56.7 ps     +76.5 ps
Setup WNS after placement (TNS 0)                        +185.0 ps    +177.5 ps    +178.5 ps    +173.5 ps    +171.3 ps    +172.6 ps    +177.5 ps    +177.7 ps
Setup WNS after the tree at SS                           +80.3 ps     +110.4 ps    +107.2 ps    +81.8 ps     +84.2 ps     +81.4 ps     +103.6 ps    +103.4 ps
Setup WNS on the global routes at SS (TNS 0)             +69.1 ps     +99.8 ps     +92.9 ps     +90.3 ps     +30.6 ps     +65.2 ps     +75.0 ps     +99.2 ps
Hold on the global routes at FF, before and after repair +3.6, +12.0  +4.2, +12.0  -2.2, +12.0  +2.9, +12.0  +3.5, +12.0  +4.1, +12.0  +6.6, +12.0  +5.0, +12.0
Global routes on M2 to M7                                509,545 um   506,456 um   514,264 um   513,056 um   517,718 um   524,261 um   506,891 um   518,209 um
Overflow of the first routes (tracks)                    5,399        5,641        5,954        6,893        5,788        7,007        5,496        5,018
Die above what detailed routing fills                    2.8%         2.4%         3.1%         2.8%         2.8%         3.1%         2.4%         3.2%
Hold cells added at the tree, on the global routes       2,729, 1,751 2,720, 1,432 2,530, 2,201 2,448, 1,312 2,738, 2,015 2,631, 1,779 2,721, 1,403 2,232, 1,568
Hold cells in front of read return registers             1,440        1,381        1,728        955          1,859        1,662        1,510        1,342
Cells after global route                                 64,887       64,947       64,993       64,757       65,555       65,051       65,033       64,193
Cell area after global route                             11,440.9 um2 11,464.6 um2 11,486.1 um2 11,458.9 um2 11,511.5 um2 11,467.5 um2 11,481.0 um2 11,420.2 um2
Detailed wire (no violations)                            518,532 um   515,391 um   523,777 um   521,561 um   527,648 um   533,720 um   515,672 um   527,375 um
Sign-off setup at SS                                     +83.0 ps     +113.9 ps    +91.2 ps     +100.3 ps    +49.0 ps     +81.2 ps     +86.3 ps     +107.6 ps
Sign-off hold at FF                                      +10.1 ps     +10.2 ps     +9.4 ps      +8.7 ps      +10.3 ps     +10.7 ps     +6.8 ps      +10.3 ps
Correlation, farthest endpoint                           +54.9 ps     +48.5 ps     +46.0 ps     +56.7 ps     +65.7 ps     +62.5 ps     +47.8 ps     +51.4 ps
Lane 0, pin to register, largest and median              59.1, 4.6 um 58.7, 4.8 um 6.7, 3.6 um  5.7, 3.4 um  32.1, 3.8 um 9.4, 3.7 um  58.7, 4.8 um 6.7, 3.9 um
Lane 0 registers over 10 um from their pin               31           31           0            0            17           0            31           0
Lane 0 wire, inputs and outputs                          1,416, 2,493 1,422, 2,501 271, 3,783   248, 2,454   621, 2,458   281, 3,884   1,422, 2,501 276, 3,805
Tracker cells in the band, in the centre north           49.7%, 49.8% 49.5%, 50.0% 48.2%, 50.7% 49.0%, 49.8% 52.8%, 0.2%  42.6%, 0.2%  49.5%, 50.0% 48.2%, 50.8%
Reporter cells in the band, in the north-west            0.3%, 36.7%  0.3%, 36.8%  1.0%, 43.5%  0.6%, 38.3%  19.2%, 36.5% 18.5%, 32.2% 0.3%, 36.8%  1.0%, 43.2%
======================================================== ============ ============ ============ ============ ============ ============ ============ ============

The boxes did what they were set for. Lane 0's registers lie within 9.4 um of their pins in every bounded run, against 32 to 59 um unbounded, and the wire left the port buffer's net for the register's own output, where the paths keep 417 ps of slack (*Lane boxes*, global routes). The global routes of all four bounded runs were longer than those of the unbounded run of the same commit and draw, by 1.3 to 2.2%, and the drawn wire by 1.2 to 2.3%. The two unbounded draws differ by 2.2%, but the sign was the same in all four pairs, so a cost of 1 to 2% of wire is likely. Lane 0's own nets explain at most 1,400 um of it, and the box of lane 0 alone cost as much as those of all eight lanes. Setup and hold moved both ways. Over the four pairs, setup on the global routes changed by -7, -10, +35 and +24 ps, sign-off setup by -23, -14, +32 and +21 ps, and the hold cells by +579, -395, -350 and -325.

The boxes are kept. The specification asks for the line port registers beside their pins, the boxes bring lane 0's read return registers within 6 ps of sign-off on the global routes, where they were up to 55 ps away, and 1 to 2% of wire is cheap in a block whose global routes use under 28% of any layer. They do not secure the correlation target, which deep paths of other units set (run record *Correlation margin of the read return registers*).

.. image:: 2026-12-26-floorplan-zones-unbounded.png

.. image:: 2026-12-26-floorplan-zones-lanes.png

.. image:: 2026-12-26-floorplan-zones-second-draw.png

The pictures are the placed layouts of *Unbounded at 63d5000*, *Lane boxes at 63d5000* and *Unbounded 2* (``make unit-picture``). The magenta squares are the spare clusters, which the picture gives no unit.

Unchecked and open
------------------

- Four pairs were built. The wire cost of the boxes had the same sign in each, but its size is known only to within the 2.2% that one draw of the seed moves the wire. Setup and hold did not move with the boxes beyond what a draw does, which was up to 35 ps of setup on the global routes.
- In *Lane boxes* the read return registers set sign-off's worst setup, +89.9 ps at ``port_data[48]`` in the layout tool's timing of sign-off's parasitics, through three hold cells. The short input wire leaves their hold to be padded, and that build put 1,728 hold cells in front of these registers against 1,381 unbounded. In the other bounded runs they did not set sign-off's worst setup.
- Sign-off's hold at FF ranged from +6.8 to +10.7 ps over the runs, under the 12 ps margin of the global routes. The lowest is *Unbounded at 63d5000*, whose only change from *Unbounded* is the power recovery. The slack group passed in every run, and the step from the global routes to sign-off was not measured again.
- The reporter's byte counters, and the tracker's control in the second draw, were not bounded. The costs given for moving the tracker's entries and the reporter's output side are rigid moves of the placed cells, not placements.
- The spare clusters were not looked at, beyond the floorplan check, which passed 13 of 13 on *Unbounded*, *Lane boxes* and *Lane boxes at 63d5000*.
- Only the slack group of sign-off ran on these layouts. The whole sign-off, the target scripts other than the correlation, the equivalence check and the scan shift were not run.
