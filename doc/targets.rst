Targets outside sign-off
========================

The sign-off command does not measure six of the targets in the requirements, Targets. The scripts below measure them, each on the file that holds the figure. ``make -k targets`` runs them all on the final layout and on the parasitics of the last sign-off run. Each prints ``PASS``, ``FAIL`` or ``SKIP`` lines with its figure. It ends non-zero on a miss, and also when an input is missing or a line of it cannot be read.

Checks
------

=========================== ============================ ============================================ ====================================================
Target                      Limit                        Script                                       Reads
=========================== ============================ ============================================ ====================================================
SLVT share                  At most 32% of cells         ``scripts/check_slvt.tcl``                   ``build/pnr/final.odb``
Starting utilization        52%, within 1 point          ``scripts/check_utilization.tcl``            ``build/pnr/1_floorplan.odb``
Margin after placement      Setup WNS at least +150 ps   ``scripts/check_margin.tcl``, place          ``build/pnr/6_place.odb``, ``constraints/flow.sdc``
Margin after the clock tree Setup WNS at least +60 ps    ``scripts/check_margin.tcl``, cts            ``build/pnr/7_cts.odb``, ``constraints/flow.sdc``
Pre-route layer R and C     Within 10% of extraction     ``scripts/check_layer_rc.tcl``               ``build/tech/layers.tcl``, ``tech/fitted_rc.csv``
Correlation                 500 worst setup endpoints    ``scripts/check_correlation.tcl``            ``build/pnr/8_grt_endpoints.txt``, ``final.odb``,
                            within 60 ps                                                              sign-off's ``parasitics/SS.spef``, ``constraints/func.sdc``
Clock-path slew             Only where an SDC sets one   ``scripts/check_clock_slew.tcl``             ``constraints/*.sdc``
=========================== ============================ ============================================ ====================================================

The limits of the SLVT share and of the two margins come from the technology setup (``::tech_slvt_limit``, ``::tech_margin_place_ps``, ``::tech_margin_cts_ps``). The other limits are set in their scripts.

SLVT share
~~~~~~~~~~

The script counts every instance of the final database except macros and the fill, decap and tap cells of the setup's lists (``::tech_fillers``, ``::tech_decaps``, ``::tech_tapcell``) in their L, R and SL flavors. A counted cell is SLVT when its master matches ``::tech_slvt_pattern``. The share is the SLVT count over the counted cells.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The script adds the area of the synthesized cells and of the macros in the floorplan database and divides by the core area. The tap cells that the floorplan inserts are left out, as the floorplan leaves them out when it sizes the core.

Stage margins
~~~~~~~~~~~~~

The script times the stage's database again rather than reading a log. It reads every corner of ``TECH_CORNERS`` as the stages do, since the corners read choose the register that the port budgets count from, and judges the slow corner. Wires are estimated from placement (``estimate_parasitics -placement``), as at the end of each stage.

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
Global route    Estimated from global routes, slow and fast corners   ``constraints/flow.sdc``, propagated clocks
Sign-off        Sign-off's ``SS.spef`` on ``final.odb``, SS alone     ``constraints/func.sdc``, propagated clocks
=============== ===================================================== ====================================================

The flow constraints leave ``scan_en`` and ``scan_mode`` free, while the func mode holds both at 0. Sign-off's own timing reads copies of the kit's sequential Liberty, and this session reads the kit's files. On the first routed layout this session gives a setup WNS of +78.2 ps, and the sign-off run reports +78.1 ps.

The script fails when an endpoint is missing from the final layout or has no setup slack in the func mode. It also fails when sign-off's ``report.json`` names a DEF whose hash differs from ``final.def``, because its parasitics would then belong to another layout. ``scripts/fit_layer_rc.tcl`` stops on the same test.

Clock-path slew
~~~~~~~~~~~~~~~

This target applies only where an SDC sets ``set_max_transition -clock_path``. The script reads every ``.sdc`` file in ``constraints/``, with continued lines joined. No constraint file sets such a limit, so the script prints that the target does not apply and passes. If a file sets one, the script lists it and fails, because it does not measure clock-path slew.

Settings
--------

The scripts take their inputs from these environment variables. The defaults are the ones that ``make targets`` uses.

======================== =============================================== =========================================
Variable                 Default                                         Read by
======================== =============================================== =========================================
``BUILD_DIR``            ``build``, for the technology setup             All but the clock-slew script
``TECH_CORNERS``         ``slow fast``, from the Makefile                Margins; the others read the slow corner
``TARGET_PNR_DIR``       ``$BUILD_DIR/pnr``                              SLVT, utilization, margins, fit, correlation
``TARGET_SIGNOFF_DIR``   ``$BUILD_DIR/signoff/bathinda_dma``             Fit, correlation
``TARGET_ENDPOINTS``     ``$TARGET_PNR_DIR/8_grt_endpoints.txt``         Correlation
``FITTED_RC``            ``tech/fitted_rc.csv``; make passes             Fit (written), layer check (read)
                         ``build/targets/fitted_rc.csv``
``MARGIN_STAGE``         none                                            Margins
``FLOW_SDC``             ``constraints/flow.sdc``                        Margins
``TARGET_SDC_DIR``       ``constraints``                                 Clock slew
======================== =============================================== =========================================

Results on the first routed layout
----------------------------------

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

Tests of the checks
-------------------

Each check was run on a bad input, made as a copy under ``build/targets/bad/``, and failed. The runs went through make, except those of the layer check: ``make targets`` fits the table again before that check, so it ran as ``tclsh scripts/check_layer_rc.tcl`` with ``FITTED_RC`` set to the copy. A table equal to the setup's values shows that the layer check passes where the values agree.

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
Clock-path slew         Constraint copy with ``set_max_transition 40 -clock_path``        FAIL, the limit is listed
======================= ================================================================ ===================================================
