Targets outside sign-off
========================

The sign-off command does not measure six of the targets in the requirements, Targets, nor the reset paths of scan capture, and it does not list the clock gates' enables apart. The scripts below measure them, each on the file that holds the figure. They judge the final layout in ``build/pnr`` with the parasitics of a sign-off run of that layout, and the checks of the stages before routing read those stages' databases in the same folder. Each prints ``PASS``, ``FAIL`` or ``SKIP`` lines with its figure. It ends non-zero on a miss, and also when an input is missing or a line of it cannot be read.

Running the checks
------------------

The layout is built at 900 MHz, and the 800 MHz grade is signed off on the same layout. ``make signoff`` runs sign-off on ``signoff/bathinda_dma_900.toml`` and then on ``signoff/bathinda_dma.toml`` (800 MHz), into ``build/signoff/bathinda_dma_900`` and ``build/signoff/bathinda_dma``. It then writes the hand-off views of both grades with the 900 MHz run's parasitics, checks the floorplan of the final DEF, and runs the project checks on the final layout in two passes:

======== =================================================== ====================================================
Grade    Command                                             Checks
======== =================================================== ====================================================
900 MHz  ``make -k targets scan-shift views-check census     Every target below, the scan shift, the read-back of
         GRADE=900``                                         the views and the census
800 MHz  ``make -k targets-grade views-check GRADE=800``     Clock-path slew, clock-gate enables, capture and the
                                                             read-back of the views
======== =================================================== ====================================================

Every part runs, and make fails at the end if one of them failed.

``GRADE`` is 900 by default, or 800. It selects the constraints that a check reads, by passing it ``SPEED_GRADE``, and the sign-off run whose parasitics and report it reads: ``build/signoff/bathinda_dma_900`` at 900 MHz and ``build/signoff/bathinda_dma`` at 800 MHz. The layout itself is always built with ``SPEED_GRADE=900``, which the Makefile exports to synthesis and the layout stages, so a check at 800 MHz rebuilds no stage.

Only the checks whose figures follow from the constraints run at both grades (``make targets-grade`` and the read-back of the views). The stage margins and the correlation belong to the flow, which builds the layout at 900 MHz, so they are judged at 1.111 ns only (design review, row SG-3). The margin checks read ``constraints/flow.sdc`` at 900 MHz whatever ``GRADE`` is. Run the whole of ``make targets`` at 900 MHz only: at 800 MHz the correlation would compare endpoints timed at 1.111 ns on the global routes with a timing at 1.25 ns, and every ``clk`` endpoint would differ by 139 ps. The census reads the power of the 900 MHz run.

The logs of the grade checks carry the grade in their names (``build/logs/targets_clock_slew_900_func.log``, ``targets_gate_enables_800_shift.log``, ``targets_capture_800_fast.log``), and the read-back of each grade's views writes into ``build/views_check/900`` or ``build/views_check/800``. To run one check alone, give its grade once both sign-off runs exist, for example ``make targets-capture GRADE=800``. A script called outside make needs ``SPEED_GRADE`` in its environment, because the constraints stop without it, and ``TARGET_SIGNOFF_DIR`` (see Settings).

Checks
------

=========================== ============================ ======================================= ==================================================== ==========
Target                      Limit                        Script                                  Reads                                                Grades
=========================== ============================ ======================================= ==================================================== ==========
SLVT share                  At most 32% of cells         ``scripts/check_slvt.tcl``              ``build/pnr/final.odb``                              900
Starting utilization        52%, within 1 point          ``scripts/check_utilization.tcl``       ``build/pnr/1_floorplan.odb``                        900
Margin after placement      Setup WNS at least +150 ps   ``scripts/check_margin.tcl``, place     ``build/pnr/6_place.odb``, ``constraints/flow.sdc``  900
                            at 1.111 ns
Margin after the clock tree Setup WNS at least +60 ps    ``scripts/check_margin.tcl``, cts       ``build/pnr/7_cts.odb``, ``constraints/flow.sdc``    900
                            at 1.111 ns
Pre-route layer R and C     Within 10% of extraction     ``scripts/check_layer_rc.tcl``          ``build/tech/layers.tcl``, ``tech/fitted_rc.csv``    900
Correlation                 500 worst setup endpoints    ``scripts/check_correlation.tcl``       ``build/pnr/8_grt_endpoints.txt``, ``final.odb``,    900
                            within 60 ps                                                         sign-off's ``parasitics/SS.spef``,
                                                                                                 ``constraints/func.sdc``
Clock-path slew             50 ps at every corner        ``scripts/check_clock_slew.tcl``        ``final.odb``, sign-off's ``parasitics/*.spef``,     900, 800
                                                                                                 ``constraints/func.sdc`` and ``shift.sdc``
Capture reset paths         Setup and hold slack of at   ``scripts/check_capture.tcl``           ``final.odb``, sign-off's ``parasitics/*.spef``,     900, 800
                            least 0 at every corner                                              ``constraints/capture.sdc``
Clock-gate enables          Every enable timed, slack at ``scripts/check_gate_enables.tcl``      ``final.odb``, sign-off's ``parasitics/*.spef``,     900, 800
                            least 0, both modes, every                                           ``constraints/func.sdc`` and ``shift.sdc``
                            corner
Spare cells                 The planned mix in every     ``scripts/census.tcl``                  ``final.odb``, ``build/tech/cells.tcl``,             900
                            cluster, every register                                              ``power/instances.tsv`` of the 900 MHz run
                            within 25 um of one
=========================== ============================ ======================================= ==================================================== ==========

The limits of the SLVT share and of the two margins come from the technology setup (``::tech_slvt_limit``, ``::tech_margin_place_ps``, ``::tech_margin_cts_ps``). The other limits are set in their scripts. The last column gives the grades at which ``make signoff`` runs each check. Sign-off's files are those of the run of the check's grade.

SLVT share
~~~~~~~~~~

The script counts every instance of the final database except macros and the fill, decap and tap cells of the setup's lists (``::tech_fillers``, ``::tech_decaps``, ``::tech_tapcell``) in their L, R and SL flavors. A counted cell is SLVT when its master matches ``::tech_slvt_pattern``. The share is the SLVT count over the counted cells.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The script adds the area of the synthesized cells and of the macros in the floorplan database and divides by the core area. The tap cells that the floorplan inserts are left out, as the floorplan leaves them out when it sizes the core.

Stage margins
~~~~~~~~~~~~~

The script times the stage's database again rather than reading a log, with the flow's constraints at 900 MHz, as the stage saw them. It reads every corner of ``TECH_CORNERS`` as the stages do, since the corners read choose the register that the port budgets count from, and judges the slow corner. Wires are estimated from placement (``estimate_parasitics -placement``), as at the end of each stage.

=========== ============== ================================================================================
Stage       Database       Constraints
=========== ============== ================================================================================
``place``   ``6_place``    ``constraints/flow.sdc`` with ideal clocks
``cts``     ``7_cts``      ``constraints/flow.sdc`` read with the tree built, so that the port budgets count
                           from the mean clock arrival, and propagated clocks
=========== ============== ================================================================================

Set ``MARGIN_STAGE`` to ``place`` or ``cts``.

Layer R and C
~~~~~~~~~~~~~

``scripts/fit_layer_rc.tcl`` writes a table of layer R and C fitted to extraction. It measures each routed signal and clock net of the final database by layer, metal in um along the wire's centre line and vias in cuts, and reads each net's total resistance and capacitance from sign-off's extraction (``parasitics/SS.spef``). A least-squares fit over the nets then gives:

* R per um of each metal layer, with the via resistance per cut of each cut layer fitted beside it;
* C per um of each metal layer, with no via term, because the setup gives vias no capacitance before routing. The fitted C carries the vias' share.

The table also gives the routed um or cuts of each row and the residual of each fit. Layers without routed signal wire (M1, M8 and M9 here) get no row.

The technology setup takes its M2 to M7 values from the committed table ``tech/fitted_rc.csv``, which the script wrote from a routed layout named in its header. Placement, which estimates wires without layers, takes the average of those values weighted by each layer's routed length. ``make targets`` fits the final layout again into ``build/targets/fitted_rc.csv``, and ``scripts/check_layer_rc.tcl`` compares the ``set_layer_rc -layer`` values of ``build/tech/layers.tcl`` with the metal rows of that fresh table. A layer fails where its R or its C lies more than 10% from the fitted value. A layer with no fitted row is listed as ``SKIP``. Via rows are not judged. To renew the setup's values, run ``make fit-layer-rc FRESH_FIT=tech/fitted_rc.csv`` and commit the table. The whole flow then runs again, because the setup changes.

Correlation
~~~~~~~~~~~

The global route stage writes the 500 worst setup endpoints and their slack to ``8_grt_endpoints.txt``. The script times the final database again for each of these endpoints and compares its slack there with the file's value. The sign-off timing reports list too few paths for this comparison.

=============== ===================================================== ====================================================
Side            Parasitics and corners                                Constraints
=============== ===================================================== ====================================================
Global route    Estimated from global routes, slow and fast corners   ``constraints/flow.sdc`` read again on the estimate,
                                                                      ``scan_en`` and ``scan_mode`` at 0, propagated clocks
Sign-off        The 900 MHz run's ``SS.spef`` on ``final.odb``,       ``constraints/func.sdc`` at 900 MHz, propagated
                SS alone                                              clocks
=============== ===================================================== ====================================================

The port budgets count from the register nearest the mean clock arrival, which the constraints pick as they are read, so both sides read them on their own wires. Sign-off's own timing reads copies of the kit's sequential Liberty, and this session reads the kit's files. On the first routed layout, at 800 MHz, this session gave a setup WNS of +78.2 ps, and the sign-off run reported +78.1 ps.

The script prints the mean, percentiles and 10 ps bins of sign-off minus global-route slack. It fails when an endpoint is missing from the final layout, has no setup slack in the func mode or is listed twice. It also fails when sign-off's ``report.json`` names a DEF whose hash differs from ``final.def``, because its parasitics would then belong to another layout. A run of some checks alone (``--only parasitics,slack``) names no DEF in its report, and the test then compares the DEF that the run exported into its ``layout`` folder. ``scripts/fit_layer_rc.tcl`` and the other scripts that read sign-off's parasitics stop on the same test.

Clock-path slew
~~~~~~~~~~~~~~~

Both modes' constraints set a clock-path transition limit (``set_max_transition -clock_path``), which the specification derives. ``make targets-clock-slew`` runs the script once for each mode (``CLOCK_SLEW_MODE`` is ``func`` or ``shift``) at the grade of ``GRADE``. The script reads the mode's SDC and notes the limit of each clock as the timer takes it. It also notes any ``set_input_transition`` that follows a port's last ``set_driving_cell``. The timer keeps the driving cell and drops such a transition with only a warning, so the script assigns it to each clock port before the walk and times the tree from it. It then walks each clock from its source port through the tree's buffers and clock gates to the clock pins of registers and macros, and measures the larger of the rising and falling slew at every pin of the walk at SS, TT and FF, on the final layout with the grade's sign-off parasitics of each corner. Every pin over its clock's limit at any corner is listed, and the script fails. It also fails when a clock has no limit in the mode, when a limit cannot be read, when a driver of the tree has no parasitics, or when sign-off's ``report.json`` names a DEF whose hash differs from ``final.def``.

Capture reset paths
~~~~~~~~~~~~~~~~~~~

Neither sign-off mode times the paths from ``rst_n`` and ``mmu_rst_n`` through the scan bypass of the four domain reset synchronizers, because func holds ``scan_mode`` at 0 and shift holds the resets at 1. The five synchronizers beside the line and MMU port gates have ``scan_mode`` tied to 0 and no bypass. ``constraints/capture.sdc`` describes capture: both clocks at 10 ns, ``scan_en`` = 0 and ``scan_mode`` = 1, every port at 30% of the period, and the resets as inputs at 30% against both clocks. Each reset's path to the clock that a capture cycle does not pulse is cut, and so are the asynchronous reset pins of the 18 stages of the nine synchronizers, as in func. ``make targets-capture`` runs the script once for each of SS, TT and FF (``CAPTURE_CORNER``) on the final layout with the grade's sign-off parasitics of that corner. It checks the mode's constants and that the constraints leave out the reset pins of exactly 18 registers, none of them a scan cell. It then lists the worst setup and hold path from each reset, and fails on a negative slack, on a reset that reaches no flip-flop, on a driver of those paths without parasitics, or when sign-off's ``report.json`` names a DEF whose hash differs from ``final.def``.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

Sign-off times a clock gate's enable as the gate's own setup and hold check, among all others. ``make targets-gate-enables`` runs the script once for each mode (``GATE_MODE``). It reads the final layout with the grade's sign-off parasitics of SS, TT and FF and the mode's constraints, and takes the worst setup and hold path into the enable pin of every ``ICG`` cell at each corner. It fails when an enable has no path, which means that it is untimed, when a slack is negative, when the layout holds no clock gate, or when sign-off's ``report.json`` names a DEF whose hash differs from ``final.def``.

Spare cells
~~~~~~~~~~~

The census (``make census``, part of ``make signoff``) counts the spare cells, named ``spare_`` and their cluster, as a class of their own. On a layout it fails when it finds no spare, when a cluster holds another mix than ``::tech_spare_mix``, when a spare is not placed, or when a register lies more than 25 um from the centre of the nearest cluster, which is the grid's 21.1 um with room for the moves off the macros. It also sums each class's workload power and leakage from the instance table of the 900 MHz run's power check (``build/signoff/bathinda_dma_900/power/instances.tsv``, or ``CENSUS_POWER``), and fails when a row names an instance that the layout lacks or the counts differ. It failed on the first layout with spares, whose farthest register lay 32.1 um from a cluster, and on release 1.1's layout, which has none.

A spare is used once a metal change has connected it, that is when an input lies on a net other than its cluster's tie nets or an output has a load, and idle otherwise. The census counts the two apart, by type, and names the used ones. It fails on a spare with an open input, since the base ties every input and the metal-only stage refuses a list that leaves one open. Used spare flip-flops count as registers in the distance check.

Settings
--------

The scripts take their inputs from these environment variables. The defaults are the scripts' own, and the third column gives what make passes.

======================== ======================================= ========================================== ====================================
Variable                 Default                                 Make passes                                Read by
======================== ======================================= ========================================== ====================================
``BUILD_DIR``            ``build``                               The value of ``BUILD``                     All
``DESIGN_TOP``           ``bathinda_dma``                        The top of ``DESIGN``                      Every script that names the
                                                                                                            netlist, views or sign-off folder
``SPEED_GRADE``          None; the constraints stop without it   The layout's grade, and ``GRADE`` to the   Every script that reads the
                                                                 grade checks, the views read-back, the     constraints
                                                                 fit and the correlation
``TECH_CORNERS``         Set by each script but the margins      ``slow fast``                              Margins; clock slew and enables
                                                                                                            read all three corners, capture
                                                                                                            one a session, the others the
                                                                                                            slow corner
``TARGET_PNR_DIR``       ``$BUILD_DIR/pnr``                      ``build/pnr``                              SLVT, utilization, margins, fit,
                                                                                                            correlation, clock slew, capture,
                                                                                                            clock-gate enables, views
``TARGET_SIGNOFF_DIR``   ``$BUILD_DIR/signoff/$DESIGN_TOP``,     The run of ``GRADE``; for the fit and      Fit, correlation, clock slew,
                         the 800 MHz run                         the correlation, the folder of             capture, clock-gate enables, views
                                                                 ``SIGNOFF_SPEF``
``TARGET_ENDPOINTS``     ``$TARGET_PNR_DIR/8_grt_endpoints.txt`` ``build/pnr/8_grt_endpoints.txt``          Correlation
``FITTED_RC``            ``tech/fitted_rc.csv``                  ``build/targets/fitted_rc.csv``            Fit (written), layer check (read)
``MARGIN_STAGE``         None                                    ``place``, then ``cts``                    Margins
``FLOW_SDC``             ``constraints/flow.sdc``                The same                                   Margins
``TARGET_SDC_DIR``       ``constraints``                         Nothing                                    Clock slew, capture, clock-gate
                                                                                                            enables
``CLOCK_SLEW_MODE``      None                                    ``func``, then ``shift``                   Clock slew
``CAPTURE_CORNER``       None                                    Each of the three corners                  Capture
``GATE_MODE``            None                                    ``func``, then ``shift``                   Clock-gate enables
``CENSUS_POWER``         None; without it no power is summed     The layout grade's run's                   Census
                                                                 ``power/instances.tsv``
======================== ======================================= ========================================== ====================================

Results
-------

These are release 2.0's results. The scripts ran through ``make signoff`` in the ninth whole sign-off run, on a clean clone of commit bcf83c5, with the layout built at 900 MHz and checked at both grades (run record *Ninth whole sign-off*). The figures below are the lines that each script wrote to its log in that run's build (``build/logs``). Results of earlier releases, and the first results of these scripts, are in *Bathinda-DMA releases*.

=========================== ===================================================== ===================================================== ======
Target                      900 MHz                                               800 MHz                                               Result
=========================== ===================================================== ===================================================== ======
SLVT share                  6.97%, 4,722 of 67,734 cells                          Not run, same layout                                  PASS
Starting utilization        48.70% of the core (55,409 cells and 20 macros)       Not run, same layout                                  PASS
Margin after placement      +54.2 ps at the slow corner                           Judged at 1.111 ns only                               FAIL
Margin after the clock tree +31.3 ps at the slow corner                           Judged at 1.111 ns only                               FAIL
Pre-route layer R and C     M2 to M7 within 0.3% in R and 6.7% in C; M1, M8, M9   Not run, same layout                                  PASS
                            skipped
Correlation                 500 of 500 endpoints, sign-off minus global route     Judged at 1.111 ns only                               PASS
                            -1.5 to +15.0 ps
Clock-path slew             22,386 tree pins at 3 corners in each mode, worst     The same                                              PASS
                            44.4 ps at ``clockgate$_324/CLK`` at SS
Capture reset paths         Worst setup +3,616.1 ps from ``rst_n`` and            The same                                              PASS
                            +6,395.4 ps from ``mmu_rst_n`` at SS; worst hold
                            +48.7 and +35.6 ps at FF
Clock-gate enables          1,490 enables timed in each mode. Worst setup         Worst setup in func +315.6 ps at SS; every other      PASS
                            +176.6 ps at SS in func and +6,667.6 ps in shift,     figure as at 900 MHz
                            worst hold +52.1 ps at FF in both
Spare cells                 34 clusters of 20 cells, 680 idle and none used;      Not run, same layout                                  PASS
                            registers within 24.7 um of a cluster (median
                            11.5 um, 99th percentile 19.9 um)
=========================== ===================================================== ===================================================== ======

The placement margin is missed on one path, from ``line_wr_ready`` to the load of the 698 write head flip-flops, after three attempts to close it, and the path's floor at SS leaves it out of reach (run record *Line port at 900 MHz*, Floor of the write-ready path). After the tree the worst path is the read return's ``line_rd_data[77]`` at +31.3 ps, with the write-ready path at +34.7 ps. Both stand in ``signoff/pending``, and they are among the misses on which ``make signoff`` ended with exit 2. Capture's figures are the same at both grades, because its constraints clock both domains at 10 ns whatever the grade.

The layer check writes no log, so the table below comes from running ``scripts/check_layer_rc.tcl`` again on the table that the run fitted (``build/targets/fitted_rc.csv``). It gave the same worst layer, 6.7%, as the run record.

===== ===================== ===================== ========= ===================== ===================== =========
Layer R setup (kohm/um)     R fitted (kohm/um)    R off     C setup (fF/um)       C fitted (fF/um)      C off
===== ===================== ===================== ========= ===================== ===================== =========
M2    0.02986               0.02977               +0.3%     0.1608                0.1724                -6.7%
M3    0.03129               0.03128               +0.0%     0.1514                0.1473                +2.8%
M4    0.01803               0.01804               -0.0%     0.1624                0.1619                +0.3%
M5    0.01899               0.01899               +0.0%     0.1524                0.1516                +0.5%
M6    0.01189               0.01188               +0.1%     0.1814                0.1768                +2.6%
M7    0.0125                0.01251               -0.0%     0.1653                0.1618                +2.1%
===== ===================== ===================== ========= ===================== ===================== =========

The setup's values are still the fit to the layout of the second whole sign-off run, built at 800 MHz, so this table shows how that fit carries to the 900 MHz layout. M2's capacitance lies farthest from the fit, and the committed values stay (*Technology setup*, What release 2.0 met).

Tests of the checks
-------------------

Each check was run on a bad input, made as a copy outside the build, and failed. The runs were made on layouts of releases before 2.0, built at 800 MHz, and no such run on the 900 MHz layout is recorded. The runs went through make, except those of the capture and clock-gate enable checks, which called their scripts directly, and those of the layer check: ``make targets`` fits the table again before that check, so it ran as ``tclsh scripts/check_layer_rc.tcl`` with ``FITTED_RC`` set to the copy. A table equal to the setup's values shows that the layer check passes where the values agree.

======================= ================================================================ ===================================================
Check                   Bad input                                                         Result
======================= ================================================================ ===================================================
SLVT share              Setup copy with ``::tech_slvt_limit`` 0.02                        FAIL, 2.15% against 2%
Starting utilization    The placed database in place of the floorplan's                   FAIL, 57.73%
Margin after placement  Setup copy with ``::tech_margin_place_ps`` 200                    FAIL, +186.3 ps against +200 ps
Margin after the tree   Setup copy with ``::tech_margin_cts_ps`` 100                      FAIL, +78.8 ps against +100 ps
Layer R and C           Fitted table with an unreadable value                             FAIL, unread line
Layer R and C           Fitted table equal to the setup's values                          PASS, every layer +0.0%
Layer fit               Sign-off report naming another ``final.def``                      Stops with an error
Correlation             Endpoint file with one slack 100 ps lower                         FAIL, 1 endpoint 107.8 ps off
Correlation             Endpoint file with an untimed pin, an unknown pin, a bad line     FAIL, 1 missing, 1 untimed, 1 unread line
Correlation             Sign-off report naming another ``final.def``                      FAIL, not a sign-off run of this layout
Correlation             Endpoint file of the fourth whole sign-off, 3 endpoints twice     FAIL, 3 repeated
Clock-path slew         Constraint copy with a 40 ps limit, under the 44.8 ps measured    FAIL in both modes, 77 pin-corner pairs over
Clock-path slew         Constraint copy without a clock-path limit                        FAIL in both modes, no limit for ``clk``
Clock-path slew         Sign-off run of another ``final.def``                             FAIL, not a sign-off run of this layout
Clock-path slew         Constraint copy with ``set_input_transition 400`` on ``clk``      FAIL in both modes, 400.0 ps at ``clk``
                        after the driving cell
Capture                 Missing ``TT.spef``                                               FAIL, no parasitics
Capture                 Constraint copy that leaves ``scan_mode`` at 0                    FAIL, ``scan_mode`` is 0
Capture                 Constraint copy that holds both resets at 1                       FAIL, no path from either reset
Capture                 SPEF copy without one net of the reset tree                       FAIL, 1 driver without parasitics
Capture                 Constraint copy without the synchronizer exception                FAIL at FF, -21.5 ps removal at a synchronizer stage
Clock-gate enables      Constraint copy with a false path to every enable                 FAIL, 1,252 of 1,252 enables untimed at every corner
======================= ================================================================ ===================================================

The clock-path slew copy with the late transition ran on release 2.0's layout at 900 MHz, where the 40 ps copy gave 517 pairs over and the other two the same results as above (run record *Clock-slew check at the clk port*). No run of the capture check on a wrong count of synchronizer stages is recorded, either at the eight stages of the releases up to 1.3 or at the 18 of release 2.0.
