Clock tree margin, hold margin and clock transition
===================================================

The flow ran as ``make eco THREADS=4`` on commit 7543b20, from synthesis to the final layout (``final.def`` sha256 ae79ed5f), and the sign-off command checked it with ``signoff run signoff/bathinda_dma.toml --only slack,clocks,electrical -j 4 --out build/signoff/slack``. Three changes went in: the clock tree stage keeps its slack, global routing pads hold to a margin measured against sign-off, and the constraints set a clock-path transition limit that the tree is built to and a script checks. The layout before is that of ``2026-12-26-fourth-signoff`` (commit 18ac707). Trials on its placed database, and two runs before the last, are described where they decided something.

Stage margin after the clock tree
---------------------------------

In the fourth sign-off run, setup WNS at the slow corner fell from +201.9 ps after placement to +65.6 ps after the tree. The worst endpoints after the tree, with the same endpoints after placement and after each step of the tree stage (``scripts/check_margin.tcl`` timing, trial databases written between the steps)::

     placed   tree  setup repair  hold repair  path
     +254.9  +208.8    +164.6       +65.6      line_req_ready -> u_line_streamer.u_request_port.out_valid
     +253.0  +250.9     +99.1       +99.1      u_cmd_decoder.u_port.head_lane[0] -> u_cmd_decoder.first_length_ok
     +219.5  +149.0    +117.6      +117.6      u_line_streamer.u_request_port.head_lane[0] -> line_req_tag[2]

The 136 ps have three causes, in this order:

* The tree itself costs the port paths 50 to 70 ps, because port budgets count from the early arrival of the reference register while the port register launches on its late arrival, the derates act on about 250 ps of latency with only the first two levels in common, and the tree stage adds the port buffers (43 ps at an output). Register-to-register paths lose a median of 11 ps. WNS went from +201.9 to +149.0 ps. Paths into macros, clock gate enables and paths from the reset synchronizers all kept over +340 ps.
* Setup repair ran on a block that met the 60 ps margin (``RSZ-0098 No setup violations found``) and still traded slack for area and leakage: ``Resized 6134 instances: 806 up, 0 up match, 2140 down, 3188 VT``. Twelve cells of the command decoder's chain went from LVT to RVT, and the output buffer of ``line_req_tag[2]`` became an HB1xp67 delay cell. WNS fell to +99.1 ps.
* Hold repair kept only the stage margin of 60 ps as its setup floor. After the tree hold missed by 37.6 ps at SS and 30.4 ps at FF, at the line port's input registers among others, for the same derate reason. At ``line_req_ready`` the short branches (``entry_valid[1]``, ``sent_valid``) missed at FF, and the repair put an HB2xp67 (60.1 ps) on the shared input net and an HB1xp67 (35.9 ps) on the long branch, down to +65.6 ps.

The stage now repairs setup only when the slow corner misses its margin, and hold repair may not take setup slack below the worst slack before it (``flow/cts.tcl``). On the fourth run's placed database the stage then ends at +149.0 ps with 2,327 hold cells, against 2,371, and hold at 10.0 ps at FF. In the final run the constraint change below gave a new placement (+174.6 ps), and the stage log reads::

    Clock tree: slow before repair, setup 117.4 ps (TNS 0.0), hold -40.8 ps (TNS -20155.8)
    Clock tree: setup 117.4 ps meets the margin of 60 ps; no setup repair
    Clock tree: repairing hold with a margin of 10 ps, keeping setup at 117.4 ps
    [INFO RSZ-0032] Inserted 2272 hold buffers.
    Clock tree: slow setup 117.4 ps (TNS 0.0), hold 24.4 ps (TNS 0.0)

The worst endpoints after the tree are now line port outputs, which lose only the tree's own share::

     placed   tree   path
     +174.6  +117.4  u_write_datapath.entry_addr[0][48] -> line_wr_addr[48]
     +177.3  +120.0  u_write_datapath.entry_addr[0][54] -> line_wr_addr[54]
     +274.1  +128.4  scan_en -> u_staging_buffer.g_lane[0].u_write_gate.u_cell/SE

The third row is the next limit. ``scan_en`` carries a delay against ``mmu_clk`` in the flow constraints, and its paths to ``clk`` registers are bounded by ``set_max_delay -ignore_clock_latency``. The input delay still counts from the ``mmu_clk`` reference register, so these paths lose about 145 ps after the tree. Both sign-off modes hold ``scan_en`` constant, so only the flow sees these paths.

Hold margin
-----------

The ECO stage of the fourth run mended a 3.9 ps miss at FF with 84 cells. Hold slack on the global routes (``8_grt.odb``, ``estimate_parasitics -global_routing``, flow constraints) was compared endpoint by endpoint with the sign-off command's own per-endpoint hold slack (``timing/MODE/CORNER/sta.tsv``, worst of func and shift) on the layout before any ECO. Where a run had an ECO, the sign-off command ran with ``--only slack`` on a DEF of its filled layout. The layouts are the fourth run's (margin 10 ps), a trial on its placement with the new tree and limit (margin 10 ps), run 1 (margin 15 ps) and the final run (margin 15 ps, hold repaired again after the design rules). The table gives the step, global route minus sign-off, over the 500 endpoints with the least sign-off hold slack:

=========== ====== ================ ========= =========================
Layout      Corner 99th percentile  Largest   Largest at
=========== ====== ================ ========= =========================
Fourth run  FF     +4.7 ps          +14.2 ps  ``port_data[3]``
Fourth run  TT     +5.8 ps          +13.2 ps  ``port_data[3]``
Fourth run  SS     +6.2 ps          +26.4 ps  ``port_data[3]``
Trial       FF     +2.0 ps          +13.8 ps  ``port_data[44]``
Trial       TT     +2.2 ps          +4.0 ps   ``under_limit[10]``
Trial       SS     +2.8 ps          +5.1 ps   ``under_limit[10]``
Run 1       FF     +7.1 ps          +8.8 ps   ``port_data[34]``
Run 1       TT     +3.7 ps          +6.4 ps   ``chunk_fifo[3][54]``
Run 1       SS     +5.9 ps          +12.1 ps  ``port_data[15]``
Final run   FF     +3.9 ps          +9.0 ps   ``port_data[71]``
Final run   TT     +3.6 ps          +5.6 ps   ``chunk_fifo[3][54]``
Final run   SS     +4.5 ps          +8.0 ps   ``entry_valid[1]``
=========== ====== ================ ========= =========================

At the endpoint that the fourth run's ECO mended, ``u_read_datapath.port_data[32]``, global routing read +10.3 ps at FF and sign-off -1.6 ps, a step of 11.9 ps. The global routes gave the wire from its input buffer, an HB1xp67 delay cell, 11.1 fF against 6.9 fF extracted, which accounts for 10.8 ps of the step. The largest step at FF in every layout is at one of these line port input registers. The margin is therefore the largest step at FF, 14.2 ps, rounded up to 15 ps, in ``::tech_margin_hold_ps``. At 15 ps the global route stage adds about 3,700 hold cells, where it added about 900 at 10 ps.

Run 1 still needed an ECO (45 cells for 3 endpoints). Its ECO endpoints had sat under the margin on the global routes already: ``port_data[15]`` at +1.1 ps, ``port_data[19]`` at +1.6 ps and an IOTLB macro input at -0.2 ps at FF. The design-rule repair that follows the hold cells had resized them. In a trial that timed each step, hold at FF went from +15.0 ps after the hold cells to 0.0 ps after the design rules, and back to +15.0 ps after a second hold repair.

The global route stage now repairs hold once more after the design rules (58 cells), and the ECO stage finds nothing::

    Global route: after repair fast, setup 231.8 ps (TNS 0.0), hold 14.6 ps (TNS 0.0)
    ECO: before repair fast, setup 234.6 ps (TNS 0.0), hold 12.2 ps (TNS 0.0)
    ECO: nothing to repair; wrote the filled layout as build/pnr/final.odb, final.def and final.v

Clock transition
----------------

The specification derives a limit of 50 ps at every pin of the clock trees and every corner from the clock cells at SS, and ``constraints/clocks.sdc`` sets it for both modes. The tree builder takes it as its aim, 38.5 ps at the registers by its own report. On the fourth run's placement it built 706 buffers with the limit, where it had built 661 without. ``scripts/check_clock_slew.tcl`` now walks both trees and measures every pin with sign-off's parasitics. The 31.1 ps of the fourth run is the sign-off command's figure at TT for register clock pins (``slew/func/TT``). The script reads the same 31.1 ps there, but its gates and leaf buffers reached 59.5 ps at SS:

======== ========= =============== =============== =============== ======
Corner   Kind      Before, func    After, func     After, shift    Count
======== ========= =============== =============== =============== ======
SS       gates     59.5 ps         44.8 ps         44.8 ps         96
SS       buffers   58.6 ps         43.1 ps         43.1 ps         1,090
SS       registers 40.9 ps         40.6 ps         40.6 ps         17,505
SS       macros    29.9 ps         28.6 ps         28.6 ps         40
SS       ports     41.7 ps         16.0 ps         16.0 ps         2
TT       all       44.0 ps, gate   34.5 ps, gate   34.5 ps, gate
FF       all       37.3 ps, gate   30.6 ps, buffer 30.6 ps, buffer
======== ========= =============== =============== =============== ======

The worst pin after the change is the clock input of the line tracker's entry gates (``u_line_tracker.g_entry[0].u_gate.u_cell/CLK``). The before column was measured in func mode only, and fails the new limit with 17 pin-corner pairs over. The script failed as it should on three bad inputs: a constraint copy with a 40 ps limit (77 pin-corner pairs over in each mode), a copy with no clock-path limit, and the sign-off run of the fourth run's ``final.def``.

Results
-------

================================================ ============================= =============================
Figure                                           Fourth sign-off run           This run
================================================ ============================= =============================
Setup WNS after placement, SS                    +201.9 ps                     +174.6 ps
Setup WNS after the tree, SS                     +65.6 ps                      +117.4 ps (+149.0 ps on the
                                                                               fourth run's placement)
Setup WNS on global routes after repair, SS      +117.4 ps                     +76.5 ps
Hold on global routes after repair, SS / FF      +25.4 / +10.0 ps              +30.3 / +14.6 ps
ECO stage                                        84 cells, 3.9 ps miss at FF   nothing to repair
Setup slack, func, SS / TT / FF                  +129.8 / +211.2 / +253.4 ps   +99.7 / +200.7 / +250.6 ps
Hold slack, func, SS / TT / FF                   +27.1 / +16.5 / +8.5 ps       +26.5 / +18.0 / +12.2 ps
Setup slack, shift, SS                           +905.2 ps                     +881.2 ps
Clock latency, skew, port skew (sign-off)        238.5, 22.7, 9.1 ps           253.0, 26.4, 7.4 ps
Clock-pin slew at TT (sign-off), any tree pin SS 31.1 ps, 59.5 ps              32.4 ps, 44.8 ps
Hold cells after the tree, global routes         2,371, 884                    2,272, 3,726
Cells (no fill, decap or tap), cell area         75,927, 12,391 um2            78,762, 12,525 um2
================================================ ============================= =============================

Sign-off's slack, clocks and electrical checks passed in both modes at SS, TT and FF. ``make targets-margin-place targets-margin-cts`` passed (+174.6 ps, +117.4 ps), and ``make targets-clock-slew`` with ``TARGET_SIGNOFF_DIR=build/signoff/slack`` passed in both modes. Because the placement changed, ``make scan-shift`` ran again and shifted a pattern through all 16 chains (``SCAN PASS``), and ``make equivalence`` proved the placed netlist equal to the RTL.

Setup at sign-off fell by 30 ps, because the global route stage's setup repair also trades slack above its own margin for area. It took the slow corner from +94.3 to +76.5 ps on the global routes (``Resized 2597 instances: 570 up, 0 up match, 954 down, 1073 VT``). A trial with that repair run only below its margin ended global routing at +96.8 ps, which was not put in. The clock-path limit in the flow constraints also changed the timing-driven global placement, so the placement differs from the fourth run's and ends 27 ps lower.

Not run or not checked: the whole sign-off, the GDS and the hand-off views, the correlation and layer targets, and the DRC deck (the router reported no violations). The hold margin rests on three layouts and was checked on this one. The flow does not time TT.

.. figure:: 2026-12-26-clock-tree-margin.png

   Routed and filled layout of this run (``make picture PICTURE_DEF=build/pnr/final.def``).
