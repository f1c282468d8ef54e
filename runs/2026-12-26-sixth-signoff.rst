Sixth whole sign-off: release 1.1, SIGNOFF PASS with every project script passing
==================================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 15b012d with an empty build folder and took 38 minutes 14 seconds of wall time. It rebuilt the block from the frozen RTL through every layout stage and the GDS merge, ran the sign-off command whole in both modes at SS, TT and FF, wrote the hand-off views with sign-off's parasitics, and ran the final floorplan check, the target scripts, the scan shift through every chain, the read-back of the views and the census. Everything passed, and the run wrote ``runs/signoff.csv``. The RTL is that of the freeze (cea1608), and the testbench and its cases equal the locked copies.

.. code-block:: text

   SIGNOFF PASS bathinda_dma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS margin_place: setup WNS +185.0 ps at the slow corner, at least +150 ps
   PASS margin_cts: setup WNS +80.3 ps at the slow corner, at least +60 ps
   PASS correlation: 500 of 500 endpoints compared, sign-off minus global route -1.5 to +54.9 ps, 0 beyond 60 ps; ...
   PASS clock_slew_func: 22441 clock-tree pins at 3 corners, worst 45.4 ps at clockgate$_554/CLK (gate, slow corner), limit 50 ps
   PASS gate_enables_func SS setup: 1600 enables timed, worst +229.8 ps at u_staging_buffer.g_lane[7].u_read_gate.u_cell/ENA
   PASS gate_enables_shift FF hold: 1600 enables timed, worst +59.3 ps at clockgate$_1548/ENA
   PASS capture_FF hold mmu_rst_n: 35 endpoints, worst +29.3 ps at u_mmu_reset_seen_sync.stage[0]$_DFF_P_/D (hold, clk)
   SCAN PASS
   PASS views_timing func SS setup: 83.0 ps on the views, 83.0 ps at sign-off (+0.0), limit 2 ps
   PASS census: 64907 placed instances (64887 standard cells and 20 macros), 11440.91 um2 of standard-cell area

.. image:: 2026-12-26-sixth-signoff-units.png

.. image:: 2026-12-26-sixth-signoff.png

The first picture is the placed layout of this run (``6_place.def``) coloured by unit, the second the routed layout with its signal and clock wires by layer (``final.def``). The final layout is byte for byte the one that the clock-gating runs built from the same netlist at 8 threads.

Release run
-----------

Commit 36623e0 adds the renewed ``runs/signoff.csv`` and this record to 15b012d. On the same build, ``signoff run signoff/bathinda_dma.toml --release --out build/signoff/release`` took 28 minutes 54 seconds:

.. code-block:: text

   PASS  faults       14 of 14 items passed, 251 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bathinda_dma: 30 passed; not applicable: frozen, antenna, rebuilt, levels

A first start of the release run without ``--out`` emptied the sign-off folder of the ``make signoff`` run in that build before it was stopped. The figures of this record had been read from it first, and the release run then wrote to a folder of its own.

What changed since release 1.0
------------------------------

- Synthesis gates the clocks of register banks, and the scan swap stage gives the inferred gates ``scan_en`` as test enable (*Clock gating of register banks*).
- The clock tree stage stitches the scan chains again by clock leaf (same record).
- Global routing pads hold to 12 ps, and to 15 ps at the line port's input registers (*Hold margins by endpoint group*).
- The placement stage finds the reset-gated port gates behind buffers and inverter pairs.
- The hand-off views add block constraints that keep sign-off's reference register, and the shift views are timed in the layout tool's timer (below).
- The floorplan and utilization checks hold the netlist to at most the 52% that the frozen outline was sized for (below).
- New project checks: the capture reset paths (*Capture timing and layout pictures*), the clock gates' enables, and the census.

Trial run
---------

A trial of ``make signoff`` on the first gated layout, with 8-bit banks, passed every sign-off check but the record, whose figures had moved by more than 2% from release 1.0's, as expected before ``--record``. Its leakage was 3.392 mW, above release 1.0's 3.373 mW, which led to the bank width study. Its read-back of the views failed:

.. code-block:: text

   FAIL views_timing func SS setup: 105.4 ps on the views, 118.3 ps at sign-off (-12.8), limit 2 ps
   FAIL views_timing shift SS setup: 1031.1 ps on the views, 904.2 ps at sign-off (+126.9), limit 2 ps

In func, the views counted each port delay as a number from the clock's edge at the pin. Sign-off counts it from a reference register, and on the worst path (``u_core_reset_sync.stage[1]`` to ``line_req_valid``) it gave 18.1 ps of credit for the clock path that the port path shares with that register, which a number cannot carry. The views also took another reference register than sign-off, one of equal mean arrival but earlier early arrival, behind a clock gate. The views now also hold block constraints that name sign-off's reference register with ``-reference_pin``, and the timing read-back uses them: func matches sign-off to 0.0 ps at every corner. The constraints with numbers stay for a top that reads the timing model.

In shift, OpenSTA passed no clock edge through an integrated clock gate whose test enable is held at 1, so the registers behind the gates went untimed and the slack rose. The layout tool's timer times them as sign-off does (903.8 against 904.2 ps). In func that timer gave 8.2 ps less clock-path credit than sign-off on the netlist views, so func stays in OpenSTA. Every read-back passed in this run, within 0.1 ps.

The floorplan check and the utilization target held the netlist to 50 to 52.05% of the core. With the outline fixed at RTL freeze and 1,100 um2 less cell area, the netlist fills 48.1% of it, and both checks now hold it to at most the 52% that the outline was sized for.

Figures
-------

============================================= ========================== ==========================
Figure                                        Release 1.0                Release 1.1
============================================= ========================== ==========================
Placed instances (sign-off, without macros)   79,689                     64,887
Cells after synthesis (sign-off)              65,153                     52,959
Standard-cell area                            12,580.0 um2               11,440.9 um2
Utilization of the core by the netlist        51.9%                      48.1%
Setup, func, SS / TT / FF (ps)                +120.3 / +204.6 / +250.2   +83.0 / +189.7 / +243.7
Hold, func, SS / TT / FF (ps)                 +29.0 / +17.7 / +10.5      +28.8 / +16.4 / +10.1
Setup and hold, shift, SS (ps)                +884.1, +29.0              +909.1, +28.8
Setup WNS after placement, after the tree     +189.7, +101.2 ps          +185.0, +80.3 ps
Port registers against their mean arrival     5.7 ps                     12.7 ps
Clock-path transition, worst pin              43.0 ps                    45.4 ps
Correlation, sign-off minus global route      -9.3 to +42.4 ps           -1.5 to +54.9 ps
SLVT share                                    3.68%                      1.81%
Static IR drop, VDD / VSS                     1.52 / 1.60%               1.53 / 1.60%
Wire length                                   557,025 um                 518,532 um
Standard-cell power on the workload           24.31 mW                   15.58 mW
Leakage                                       3.373 mW                   3.268 mW
============================================= ========================== ==========================

Setup at SS fell by 37 ps: the global-route stage repairs setup only below 30 ps, and with less repair buffering and the enables now on clock gates, its worst path started at +69.1 ps where release 1.0's started at +107.0 ps. Hold at FF ends at +10.1 ps on the 12 ps margin, and the step from the global routes is measured in *Hold margins by endpoint group*. The function checks (bench, coverage, mutants, faults) ran on the unchanged RTL and bench and gave release 1.0's figures.

Left open
---------

- The bank width was chosen on one workload, the sustained hit copy. Power of other traffic was not measured.
- Glitch power is left out, because activity comes from a run without cell delays, and the macros' power is the specified figure.
- The polarity inverters that remain (5,339) feed logic that uses the true value. No route removed them without more cells (*Register polarity*).
