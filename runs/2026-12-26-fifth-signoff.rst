Fifth whole sign-off: SIGNOFF PASS with every project script passing
======================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit e99b75a with an empty build folder and took 49 minutes 56 seconds of wall time. It rebuilt the block from the frozen RTL through every layout stage and the GDS merge, ran the sign-off command whole in both modes at SS, TT and FF, wrote the hand-off views with sign-off's parasitics, and ran the final floorplan check, the target scripts, the scan shift through every chain and the read-back of the views. Everything passed, and the run wrote ``runs/signoff.csv``. The RTL is that of the freeze (cea1608).

What changed since the fourth run
---------------------------------

The layout changed through four flow changes, each with its own record:

* The five handshake outputs that the core reset gates have a reset branch of their own beside the reset multiplexer, off the flip-flops' reset tree, and the global-route stage counts port budgets from the routed tree (*Global-route timing against sign-off*).
* The clock tree stage repairs setup only below its margin, and its hold cells may not take setup slack below the worst path. Global routing pads hold to a margin of 15 ps, measured against sign-off. The constraints limit clock-path transitions to 50 ps (*Clock tree margin, hold margin and clock transition*).
* The global-route stage, too, repairs setup only below its margin, and it repairs design rules with half of each slew limit in hand (below).
* The views carry sign-off's parasitics (below).

The testbench gained the reset tests at a second clock ratio and the IOTLB replacement test (*Reset runs at a second clock ratio*), and three tests and a unit test that catch the planted faults (*Planted faults*).

Correlation on the integrated layout
------------------------------------

The branches above each met their targets on their own. Together, at commit 6a07e92 with the global-route stage already repairing setup only below its margin, ``make eco THREADS=8`` and ``signoff run ... --only slack,clocks,electrical`` gave setup +121.1 ps and hold +10.3 ps, but the correlation missed at four context-macro inputs::

        global sign-off   change  endpoint
         152.4    229.4    +77.0  u_context_table.g_bank[0].u_ram.u_macro/wdata_in[25]
         169.1    238.4    +69.3  u_context_table.g_bank[0].u_ram.u_macro/wdata_in[27]
         157.5    222.1    +64.6  u_context_table.g_bank[0].u_ram.u_macro/wdata_in[26]
         162.7    226.3    +63.6  u_context_table.g_bank[0].u_ram.u_macro/wdata_in[35]

On the worst path a NAND2x1 drove 45 um of M6 to a hold cell beside the macro. Global routing loaded it with 12.1 fF against 7.7 fF extracted, and its slew was 191 ps against 127 ps, so that one stage was 30 ps slower. The guide and the routed wire were equally long (44.5 and 46.3 um). The estimate's mode of gcell centres gave this net 8.4 fF, but it also moved the port paths the other way, so it was not taken. Every other stage of the path was 3 to 9 ps slower at global route, most of them cells with long or many-pin loads. The read-data port registers showed the same with an input delay cell on 40 um of wire.

The global-route stage now keeps half of each slew limit in hand when it repairs design rules (1,282 nets, mostly by BUFx6f). On the same placement and tree:

=============================== ================ ===============
Figure                          Before           After
=============================== ================ ===============
Sign-off minus global route     -5.3 to +77.0 ps -9.3 to +42.4 ps
Endpoints beyond 60 ps          4                0
Mean, 99th percentile           +8.7, +40.5 ps   +2.5, +33.2 ps
Setup, hold (func SS, FF)       +121.1, +10.3 ps +120.3, +10.5 ps
=============================== ================ ===============

Views read-back on sign-off's parasitics
----------------------------------------

A whole run on commit c551dcb, with the same layout, ended in SIGNOFF PASS with every target script passing, but the read-back of the views failed in shift mode::

    FAIL views_timing shift SS setup: 881.0 ps on the views, 884.1 ps at sign-off (-3.1), limit 2 ps
    FAIL views_timing shift TT setup: 1001.9 ps on the views, 1004.1 ps at sign-off (-2.1), limit 2 ps

The views' SPEF came from the router's own extraction, not from sign-off's. ``make signoff`` now writes the views after the sign-off run, from its parasitics, so that the integrator receives the parasitics that the block was signed off with. On that layout the views then agreed with sign-off within 0.2 ps in every mode and corner.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       14 of 14 items passed, 313 s
    PASS  slack        39 of 39 items passed, 510 s
    PASS  ir           2 of 2 items passed, 1193 s
    PASS  gatesim      24 of 24 items passed, 1259 s
    PASS  drc          3 of 3 items passed, 1283 s
    PASS  mutants      2 of 2 items passed, 1471 s
    PASS  clocks       16 of 16 items passed, 1791 s
    PASS  sdc          21 of 21 items passed, 1793 s
    SIGNOFF PASS bathinda_dma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Frozen, antenna, rebuilt and levels do not apply (no ECO configuration, no antenna rules in the kit, no committed views, one level). The record check has nothing to compare in the run that writes the file.

Project scripts
---------------

::

    PASS margin_place: setup WNS +189.7 ps at the slow corner, at least +150 ps
    PASS margin_cts: setup WNS +101.2 ps at the slow corner, at least +60 ps
    PASS correlation: 500 of 500 endpoints compared, sign-off minus global route -9.3 to +42.4 ps, 0 beyond 60 ps
    PASS clock_slew_func: 19075 clock-tree pins at 3 corners, worst 43.0 ps at u_line_tracker.g_entry[3].u_gate.u_cell/CLK (gate, slow corner), limit 50 ps
    PASS layer_rc M7: R 0.0125 against 0.0125 kilohm/um (+0.0%), C 0.1653 against 0.1737 fF/um (-4.8%), 16638 um routed, limit 10%
    PASS slvt_share: 3.68% (2936 of 79689 cells match *_ASAP7_75t_SL), limit 32%
    PASS views_timing shift SS setup: 884.1 ps on the views, 884.1 ps at sign-off (-0.0), limit 2 ps
    PASS views_liberty SS: 1719 data port bits timed on the model and the netlist, 0 beyond +1 / -20 ps
    SCAN PASS

Release run
-----------

Commit c64a5c8 adds the ``runs/signoff.csv`` that this run wrote to e99b75a and changes nothing else. On the same clone and build, ``signoff run signoff/bathinda_dma.toml --release -j 8 --out build/signoff/release`` took 38 minutes 32 seconds and passed every release bar, the record check among them::

    PASS  faults       14 of 14 items passed, 341 s
    PASS  mutants      2 of 2 items passed, 1507 s
    PASS  clocks       16 of 16 items passed, 1954 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bathinda_dma: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Figures
-------

======================================== ============================ ============================
Figure                                   Fourth run                   This run
======================================== ============================ ============================
Placed cells (no fill, decap or tap)     75,927                       79,689
Hold cells                               3,358                        6,322
Cell area, utilization                   12,391 um2, 60.0%            12,580 um2, 60.6%
Setup WNS after placement, after tree    +201.9 ps, +65.6 ps          +189.7 ps, +101.2 ps
Setup slack, func, SS / TT / FF          +129.8 / +211.2 / +253.4 ps  +120.3 / +204.6 / +250.2 ps
Hold slack, func, SS / TT / FF           +27.1 / +16.5 / +8.5 ps      +29.0 / +17.7 / +10.5 ps
Setup slack, shift, SS / FF              +905.2 / +1083.8 ps          +884.1 / +1070.4 ps
ECO stage                                84 cells for a 3.9 ps miss   nothing to repair
Global route against sign-off            -31.2 to +60.5 ps            -9.3 to +42.4 ps
Clock latency, skew, port skew           238.5, 22.7, 9.1 ps          261.0, 23.1, 5.7 ps
Clock-path slew, worst of corners        no limit                     43.0 ps, limit 50 ps
Power on the workload, leakage           132.3 mW, 3.2 mW             132.6 mW, 3.4 mW
Static drop                              1.52% VDD, 1.60% VSS         1.52% VDD, 1.60% VSS
Routed wire, violations, DRC             561,946 um, 0, 0             557,025 um, 0, 0
Coverage                                 99.5%, 98.9%                 99.5%, 99.1%
Mutants caught                           90%, 90%                     96.7%, 95.0%
SLVT share                               1.66%                        3.68%
======================================== ============================ ============================

Power and IR drop take the register files' power from the figures that the specification gives, and paths through the register files rest on their typical-only timing views, so these figures are estimates.

Left open
---------

* The hold margin of 15 ps took about 2,960 more hold cells than the fourth run, most of them at the line port's inputs, where global routing misjudges the load of input delay cells. A repair aimed at those inputs would be cheaper.
* The slew repair at global route uses SLVT buffers, which raised the SLVT share from 1.7% to 3.7% (limit 32%).
* Mutant survivors 28 (the pseudo-LRU tree's reset, which no access pattern can read) and 104 (an early clear of the response FIFO's write pointer, which no port shows) stay listed in *Reset runs at a second clock ratio*.
* DR-9 has no planted fault, because no check fails on it (*Planted faults*).
* The refit figures in the technology setup's guide come from the fourth run's layout; ``make refit`` was not run on this one.

.. figure:: 2026-12-26-fifth-signoff.png

   Routed and filled layout of this run (``make picture PICTURE_DEF=build/pnr/final.def``).
