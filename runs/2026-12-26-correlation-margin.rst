Correlation margin of the read return registers
===============================================

The specification's target holds the 500 worst setup endpoints after global routing within 60 ps of their sign-off slack with extracted parasitics. Release 1.1 met it with 5.1 ps to spare, at lane 0's read return register ``u_read_datapath.port_data[21]`` (+54.9 ps). Lane 0's registers set that figure, because their weak port buffers drive wires of 52 to 55 um whose load the global-route estimate overstates. Keeping the registers over their pins (run record *Floorplan zones of the tracker, the reporter and lane 0*) brings them within 6 ps of sign-off. The margin is then set by deep paths of other units, which lie as far from sign-off. In the second draw of the placer's seed those paths missed the target, with and without the boxes, so the margin rests on the draw of the placer, and the target stays a known weakness of the global-route stage.

Runs
----

Each layout of the floorplan zones record was timed by ``signoff run signoff/bathinda_dma.toml -D build_dir=BUILD --only parasitics,slack --out FOLDER -j 4``. The correlation check (``scripts/check_correlation.tcl``) then compared it with the endpoint file of the global-route stage, run with the layout tool directly and ``TARGET_PNR_DIR``, ``TARGET_SIGNOFF_DIR`` and ``TARGET_ENDPOINTS`` set. The check as committed failed on every one of these sign-off folders before it compared anything:

.. code-block:: text

   FAIL correlation: ... is not a sign-off run of .../pnr/final.def

A run of ``--only parasitics,slack`` writes no hash of ``final.def`` into its report, and the check looked for that hash alone. The figures below come from a copy of the check whose layout test compares the DEF that sign-off exported into its own folder (``layout/final.def``) with the build's ``final.def``. They were identical in every run. The rest of the check was not changed, and it gave release 1.1's recorded figures exactly. The committed layout test (``scripts/signoff_layout.tcl``) now falls back to that exported DEF where a report names none.

Stage by stage
--------------

The five lane 0 endpoints among release 1.1's seven farthest were timed again on the global-route database, on the estimate of the global routes, and on the final database with sign-off's ``SS.spef``. Each path is the same: the port, a port buffer (``HB1xp67``), one long wire, a hold cell, the register. The columns give the share of sign-off's slack less that of the global routes in each stage.

============= ============ ============ ============ ======= ==== ========= ====== ======= =======
Endpoint      Port buffer  Buffer slew  Wire cap.    Buffer  Wire Hold cell Setup  Clocks  Total
              load (fF)    (ps)         (fF)         (ps)    (ps) (ps)      (ps)   (ps)    (ps)
============= ============ ============ ============ ======= ==== ========= ====== ======= =======
port_data[21] 9.7 / 6.8    223 / 158    9.09 / 6.19  +29.3   +1.5 +16.1     +0.8   +2.6    +50.3
port_data[25] 10.7 / 7.3   246 / 170    10.23 / 6.82 +35.3   -0.7 +13.3     +0.5   +2.3    +50.7
port_data[27] 10.3 / 7.2   238 / 168    9.73 / 6.60  +32.0   +0.1 +15.8     +0.5   +2.3    +50.7
port_data[5]  10.5 / 7.9   241 / 185    10.06 / 7.48 +27.3   -0.4 +10.0     +0.3   +2.3    +39.5
port_data[15] 10.3 / 8.1   236 / 189    9.71 / 7.54  +23.1   -0.7 +11.5     +0.6   +2.7    +37.2
============= ============ ============ ============ ======= ==== ========= ====== ======= =======

The first value of a pair is the global-route estimate, the second sign-off's. The wires are about as long on both, 53.6 to 55.3 um in the global routes by layer and 52.0 to 54.4 um drawn, but the estimate gives them 29 to 50% more capacitance than sign-off extracts, 0.16 to 0.19 fF/um against 0.12 to 0.15 fF/um. They run along the bottom of the band, drawn mostly on M4. The run record *Global-route timing against sign-off* found long wires with few neighbours extracting well below the fitted layer values, and these are such wires. The weak port buffer turns the extra load into 47 to 76 ps more slew, and the hold cell behind it, whose delay follows its input slew, adds another 10 to 16 ps. The clocks nearly cancel: the reference register that the port budget counts from is 21.5 ps earlier on sign-off's parasitics, and the capturing register 19 ps earlier. The check takes the slack on the global routes from the stage's own session, which read 82.3 ps at ``port_data[21]``, where the saved database read again gives 86.8 ps, so the totals here are 4.5 ps below the check's.

.. code-block:: text

                                        global  sign-off
   line_rd_data[21] (in)                1121.5    1099.7
   input7267/Y  (HB1xp67, 9.7 / 6.8 fF) 1240.0    1189.2
   hold10359/A                          1246.0    1193.7
   hold10359/Y  (HB3xp67)               1374.2    1305.8
   port_data[21]$_DFF_P_/D slack          86.8     137.2

Across the 500 endpoints of release 1.1, lane 0's 58 read return registers lay -0.3 to +54.9 ps from sign-off, six of them beyond 30 ps, and the 165 of the other lanes, whose wires are short, -1.5 to +10.9 ps. The other 277 endpoints reached +36.7 ps (``u_iotlb.compare_valid_ways[1]``). Release 1.1's final layout holds 19 nets of 40 um or more driven by an ``HB1xp67``, and the *Lane boxes* layout at most six.

With the lane boxes
-------------------

====================================== =========== ============ ============= ============ ============= ============ ============ =============
Figure                                 Release 1.1 Unbounded    Lane boxes    Lane 0 box   Unbounded 2   Lane boxes 2 Unbounded    Lane boxes
                                                                                                                      at 63d5000   at 63d5000
====================================== =========== ============ ============= ============ ============= ============ ============ =============
Check                                  PASS        PASS         PASS          PASS         FAIL, 4 ends  FAIL, 1 end  PASS         PASS
Sign-off minus global route            -1.5 to     -1.7 to      -5.7 to       -4.0 to      -2.4 to       -0.4 to      -5.5 to      -11.5 to
                                       +54.9 ps    +48.5 ps     +46.0 ps      +56.7 ps     +65.7 ps      +62.5 ps     +47.8 ps     +51.4 ps
Mean, 99th percentile                  +8.8, +36.4 +9.7, +46.8  +2.7, +28.8   +6.6, +43.3  +7.2, +36.7   +10.1, +43.6 +10.6, +38.5 +9.1, +23.9
Lane 0 read return registers, farthest +54.9 ps    +48.4 ps     -0.1 ps       +1.8 ps      +14.8 ps      +5.2 ps      +43.3 ps     none listed
Other lanes, farthest                  +10.9 ps    +8.1 ps      +5.6 ps       +0.5 ps      +8.9 ps       +7.2 ps      +5.1 ps      +4.7 ps
Other endpoints, farthest              +36.7 ps    +48.5 ps     +46.0 ps      +56.7 ps     +65.7 ps      +62.5 ps     +47.8 ps     +51.4 ps
Farthest endpoint                      port_data   entry_wide_a compare_valid entry_wide_a compare_valid under_limit  chunk_ready  compare_valid
                                       [21]        [1][29]      _ways[0]      [3][37]      _ways[2]      [1]                       _ways[0]
Sign-off setup at SS                   +83.0 ps    +113.9 ps    +91.2 ps      +100.3 ps    +49.0 ps      +81.2 ps     +86.3 ps     +107.6 ps
====================================== =========== ============ ============= ============ ============= ============ ============ =============

The runs are those of the floorplan zones record: release 1.1's layout, the unbounded and bounded builds of commit d1b0471 and of its second draw, and the unbounded and bounded builds of commit 63d5000. With the boxes, lane 0's registers come within 6 ps of sign-off in every run, and at 63d5000 none of them is among the 500 worst (``port_data[21]`` in *Lane boxes*: +115.1 ps on the global routes, +112.6 ps at sign-off). In the three paths that were traced, the port buffer drives at most 3.1 um of wire, and three or four hold cells follow it. Unbounded, lane 0 came to +43.3 to +54.9 ps in three of the four builds.

The figure as a whole did not follow, because deep paths of other units lie as far from sign-off as lane 0 did, and in the second draw they missed the target with and without the boxes. Each of them crosses 17 to 23 cells and 1,000 to 1,140 ps of logic and wire, and the estimate's excess of a few percent a stage adds up over that depth, most of it where an ``x1`` or ``x2`` cell drives a long or heavily loaded net:

- *Unbounded 2*, ``u_iotlb.compare_valid_ways[0..3]`` from ``inval_state[0]``, +62.1 to +65.7 ps. The data path reads 67.0 ps slower on the global routes, 9.5 to 12.7 ps of it at each of three inverters on 12.9 to 22.2 fF (``_055034_``, ``rebuffer2388``, ``rebuffer4424``, against 11.1 to 16.9 fF extracted).
- *Lane boxes 2*, ``u_line_tracker.under_limit[1]`` from the streamer's ``alloc_pointer[0]``, +62.5 ps. The data path reads 59.6 ps slower, up to 14 ps at an ``AO32x1`` on 6.3 against 4.6 fF.
- *Lane 0 box*, the streamer's ``entry_wide_a[0..3][37]`` from the IOTLB's ``slot_ctx[3][4]``, +56.0 to +56.7 ps. The IOTLB's compare set the figure in *Lane boxes* (+46.0 ps) and *Lane boxes at 63d5000* (+51.4 ps) as well, and the write datapath's ``chunk_ready`` in *Unbounded at 63d5000* (+47.8 ps).

.. code-block:: text

                                          global  sign-off
   u_iotlb.inval_state[0]$_DFFE_PP_/CLK    294.5     284.7
   _055034_/Y   (INVx2, 22.2 / 16.9 fF)    422.4     401.2
   rebuffer2388/Y (INVx2, 12.9 / 11.1 fF) 1026.7     980.6
   rebuffer4424/Y (INVx2, 13.4 / 11.1 fF) 1108.4    1048.7
   compare_valid_ways[2]$_DFF_P_/D        1433.0    1356.2
   slack                                    30.3      96.3

In these paths the clocks cancel to within 2.5 ps. Both failing layouts passed sign-off's slack group (setup +49.0 and +81.2 ps), so the miss is one of estimation, not of timing.

What else would change it
-------------------------

- The boxes take out lane 0's long port wires, which gave up to +55 ps. A stronger port buffer would also have done it, and these ``HB1xp67`` buffers were still in place in release 1.1's final layout.
- The deep paths gather the estimate's excess wherever a weak cell drives a long net. Repair on the global routes could size up or buffer the drivers of long nets (``repair_design -max_wire_length``, or a driver size floor for nets above a length), which would act on both mechanisms. The final layouts of *Release 1.1*, *Lane boxes* and *Unbounded 2* hold 735 to 899 nets of 40 um or more driven by an ``x1`` or smaller cell. This was not tried, because it changes the global-route stage, which this record does not own.
- A scaling of the layer values that removes the estimate's 5.5% excess of wire capacitance over extraction (run record *Global-route timing against sign-off*), as ``make refit`` does from a routed block, would shorten the distance of every deep path in proportion. That record left the fit alone because it only scales the result, and scaling is the part that these paths gather. It was not tried here.

Power recovery
--------------

Release 1.2 recovers power above the stage margins after the tree and on the global routes (run record *Spare cells*). With recovery free to make cells smaller, the figure reached +64.3 ps on the layout of commit 6e55f43, at eight ``u_line_streamer.entry_wide_a`` endpoints whose paths end in an ``OA332x1``, an ``AND3x1`` and an ``INVx1`` that recovery had made RVT and small. The first of them read 21 ps slower on the global routes than on sign-off's parasitics, for a load of 2.5 against 1.9 fF. That is the mechanism of this record, a weak driver turning the estimate's excess of load into delay, and recovery had put it on deep paths. With recovery kept to threshold swaps and every cell's size kept, the figure came to +42.5 ps (mean +6.6 ps, 99th percentile +28.5 ps) in the variant run, the best since release 1.1, and the release keeps that flow. Its whole sign-off gives the release's figure (run record *Seventh whole sign-off, release 1.2*).

Unchecked and open
------------------

- The target failed in two of the eight layouts (*Unbounded 2*, 4 endpoints beyond 60 ps; *Lane boxes 2*, 1 endpoint). Release 1.1 passed on its draw of the placer. The lane boxes do not change that, and the target is open until the global-route stage or the estimate changes.
- Every figure here comes from the copy of the check with the exported DEF as its layout test, which the committed check now also accepts. ``make targets-correlation`` on a whole sign-off of these layouts was not run.
- The correlation was measured once for each setting and draw. Its farthest endpoint moved from +54.9 to +48.5 ps between the release layout and the unbounded build, whose global placement is the same and whose spare clusters are new, and by 17 ps between the two unbounded draws.
- That the lane 0 wires extract low because they have few neighbours was not measured here. It rests on the earlier record's finding.
- Only the setup slack at SS was compared, as the target asks. Hold and the other corners were not.
