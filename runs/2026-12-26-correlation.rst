Global-route timing against sign-off
====================================

The specification's target holds the slack of the 500 worst setup endpoints after global routing within 60 ps of their sign-off slack with extracted parasitics. On the layout of the fourth whole sign-off one endpoint missed it, cmd_ready at 60.5 ps. This run takes the port gates of the core reset off the flip-flops' reset tree, times the global-route endpoints from the routed clock tree and lists each endpoint once. The farthest endpoint now lies 41.9 ps from sign-off.

``make eco THREADS=4`` rebuilt the layout from detailed placement at commit ee322e2. ``signoff run signoff/bathinda_dma.toml --only slack -j 4 --out build/signoff/slack`` timed it, and ``make targets-correlation SIGNOFF_SPEF=build/signoff/slack/parasitics/SS.spef`` at commit 0ea4bc4 compared the two. The figures before come from the layout of the fourth whole sign-off (commit 18ac707) and that run's parasitics, measured again with the check of commit 2364ebf.

Results
-------

=========================================== ================================ ================================
Figure                                      Fourth sign-off layout           This run
=========================================== ================================ ================================
Endpoints compared                          497 of 500, 3 listed twice       500 of 500
Sign-off minus global route                 -31.2 to +60.5 ps                -2.4 to +41.9 ps
Endpoints beyond 60 ps                      1 (cmd_ready)                    0
Mean, median                                +1.5, +0.2 ps                    +9.4, +12.5 ps
1st, 5th, 95th, 99th percentile             -21.5, -4.6, +13.1, +29.7 ps     -1.5, -0.5, +17.2, +26.3 ps
cmd_ready, global route and sign-off        154.0, 214.5 ps                  219.2, 252.1 ps (not in the 500)
Setup WNS after placement, after the tree   +201.9, +65.6 ps                 +199.6, +84.0 ps
Setup WNS after global-route repair         +117.4 ps                        +142.8 ps
Setup slack, func, SS / TT / FF             +129.8 / +211.2 / +253.4 ps      +154.4 / +229.8 / +264.3 ps
Hold slack, func, SS / TT / FF              +27.1 / +16.5 / +8.5 ps          +27.9 / +16.0 / +7.5 ps
Setup slack, shift, SS                      +905.2 ps                        +879.0 ps
Hold buffers at the tree, global route      2,388, 884                       2,568, 1,164
Cells new or resized by the ECO stage       84                               71
Cells, cell area                            75,927, 12,391 um2               76,074, 12,399 um2
Routed wire, routing violations             561,946 um, 0                    560,204 um, 0
=========================================== ================================ ================================

The endpoints by sign-off minus global-route slack, in 10 ps bins:

============== ================= ==========
Bin (ps)       Fourth sign-off   This run
============== ================= ==========
-40 to -30     2                 0
-30 to -20     8                 0
-10 to 0       230               42
0 to +10       219               178
+10 to +20     20                263
+20 to +30     14                13
+30 to +40     2                 3
+40 to +50     0                 1
+50 to +60     1                 0
+60 to +70     1                 0
============== ================= ==========

The check's last lines on this run::

    Correlation: mean +9.4 ps, p1 -1.5, p5 -0.5, p25 +2.2, p50 +12.5, p75 +14.6, p95 +17.2, p99 +26.3 ps
    PASS correlation: 500 of 500 endpoints compared, sign-off minus global route -2.4 to +41.9 ps, 0 beyond 60 ps; 0 missing, 0 untimed, 0 repeated, 0 unread lines

and the sign-off command's::

    PASS  slack        39 of 39 items passed, 397 s
    figures: period_ns=1.25 setup_slack_ns=0.15442 hold_slack_ns=0.007481

The farthest endpoints are now mmu_req_valid (+41.9 ps) and mmu_rsp_ready (+39.8 ps), whose paths from ``mmu_rst_n`` cross the MMU port enable, and inputs of the command decoder (+34.8 ps and less).

Cause
-----

On the fourth sign-off's layout the port gates of the core reset sat deep in the reset tree. Timing-driven placement and repair buffer the core reset for the synchronous resets of about 17,000 flip-flops, and they hung the AND gates of cmd_ready and cpl_valid behind four of these buffers, with 3 to 9 loads and 16 to 30 fF each. The global-route estimate put the wire capacitance of these four nets 14 to 45% above extraction, and that of the first three nets from ``rst_n`` 63 to 70%, because they are long wires with few neighbours. Each of the twelve stages lost 1 to 12 ps::

                        global  sign-off
    load_slew8090/Y      100.7      86.1
    _072127_/Y           188.9     167.7   reset multiplexer
    rebuffer2334/Y       268.6     240.6   INVx6, 9 loads, 29.6 against 23.9 fF
    rebuffer3273/Y       336.4     296.3   BUFx3, 9 loads, 25.5 against 19.6 fF
    rebuffer2372/Y       410.6     361.0
    output7129/Y         536.5     475.1   cmd_ready, 61.4 ps apart

The global routes are not longer than the detailed wires. The router's total (GRT-0018, 723,646 um) adds one gcell of 0.57 um to each wire piece, 171,000 um in all. Its table by layer gives 552,676 um, and the guides measured from gcell centre to gcell centre give 552,858 um, 1.6% under the 561,946 um of detailed wire, with no net more than 8.4 um longer. So neither the gcell size, the overflow rounds nor the M5 blockages over the macro pin columns lengthen the routes. The layers differ: the global routes hold 45,698 um on M7 and 54,096 um on M2, where the detailed wires hold 17,552 and 83,982 um. The estimate after global routing (``estimate_parasitics -global_routing``) gives 96.4 pF of wire against 91.3 pF extracted (+5.5%) and 2.4% less resistance. Against the centre-line routes it counts 4 to 6% more capacitance on nets of up to four pins and 12 to 13% more on nets of ten pins and more. Long wires with few neighbours also extract well below the fitted layer capacitance, such as the M4 wires of net5427 along the north edge and net6635 along the south edge, 54% and 37% below. This excess is the likely cause of the mean of +9 ps. It was left as it is, because a fit of the layer values to the global routes would only scale the result.

Two faults of measurement added to the spread. The port budgets count from the register nearest the mean clock arrival, which the constraints pick as they are read, and the stage read them before any wire was estimated. On this layout that register lay 9.3 ps after the routed tree's mean at SS (6.4 ps at FF), and on the fourth sign-off's 1.4 ps. The stage also wrote the outputs that ``rst_n`` reaches once for each path group, and the check compared the better slack with sign-off's worst.

Fix
---

Placement now gives the five reset-gated handshake outputs a branch of their own. It finds the net that all five gates reach through buffers and inverters nearest the reset multiplexer, adds an inverter (cmd_ready, cpl_valid) and a buffer (the three line port gates) beside the multiplexer, moves the gates' reset pins onto them and marks the multiplexer's net do-not-touch, so that repair buffers each branch alone. The branches held to the final layout, where the buffer drives the three line port gates and the inverter reaches the other two through two inverters that repair added across the die. The RTL is unchanged, and the placed netlist is equivalent to it (``make equivalence``). The floorplan and scan check passes 13 of 13.

The global-route stage reads the constraints again before it writes the endpoints, so that the port budgets count from the routed tree's mean as sign-off's count from its extraction, and it keeps each endpoint's worst slack. Its repair keeps the first reading (see the trials below). It prints the route length by layer, 550,286 um on this run. The check prints the mean, percentiles and bins, and fails on an endpoint listed twice. On the fourth sign-off's endpoint file it reads 3 repeated endpoints and fails.

Each change was judged on the global-route database and then routed:

================================================== ==================== ========== ===================
Layout and endpoint file                           Sign-off minus GR    Beyond 60  Sign-off setup, hold
================================================== ==================== ========== ===================
Fourth sign-off, as written                        -31.2 to +60.5 ps    1          +129.8, +8.5 ps
Fourth sign-off, once each, constraints re-read    -32.2 to +61.4 ps    1          +129.8, +8.5 ps
Branch, first pick                                 -11.5 to +48.1 ps    0          +154.4, +7.5 ps
Branch, constraints re-read before repair          -4.0 to +68.2 ps     1          +95.6, +7.4 ps
Branch, constraints re-read for the endpoints      -2.4 to +41.9 ps     0          +154.4, +7.5 ps
================================================== ==================== ========== ===================

Read again before repair, the new pick moved the port budgets. Repair then resized 3,265 cells and ended at +62.0 ps of setup instead of +142.8 ps, and hold repair added 1,674 buffers, 510 more, 472 of them at the input ports. The farthest endpoint, ``u_cmd_decoder.limit_taken``, is reached from ``rst_n`` through eight buffers of the reset tree and lay 68.2 ps from sign-off. This was not kept. With the first pick, the ECO stage mended the input ports' hold on extracted wires with 69 buffers and 2 resized cells (from +0.9 to +8.5 ps at FF, starting at the input path to ``u_read_datapath.port_data[44]``).

Unchecked and open
------------------

The check times sign-off's parasitics in the layout tool, as the flow does. Sign-off's own timer counts an output's budget from the reference register's late arrival, where the layout tool takes its early arrival plus the pessimism removal, so sign-off's slack at the ``clk`` ports is about 25 ps higher (``line_req_addr[57]``: 95.6 against 70.5 ps on the trial that re-read before repair). Timed in OpenROAD on ``final.def`` with the same parasitics and ``constraints/func.sdc``, which gives sign-off's +154.4 ps, this run's 500 endpoints lie +1.2 to +45.8 ps from their global-route slack (mean +29.8 ps), and those of the fourth sign-off -31.3 to +63.5 ps, with cmd_ready and cpl_valid beyond 60 ps.

The final layout has 446 more hold cells than the fourth sign-off's (3,804 against 3,358): 392 more on the scan shift paths from a register to the next scan input, and none on the port branches. A trial with the branch cells in RVT gave 2,410 and 1,025 hold buffers at the tree and the global route, so the count follows the placement that repair reaches rather than the branch itself.

The MMU port enable gates mmu_req_valid and mmu_rsp_ready in the same way, from two reset synchronizers, and was not given a branch. On the fourth sign-off's layout the ECO stage put a delay cell in place of ``line_wr_ready``'s input buffer, which set eight endpoints 22 to 32 ps below their global-route slack. On this run the ECO stage changed 71 cells and no endpoint lies below -2.4 ps.

Only the sign-off command's slack group ran on this layout. Its DRC, LVS, electrical, clock and power checks, the target scripts other than the two margins and the correlation, and the scan shift were not run. The RTL did not change, so the bench was not rerun.

.. figure:: 2026-12-26-correlation.png

   Routed and filled layout of this run (``make picture PICTURE_DEF=build/pnr/final.def``).
