Third whole sign-off
====================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 2766bd4, which keeps every port buffer through repair, takes the renewed layer R and C, and has the tests for four of the mutant survivors. It took 26 minutes 46 seconds of wall time on 8 threads.

Sign-off
--------

Every check passed. The only failing item was the pending row for the figure record, which this run wrote::

    PASS  electrical   13 of 13 items passed, 272 s
    PASS  slack        39 of 39 items passed, 274 s
    PASS  gatesim      24 of 24 items passed, 839 s
    PASS  mutants      2 of 2 items passed, 1122 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row bathinda_dma:record: remove the row
    SIGNOFF FAIL bathinda_dma (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO stage found a hold miss of 3.9 ps at the fast corner on its own extraction, added or resized 84 cells, and rerouted them with no violation. Sign-off then read +8.5 ps of hold at the fast corner.

The mutant check caught 90% of the mutants over all modules and 90% in control logic, against 86.7% and 80.0% before. Survivors 0, 96 and 101 are gone. Survivor 24 (a stuck bit of the IOTLB's slot state) is still listed, although the new ``reset_mmu`` step caught a scratch copy with the same line changed, so that copy did not match the command's mutant. Survivors 5, 28, 104 and 108 change nothing that the interface fixes at the specified clocks (see the commit that added the tests).

Target scripts
--------------

::

    PASS layer_rc M2: R 0.02986 against 0.02987 kilohm/um (-0.0%), C 0.1608 against 0.1576 fF/um (+2.0%), 83982 um routed, limit 10%
    PASS layer_rc M7: R 0.0125 against 0.0125 kilohm/um (+0.0%), C 0.1653 against 0.1676 fF/um (-1.4%), 17552 um routed, limit 10%
    FAIL correlation: 500 of 500 endpoints compared, sign-off minus global route -31.2 to +69.1 ps, 2 beyond 60 ps; 0 missing, 0 untimed, 0 unread lines
    PASS margin_cts: setup WNS +65.6 ps at the slow corner, at least +60 ps
    SCAN PASS

Every layer now lies within 2.8% of the fit to this layout's extraction.

Correlation
-----------

The two endpoints over 60 ps were outputs that the core reset gates::

        global sign-off   change  endpoint
         145.4    214.5    +69.1  cmd_ready
         149.8    214.9    +65.1  cpl_valid
         121.0    159.5    +38.5  line_req_valid

The global-route stage wrote its endpoints with ``scan_en`` and ``scan_mode`` free, as the flow constraints leave them. Its worst path to ``cmd_ready`` then started at ``rst_n`` and passed the scan bypass of the reset synchronizer, which func mode holds off. With both held at 0, as sign-off's func mode does, the stage gave ``cmd_ready`` 154.0 ps, still 60.5 ps below sign-off. The rest of the gap is in the wires: the path crosses five repair buffers of the reset fan-out, whose loads the global routes put 11 to 26% above extraction, and the global routes of the whole block are 29% longer than its detailed wires (723,646 against 561,946 um).

Two fixes were tried on this layout. Timing the endpoints in func mode was kept. Estimating the global routes from the kit's extraction rules (``set_extraction_rules_file``) brought ``cmd_ready`` to 177.3 ps, 37 ps from sign-off, but the stage's repair then added 740 hold buffers, left hold at -5.6 ps at the fast corner for the ECO stage to mend, and the setup slack on extraction fell from +130.7 to +70.7 ps, so it was not kept. The miss stands in ``signoff/pending``.

Figures
-------

======================================== ======================================
Figure                                   Value
======================================== ======================================
Synthesized cells                        65,153
Placed cells (no fill, decap or tap)     75,927
Cell area                                12,391 um2, utilization 60.0%
Setup WNS after placement, after tree    +201.9 ps, +65.6 ps
Setup slack, func, SS / TT / FF          +129.8 / +211.2 / +253.4 ps
Hold slack, func, SS / TT / FF           +27.1 / +16.5 / +8.5 ps
Setup slack, shift, SS                   +905.2 ps
Clock latency, skew, port skew, slew     238.5 ps, 22.7 ps, 9.1 ps, 31.1 ps
Power on the workload                    132.3 mW
Static drop                              1.60%
Coverage                                 99.5% of lines, 98.9% of branches
SLVT share                               1.66% of cells
Routed wire                              561,946 um, 0 violations
======================================== ======================================

.. figure:: 2026-12-26-third-signoff.png

   Routed and filled layout of this run (``make picture PICTURE_DEF=build/pnr/final.def``).
