Seventh whole sign-off, release 1.2: SIGNOFF PASS with every project script passing
===================================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 986220b with an empty build folder and took 33 minutes 56 seconds of wall time. It rebuilt the block from the frozen RTL through every layout stage, with the spare clusters placed after global placement, and the GDS merge, ran the sign-off command whole in both modes at SS, TT and FF, wrote the hand-off views with sign-off's parasitics, and ran the final floorplan check, the target scripts, the scan shift through every chain, the read-back of the views and the census. Everything passed, and the run wrote ``runs/signoff.csv``. The RTL is that of the freeze (cea1608), and the testbench and its cases equal the locked copies.

.. code-block:: text

   SIGNOFF PASS bathinda_dma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS margin_place: setup WNS +177.7 ps at the slow corner, at least +150 ps
   PASS margin_cts: setup WNS +81.2 ps at the slow corner, at least +60 ps
   PASS correlation: 500 of 500 endpoints compared, sign-off minus global route -5.2 to +42.5 ps, 0 beyond 60 ps; ...
   PASS clock_slew_func: 22005 clock-tree pins at 3 corners, worst 45.4 ps at clockgate$_693/CLK (gate, slow corner), limit 50 ps
   PASS slvt_share: 1.46% (933 of 64056 cells match *_ASAP7_75t_SL), limit 32%
   PASS scan_chains: 16 chains from scan_in to scan_out hold all 17497 scan flip-flops; 68 spare flip-flops with a tied clock in none
   SCAN PASS
   PASS views_timing func SS setup: 79.5 ps on the views, 79.5 ps at sign-off (-0.0), limit 2 ps
   Census: 34 spare clusters of 20 cells, 680 cells
   Census: register to nearest spare cluster: median 11.8 um, 99th percentile 19.7 um, farthest 23.3 um
   PASS census: 64076 placed instances (64056 standard cells and 20 macros), 11427.59 um2 of standard-cell area

.. image:: 2026-12-26-seventh-signoff-units.png

.. image:: 2026-12-26-seventh-signoff.png

The first picture is the placed layout of this run (``6_place.def``) coloured by unit, with the spare clusters in black, the second the routed layout with its signal and clock wires by layer (``final.def``). Both layouts are byte for byte those that the last variant of the spare cells record built at 4 threads.

Release run
-----------

Commit 280ebc4 adds the renewed ``runs/signoff.csv``, the run records and documents, and the spares' colour in the unit picture to 986220b. On the same build, ``signoff run signoff/bathinda_dma.toml --release --out build/signoff/release`` took 28 minutes 24 seconds:

.. code-block:: text

   PASS  faults       14 of 14 items passed, 240 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bathinda_dma: 30 passed; not applicable: frozen, antenna, rebuilt, levels

What changed since release 1.1
------------------------------

- Spare cells: 34 clusters of 20 cells, placed after global placement and fixed before repair and the tree (run record *Spare cells*).
- Global placement holds each lane's read return registers over their pins (run record *Floorplan zones of the tracker, the reporter and lane 0*).
- The tree stage and global routing recover power above the tree stage's margin by threshold swaps, with cell sizes kept (run record *Spare cells*).
- The metal-only ECO stage and its sign-off configuration, tried on this layout (run record *Metal-only ECO stage and its trial*).
- The census counts the spares and sums each class's workload power; the scan checks leave spare flip-flops with a tied clock out of the chains; the layout test of the target scripts reads a sign-off run of some checks.

Figures
-------

The census classes are those of ``scripts/census.tcl``. Power is that of the sign-off command's power check on the sustained hit workload at SS, and leakage includes the register files' 2.578 mW from their Liberty.

============================================= ========================== ==========================
Figure                                        Release 1.1                Release 1.2
============================================= ========================== ==========================
Placed instances (sign-off, without macros)   64,887                     64,056
Registers, clock gates                        17,505, 1,600              17,505, 1,600
Spare cells (with their ties)                 0                          680
Clock tree cells                              847                        629
Hold cells                                    4,485                      3,617
Polarity inverters                            5,339                      5,279
Other inverters and buffers                   7,765                      7,405
Logic, ties                                   26,066, 1,280              26,061, 1,280
Standard-cell area                            11,440.9 um2               11,427.6 um2
Utilization of the core by the netlist        48.1%                      48.1%
Workload power: seq. / clock / comb.          7.34 / 5.63 / 2.62 mW      7.35 / 5.54 / 2.57 mW
Standard-cell power (total less macros)       15.58 mW                   15.46 mW
Leakage, of which the spares'                 3.268 mW, 0                3.244 mW, 6.7 uW
Setup, func, SS / TT / FF (ps)                +83.0 / +189.7 / +243.7    +79.5 / +184.4 / +240.8
Hold, func, SS / TT / FF (ps)                 +28.8 / +16.4 / +10.1      +28.8 / +17.8 / +10.5
Setup and hold, shift, SS (ps)                +909.1, +28.8              +907.7, +28.8
Setup WNS after placement, after the tree     +185.0, +80.3 ps           +177.7, +81.2 ps
Correlation, sign-off minus global route      -1.5 to +54.9 ps           -5.2 to +42.5 ps
Port registers against their mean arrival     12.7 ps                    13.7 ps
Clock-path transition, worst pin              45.4 ps                    45.4 ps
SLVT share                                    1.81%                      1.46%
Static IR drop, VDD / VSS                     1.53% / 1.60%              1.53% / 1.60%
Wire length                                   518,532 um                 522,368 um
Routing violations, DRC, LVS                  0, pass, pass              0, pass, pass
============================================= ========================== ==========================

Release 1.1's column is that of its sixth whole sign-off and its census. The placed instances fell although the spares were added, because the tree and hold repair put fewer cells into this placement, 629 and 3,617 against 847 and 4,485. That difference was not traced to a cause. The leakage is 24 uW below release 1.1's, with the spares' 6.7 uW included. Wire length grew by 0.7%, about what the lane boxes cost in the floorplan zones record.

Unchecked
---------

- The correlation's margin rests on the draw of the placer: two layouts of another seed failed it before power recovery kept sizes (run record *Correlation margin of the read return registers*). The flow keeps the placer's default seed, and this run's figure is +42.5 ps.
- Power and IR drop rest on the register files' typical-only views and specified powers, so they are estimates, as in every release.
