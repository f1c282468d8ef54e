Hand-off views
==============

The views were written again with ``make views THREADS=2`` from the final database of the fourth whole sign-off run (commit 18ac707, run record *Fourth whole sign-off*), and every one was read back once with ``make views-check``, as an integrator would read it: the abstract as text, the netlist and the timing models in the open static timer (``sta``), and the GDS in KLayout. The layout and sign-off's own figures are those of the fourth run. Nothing in the layout changed.

Constraints
-----------

The constraint copies in ``build/views/constraints/`` sourced the sign-off command's helper by its path on the build machine, ``/opt/signoff/sdc.tcl``, so that an integrator could not read them. ``flow/views.tcl`` now writes one file for each mode and corner, ``bathinda_dma_{func,shift}_{ss,tt,ff}.sdc``, with the files that the mode sources written in line and every port delay resolved to a number from the clock's edge at the block's pin. The helper's reference pin is the port register nearest the mean arrival, and a port delay counts from its late arrival for setup at inputs and hold at outputs, and from its early arrival otherwise, so the files take those two arrivals. A session of the source constraints confirmed the rule: the cmd_valid input delay of 560 ps started at 255.18 ps in setup and at 220.29 ps in hold at SS. At SS the func file reads::

    # clk reaches its port registers at a mean of 237.74 ps; the delays count from
    # u_write_datapath.chunk_fifo[1][55]$_DFFE_PP_/CLK at 220.29 ps early and 255.18 ps late.
    set_input_delay -clock clk -max 1065.18 $line_inputs
    set_input_delay -clock clk -min 220.29 $line_inputs
    set_output_delay -clock clk -max 589.71 $line_outputs
    set_output_delay -clock clk -min -255.18 $line_outputs

The constraints under ``constraints/`` are unchanged, and make still reads them. The timing model is now written from the func file without its driving cells, in a session of its own, and that copy stays in ``build/views_work/``. With a number in place of the reference pin, an output path no longer gets the common-path credit between its register and the reference register (9.1 ps on cpl_valid at SS), so the stand-alone files are that much stricter at the outputs.

Netlist and parasitics
----------------------

``scripts/check_views_timing.tcl`` reads the kit's Liberty of the corner, ``bathinda_dma.v``, the corner's SPEF and the stand-alone constraints of each mode, with no other file, and compares the worst slacks with sign-off's figures of the same mode and corner. The files read without an error, so they need no helper. Every loaded net has parasitics; the 731 drivers that the timer lists without them drive nets that nothing reads (689 unused carry outputs of full adders and 42 unused read bits of the IOTLB macros).

===== ====== =========================== ==========================
Mode  Corner Setup WNS, views / sign-off Hold WNS, views / sign-off
===== ====== =========================== ==========================
func  SS     +128.7 / +129.8 ps          +26.5 / +27.1 ps
func  TT     +210.6 / +211.2 ps          +16.6 / +16.5 ps
func  FF     +253.1 / +253.4 ps          +8.7 / +8.5 ps
shift SS     +904.4 / +905.2 ps          +26.5 / +27.1 ps
shift TT     +1019.8 / +1020.0 ps        +16.6 / +16.5 ps
shift FF     +1083.9 / +1083.8 ps        +9.4 / +8.5 ps
===== ====== =========================== ==========================

The limit is 2 ps, and the largest difference is 1.2 ps. The views' SPEF comes from the flow's own extraction with the kit's rules, not from sign-off's run, and single nets differ by a few percent between the two: ``clk`` has 106.0 against 109.0 ohm and ``mmu_clk`` 3.99 against 3.60 fF. The three SPEF files of the views differ from each other only in the rounding and order of a few resistor entries.

Timing models
-------------

``scripts/check_views_liberty.tcl`` reads each model with the kit's Liberty of its corner, checks its pins against the netlist's ports and its arcs, then wraps it in a top with the same ports, times the top with the corner's func file and propagated clocks, and compares the slack at each of the 1,719 data port bits of the three interfaces with the netlist's slack from the run above. Each model has all 1,757 pins with the netlist's directions; both clocks have their tree delay, pulse width and period arcs; every data input has setup and hold arcs to its interface's clock, and every data output a clock-to-output arc.

====== ============================ ============================ ============================
Corner Most optimistic (model       Most pessimistic, setup      Most pessimistic, hold
       minus netlist)
====== ============================ ============================ ============================
SS     +0.4 ps                      -7.6 ps (``line_wr_be[41]``) -18.3 ps (``mmu_req_ready``)
TT     +0.5 ps                      -3.9 ps                      -12.8 ps
FF     +0.5 ps                      -3.0 ps                      -9.8 ps
====== ============================ ============================ ============================

The tolerance is 1 ps of optimism and 20 ps of pessimism at every port, because a model that reads better than the block hides a miss at the top, while one that reads worse only costs margin. Over the inputs and the outputs of each interface the median lies within 1.2 ps of zero, except for the MMU outputs' hold (-4.6, -2.6 and -1.6 ps at SS, TT and FF) and the single ports ``cmd_ready`` and ``cpl_ready`` (down to -5.6 ps). A few of the SS examples::

      port                   setup     model  change      hold     model  change
      cmd_valid              187.3     181.9    -5.4      78.6      75.4    -3.3
      cpl_valid              206.2     204.6    -1.7     117.3     117.1    -0.2
      line_rd_data[0]        216.2     216.2    -0.0      59.1      59.1    +0.0
      line_wr_data[0]        154.1     153.7    -0.4      93.1      92.3    -0.8
      mmu_req_valid          320.2     315.8    -4.4     169.8     157.9   -11.9
      mmu_rsp_ppn[0]         729.8     730.2    +0.4      49.8      49.2    -0.6

Two findings from trial sessions at SS go into the integration notes. With the block's 5% derate left off the top, the outputs read up to 32 ps better on the model than on the netlist, while the inputs read at most 1.4 ps better: the model's setup and hold arcs carry the derate, its clock-to-output and tree-delay arcs do not. With ideal clocks at the top, the timer takes the model's tree delay off its arcs (217.5 ps at cmd_valid), as if the block's registers were clocked at the ideal edge, so ideal and propagated timing of the top differ by about the block's latency.

Abstract
--------

``scripts/check_views_lef.tcl`` reads ``bathinda_dma.lef`` line by line. The macro is 240.84 x 121.50 um, the final DEF's die. All 1,757 port bits have a pin on their planned edge and layer: 1,350 on the south edge (line port) and 36 on the north edge (clocks, resets, scan) on M5, 240 on the west edge (command and completion) and 131 on the east edge (MMU port, ``mmu_clk``, ``mmu_rst_n``) on M4. ``VDD`` and ``VSS`` have 22 M9 straps each. Obstructions cover the whole block on M1 to M9 and on the six threshold-implant layers.

GDS
---

KLayout read ``build/gds/bathinda_dma.gds`` with the top cell ``bathinda_dma`` of 240.84 x 121.50 um. The three register-file cells, ``fakeregfile_128x64`` (8 references), ``fakeregfile_64x64`` (8) and ``fakeregfile_32x46`` (4), are empty, as the kit has no layout for them. The integration notes say what the integrator merges there.

Tests of the checks
-------------------

Each check was run once on a bad input, made as a copy under ``/tmp``, and failed. The constraint writer of ``flow/views.tcl`` resolves only port delays that stand as commands of their own, and it stopped on a copy of the constraints with one port delay inside a loop:

====================== ======================================================== ==========================================================
Check                  Bad input                                                Result
====================== ======================================================== ==========================================================
Abstract               ``cmd_valid`` moved to the east edge                     FAIL, not on the west edge on M4
Abstract               A ``SYMMETRY`` line added to the macro                   FAIL, unread line 12
Abstract               M3 obstruction cut to half the block                     FAIL, 49.38% covered on M3
Abstract               No LEF                                                   FAIL, no file
Netlist and SPEF       SPEF without one loaded net                              FAIL, 1 driver of a loaded net without parasitics
Netlist and SPEF       TT constraints in place of the SS ones                   FAIL, setup -49.1 ps and hold -28.9 ps from sign-off
Netlist and SPEF       No SPEF                                                  FAIL, no file
Timing model           Setup arc of ``cmd_valid`` removed                       FAIL, arc missing and the port untimed on the model
Timing model           FF model in place of the SS model                        FAIL, 3,161 slacks beyond the tolerance
Constraint writer      A port delay with the helper's arrival inside a loop     Stops: cannot resolve a port delay
====================== ======================================================== ==========================================================

Not checked
-----------

The GDS was read but not run through DRC or LVS here; the fourth whole sign-off did that on the same file. The shift-mode constraints were compared with sign-off only through the worst slacks; the model covers func mode only, as before. The netlist keeps the physical-only tap cells, which the timer reads as black boxes. The views' parasitics are the flow's extraction, not sign-off's; the difference stayed within 1.2 ps of slack.

Since the fifth whole sign-off, ``make signoff`` writes the views from sign-off's parasitics, because on that layout the router's extraction put shift-mode setup 3.1 ps from sign-off's, over the 2 ps limit. The run record *Fifth whole sign-off* gives the read-back of those views.
