Eighth whole sign-off: release 1.3 on metal only
================================================

Release 1.3 is the first change of function made on metal alone. The MMU drain grows from 512 to 2,048 ``mmu_clk`` cycles (run record *MMU drain change on metal only*), the layout keeps release 1.2's base layers, and twelve spare cells of cluster ``spare_m0`` carry the new counter bits and their logic. ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean clone of commit 7d4753a. It rebuilt the base from release 1.2's RTL, checked it against release 1.2's layout, proved the change list on the netlist, applied it on metal, and ran sign-off on ``signoff/bathinda_dma_metal.toml``, then every project script on the changed layout. It ended with exit code 0 after 44 minutes 44 seconds.

.. image:: 2026-12-26-eighth-signoff.png

The picture is the changed layout's wires (``make picture PICTURE_DEF=build/metal_eco/final.def``). It cannot be told from release 1.2's at this scale, since 22 nets around the MMU bridge's counter were routed again.

The run
-------

.. code-block:: text

   PASS base_cells: all 148371 cells have release 1.2's master, place, orientation and status
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   Metal ECO: 0 routing violations in the whole block with fill
   Metal ECO: 22 touched nets rerouted: ...
   Metal ECO: 0 other nets rerouted
   PASS  frozen       4 of 4 items passed, 189 s
   PASS  crossings    12 of 12 items passed, 289 s
   PASS  equiv        6 of 6 items passed, 473 s
   PASS  rtl          7 of 7 items passed, 1535 s
   PASS  faults       14 of 14 items passed, 286 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bathinda_dma_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

Sign-off's frozen check found the base layers, ports, pins and outline unchanged against the rebuilt base, with 0 cells added, removed, resized or moved and 22 nets rerouted. Its equivalence check proved the changed layout's netlist equal to the resynthesized 1.3 netlist, and its RTL check matched it to the 1.3 RTL (110 of 56,226 points on random cycles, the syndrome registers as before). The function group ran on the 1.3 RTL and bench: every run passed, coverage is 99.5% of lines and 99.1% of branches, 29 of 30 and 19 of 20 mutants were caught (survivors 28 and 104, as in release 1.2), and all 14 planted faults were caught, the two drain faults on the 12-bit counter among them. The DRC deck counted 42,018 markers in the 16 rules that stock blocks break, one more than release 1.2, and judged none.

Every project script passed on the changed layout: the final floorplan check (chain 15 at 542 flip-flops, 66 spare flip-flops with a tied clock outside the chains), the targets, the scan shift through all 16 chains, the views and their read-back, and the census. The placement and tree margins (+177.7 and +81.2 ps) and the correlation of the 500 worst endpoints (-3.3 to +42.5 ps) are the base's: the first two time the base's placed and tree databases, and the correlation takes the base's global routes against sign-off's slack on the changed layout. The metal-only change leaves those stages as they were.

Release 1.2 against 1.3
-----------------------

Release 1.2's figures are those of its seventh sign-off (``runs/2026-12-26-seventh-signoff.rst``).

=========================================== ======================== ========================================
Figure                                      Release 1.2              Release 1.3
=========================================== ======================== ========================================
Placed instances (sign-off's count)         64,056                   64,056
Registers                                   17,505                   17,507
Spares used, idle                           0, 680                   12, 668
Used spares by type                         --                       SDFHx1 2, INVx2 2, NAND2 2, NOR2 2,
                                                                     NAND3 1, AO21 1, XOR2 1, XNOR2 1
Nets rerouted (frozen check)                --                       22, all named by the list
Wire length                                 522,368 um               522,540 um
Vias                                        675,833                  675,929
Setup, func, SS / TT / FF                   +79.5 / +184.4 / +240.8  +79.2 / +184.6 / +240.8 ps
Hold, func, SS / TT / FF                    +28.8 / +17.8 / +10.5    +28.8 / +17.8 / +10.5 ps
Setup, shift, SS / TT / FF                  +907.7 / +1,022.8 /      +909.4 / +1,024.0 / +1,084.5 ps
                                            +1,083.6
Hold, shift, SS / TT / FF                   +28.8 / +17.8 / +10.5    +28.8 / +17.8 / +10.5 ps
Scan chains                                 15 of 1,130 or 1,131,    15 of 1,130 or 1,131, chain 15 of 542
                                            chain 15 of 540
Workload run                                4,615.6 ns               7,221.9 ns
Standard-cell workload power                15.46 mW                 13.85 mW
Leakage                                     3.244 mW                 3.244 mW
IR drop, VDD / VSS                          1.53% / 1.60%            1.28% / 1.60%
Miss efficiency                             0.985 (206 lines a       0.999 (209 lines a kcycle)
                                            kcycle)
=========================================== ======================== ========================================

The worst setup path at SS lost 0.35 ps and does not pass through the change. The new logic's paths have at least 705 ps of setup at SS on the stage's own extraction.

The first release run
---------------------

Commit 79717df adds the figure record of this run (``runs/signoff.csv``), the run records and the flow release guide's account to 7d4753a, none of which the flow reads. On the same build, ``signoff run signoff/bathinda_dma_metal.toml -D build_dir=build -D eco_dir=build/metal_eco --release --out build/signoff/release -j 8`` took 32 minutes:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 184 s
   PASS  faults       14 of 14 items passed, 316 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bathinda_dma_metal: 31 passed; not applicable: antenna, rebuilt, levels

The run at the release commit
-----------------------------

CI on 28db5ed then failed one step, the four-state reset check, which sends a faulting copy after both resets and waited 2,500 ``clk`` cycles for its record. The drain of 2,048 ``mmu_clk`` cycles lasts about 2,731 ``clk`` cycles, so the copy had not yet been answered (run record *MMU latency of 1,024 cycles: testbench for release 1.3*). Neither sign-off nor ``make signoff`` runs that check. Commit a67f256 lets it wait 4,000 cycles, and CI on a clean clone of a67f256 passed all 10 steps in 15 minutes.

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran again from a clean clone of a67f256, which is release 1.3. It took 48 minutes 22 seconds, ended in ``SIGNOFF PASS bathinda_dma_metal: 30 passed`` with every project script passing, and left ``runs/signoff.csv`` unchanged. Every figure of its report equals the first run's, apart from the RTL simulation's run time. On the same build, ``signoff run signoff/bathinda_dma_metal.toml -D build_dir=build -D eco_dir=build/metal_eco --release --out build/signoff/release -j 8`` failed once for the machine, not the design: the faults check copies the project for each planted fault, and with 14 GB left on the disk 12 of the 14 copies or their bench builds stopped on ``No space left on device``, which the check counts as faults not caught:

.. code-block:: text

   error misses_lost_at_mmu_reset: the project could not be copied: [Errno 28] No space left on device: ...
   FAIL  faults       2 of 14 items passed, 180 s
   SIGNOFF FAIL bathinda_dma_metal (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

Once old build folders were removed (93 GB free), the same command ran again on the same build and took 38 minutes:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 256 s
   PASS  faults       14 of 14 items passed, 366 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bathinda_dma_metal: 31 passed; not applicable: antenna, rebuilt, levels

Workload power
--------------

The workload run now lasts 2.6 us longer, because the engine drains for 2,048 ``mmu_clk`` cycles after power-on before it sends the IOTLB's first miss, and the bench waits for that drain (run record *MMU latency of 1,024 cycles: testbench for release 1.3*). Sign-off averages power over the whole run, so the standard-cell figure fell from 15.46 to 13.85 mW, 10.4% below release 1.2's, while the leakage is the same to 7 nW. The release's target of a standard-cell workload power within 1% of 15.46 mW is therefore not met as stated. To see what the change itself costs, the power check ran on release 1.2's layout with release 1.3's bench, in its own folder (``--only power``):

==================================== ============ ============= ========== ===============
Layout and bench                     Workload     Standard-cell Leakage    Energy of the
                                                  power                    workload
==================================== ============ ============= ========== ===============
Release 1.2, release 1.2's bench     4,615.6 ns   15.465 mW     3.2442 mW  571.1 nJ
Release 1.2, release 1.3's bench     7,221.9 ns   13.849 mW     3.2442 mW  836.9 nJ
Release 1.3, release 1.3's bench     7,221.9 ns   13.852 mW     3.2442 mW  836.9 nJ
==================================== ============ ============= ========== ===============

On the same workload, the change adds 3 uW, 0.02%. The longer drain at power-on, not the spare cells, moves the figure.

Unchecked
---------

- The power of release 1.2's layout on the new bench ran as ``--only power`` on the rebuilt base, outside ``make signoff``.
- The workload's drain at power-on is idle time in the power figure; no window was set, since the power settings stand in the locked limits.
- Figures that depend on the register files rest on their typical-only views and the specified macro powers.
