Fourth whole sign-off: SIGNOFF PASS
===================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 18ac707 with an empty build folder. It rebuilt the block from the frozen RTL to the merged GDS and the hand-off views, ran the sign-off command whole in both modes at SS, TT and FF, then the final floorplan check, the target scripts and the scan shift. It took 29 minutes 19 seconds of wall time on 8 threads. The layout is the same as that of ``2026-12-26-third-signoff``, because the commits between them change only the run records, the pending list and the timing of the correlation endpoints after the global-route database is written. The ECO stage again mended a 3.9 ps hold miss at the fast corner with 84 cells.

Sign-off
--------

Every check passed, and the run wrote ``runs/signoff.csv``::

    PASS  slack        39 of 39 items passed, 312 s
    PASS  ir           2 of 2 items passed, 920 s
    PASS  gatesim      24 of 24 items passed, 1045 s
    PASS  drc          3 of 3 items passed, 1070 s
    PASS  mutants      2 of 2 items passed, 1292 s
    PASS  clocks       16 of 16 items passed, 1561 s
    figures: bench_hit_lines_per_kcycle=1000 ... setup_slack_ns=0.12981 hold_slack_ns=0.008514 ... miss_efficiency=0.98494
    SIGNOFF PASS bathinda_dma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check has nothing to compare in the run that writes the file. The other checks that do not apply are the frozen design (no ECO configuration yet), antennas (the kit has no antenna rules), rebuilt views, levels (one flat level) and planted faults (none listed).

Target scripts
--------------

Every script passed but the correlation, which misses by 0.5 ps at one endpoint::

    PASS slvt_share: 1.66% (1259 of 75927 cells match *_ASAP7_75t_SL), limit 32%
    PASS utilization: 51.91% of the core, target 52% within 1 point
    PASS margin_place: setup WNS +201.9 ps at the slow corner, at least +150 ps
    PASS margin_cts: setup WNS +65.6 ps at the slow corner, at least +60 ps
    PASS layer_rc M6: R 0.01189 against 0.01189 kilohm/um (+0.1%), C 0.1814 against 0.1764 fF/um (+2.8%), 92940 um routed, limit 10%
    FAIL correlation: 500 of 500 endpoints compared, sign-off minus global route -31.2 to +60.5 ps, 1 beyond 60 ps; 0 missing, 0 untimed, 0 unread lines
    PASS clock_slew: does not apply; no SDC in constraints sets set_max_transition -clock_path, so there is no clock-path slew limit to meet
    SCAN PASS

The endpoints farthest apart, now timed in func mode at global route::

        global sign-off   change  endpoint
         154.0    214.5    +60.5  cmd_ready
         157.8    214.9    +57.1  cpl_valid
         155.9    193.3    +37.4  u_read_datapath.port_data[44]$_DFF_P_/D
         164.8    133.6    -31.2  u_write_datapath.line_wr_valid$_DFF_P_/D

The cause and the fixes tried are in ``2026-12-26-third-signoff``. The miss stands in ``signoff/pending``, so the block is not signed off by the project's own scripts.

Figures
-------

======================================== ======================================
Figure                                   Value
======================================== ======================================
Synthesized cells                        65,153
Placed cells (no fill, decap or tap)     75,927
Cell area                                12,391 um2, utilization 60.0%
Die, core                                240.84 x 121.50 um, 238.68 x 119.34 um
Setup WNS after placement, after tree    +201.9 ps, +65.6 ps
Setup slack, func, SS / TT / FF          +129.8 / +211.2 / +253.4 ps
Hold slack, func, SS / TT / FF           +27.1 / +16.5 / +8.5 ps
Setup slack, shift, SS / FF              +905.2 / +1083.8 ps
Clock latency, skew, port skew, slew     238.5 ps, 22.7 ps, 9.1 ps, 31.1 ps
Power on the workload, leakage           132.3 mW, 3.2 mW
Static drop                              1.52% VDD (9.6 mV), 1.60% VSS (10.1 mV)
Routed wire, violations, DRC             561,946 um, 0, 0
Coverage                                 99.5% of lines, 98.9% of branches
Mutants caught                           90% of all, 90% in control
SLVT share                               1.66% of cells
Hit throughput, miss efficiency          1000 lines per 1000 cycles, 0.985
======================================== ======================================

Power and IR drop take the register files' power from the figures that the specification gives, and paths through the register files rest on their typical-only timing views, so these figures are estimates. The mutant check still listed survivor 24, whose test (commit 4004db8) came after this run's commit; survivors 5, 28, 104 and 108 change nothing that the interface fixes at the specified clocks.

.. figure:: 2026-12-26-fourth-signoff.png

   Routed and filled layout of this run (``make picture PICTURE_DEF=build/pnr/final.def``).
