Metal-only ECO stage and its trial
==================================

The metal-only ECO stage (``flow/metal_eco.tcl``, ``make metal-eco``) was built and tried end to end before any real change needs it. It ran first on release 1.1's layout, which has no spares, then on release 1.2's layout with a change list that uses spares in both clock domains and alters no function. Sign-off's frozen, equivalence, RTL, DRC, LVS and timing checks passed on the changed layout, under the metal-only configuration ``signoff/bathinda_dma_metal.toml``, and so did the scan shift through all 16 chains. The trial is not released: release 1.2 is the base layout itself.

Input checks
------------

Each list in ``tests/metal_eco/bad_*.changes`` was run through ``make metal-eco`` on a copy of release 1.1's layout, and again on a layout with spares. Each was refused before any change, with the folder left empty and make stopping:

======================== =========================================================================================
List                     Message
======================== =========================================================================================
``bad_command``          ``line 3: unknown command 'size'; a metal-only ECO takes only connect and disconnect``,
                         and the same for ``place``, ``remove`` and ``add``
``bad_syntax``           ``cannot parse 'connect ... ren_in'; the form is 'connect INSTANCE PIN NET'``
``bad_instance``         ``instance metal_eco_missing_instance is not in the base database``
``bad_fill``             ``FILLER_0_6 is a fill, decap or tap cell (FILLERxp5_ASAP7_75t_R)``, a decap, a tap and
                         an end cell, and a missing ``FILLER_`` name refused by its prefix
``bad_pin``              ``fakeregfile_32x46 has no pin rdata_out[99]``
``bad_supply``           ``.../VDD is a supply pin``, then ``VSS is a supply net``
``bad_connected``        ``.../ren_in is already on net _021508_; disconnect it first in the list``
``bad_disconnect_twice`` ``.../ren_in is not connected at this point of the list``
``bad_drivers``          ``net clk would have 2 drivers: ...rdata_out[0], port clk``
``bad_open_input``       ``input .../ren_in would be left unconnected``
``bad_undriven``         ``net _017762_ would have 4 loads and no driver``
``bad_empty``            ``the list holds no command``
======================== =========================================================================================

The checks after routing were seen to fail on patched copies of the stage, which were not kept: a moved cell, a swapped master, a reconnected pin and a destroyed wire were each reported, and a cell planted over another gave seven violations in the whole-block check. On release 1.1's layout, ``tests/metal_eco/release_1_1.changes`` swaps the inputs of two NAND2 gates and moves two loads between nets. It routed clean in 17 s, with 7 touched nets and no other net rerouted, and the equivalence tool proved the changed netlist equal to the RTL.

The trial
---------

``tests/metal_eco/trial.changes`` makes four changes on release 1.2's layout, two in each clock domain:

- An inverter pair of spares in front of a register's data input: ``spare_c09_invx2_0`` and ``_1`` before ``u_read_datapath.stage2_slot[3]`` on ``clk`` (1,081 ps of setup slack), and ``spare_m0_invx2_0`` and ``_1`` before ``u_mmu_bridge.u_response_fifo.write_binary[1]`` on ``mmu_clk`` (1,414 ps).
- A spare flip-flop put into use. ``spare_c09_sdfhx1_0`` takes its clock from ``clknet_leaf_353_clk``, the leaf of ``stage2_lane[1][38]`` and ``[47]``, two neighbours of chain 5, and stands between them in the chain. Its scan enable comes from the net at the later neighbour's scan enable, and its data input from that neighbour's data net. ``spare_m0_sdfhx1_0`` does the same on ``mmu_clk``, between ``write_clear`` and ``write_running`` in chain 15. Each output feeds only the next scan input, so in functional mode it is read by nothing.

The flip-flops and the registers were picked on the base layout as the nearest that fit: within 12 um of the spare cluster, clocked by a leaf of the tree rather than a clock gate, and neither a port register, a synchronizer stage, a Gray pointer nor a clear flag.

The trial ran twice. The first time it ran on the layout of commit 6e55f43, before the power recovery kept cell sizes. The second ran on release 1.2's layout (commit 986220b), where the scan enable net at ``write_running`` had another name (``net9673``), so the list names that one. Each ran on a copy of the build folder, with sign-off's own ``--out``:

.. code-block:: sh

   make metal-eco BUILD=COPY ECO_CHANGES=tests/metal_eco/trial.changes
   signoff run signoff/bathinda_dma_metal.toml -D build_dir=COPY -D eco_dir=COPY/metal_eco \
     --only frozen,equiv,rtl,drc,lvs,timing --out COPY_SIGNOFF -j 6

The scan shift followed the three steps of ``make scan-shift`` by hand on the stage's database and netlist, because make in a copied build folder rebuilds the layout: its stamps hold the folder's path.

.. code-block:: text

   Metal ECO: check of open inputs and undriven nets passed
   Metal ECO: 38 commands on 20 nets
   Metal ECO: 0 routing violations left after 2 s of detailed routing
   Metal ECO: 0 routing violations in the whole block with fill
   Metal ECO: instance comparison: 148371 instances against 148371 in the base, 0 differences in count, master, location, orientation or status
   Metal ECO: connection comparison: 0 pins differ from the base with the list applied
   Metal ECO: 20 touched nets rerouted: ...
   Metal ECO: 7 other nets rerouted: _004995_ _023405_ _023413_ _023987_ _031842_ net10991 net10994
   Metal ECO: run time 18 s

============================================ ========================== ==========================
Figure                                       First trial (6e55f43)      Release 1.2 (986220b)
============================================ ========================== ==========================
Stage run time, make                         22 s                       25 s
Nets rerouted, touched and other             20 and 4                   20 and 7
Frozen: base layers, ports, pins, outline    0 changes each             0 changes each
Frozen: cells added, removed, resized, moved 0, 0, 0, 0                 0, 0, 0, 0
Frozen: nets rerouted                        24                         27
Equivalence with the synthesized netlist     PASS, 17,524 registers     PASS, 17,524 registers
RTL check                                    PASS, 114 of 56,230 points PASS, 118 of 56,230 points
                                             on random cycles           on random cycles
DRC (65 of 325 windows), LVS                 PASS, PASS                 PASS, PASS
Timing group: setup SS, hold FF              PASS, +88.0 and +10.1 ps   PASS, +79.4 and +10.5 ps
Base layout: setup SS, hold FF               +88.0 and +10.1 ps         +79.5 and +10.5 ps
Scan shift                                   SCAN PASS                  SCAN PASS
Chains one longer                            5 and 15                   5 and 15
Sign-off checks, run time                    13 passed, 20 min          13 passed, 19 min
============================================ ========================== ==========================

The worst setup and hold slack of the block did not move on the stage's own extraction. On release 1.2's layout the inverter pairs took 40 and 50 ps of setup from paths with over a nanosecond to spare, and gave their hold 32 and 33 ps more at SS. The spare flip-flops' scan paths kept 18.8 and 20.3 ps of hold at FF, because each spare stands on the leaf of both its neighbours.

What broke on the way
---------------------

- The spare gates and their tie nets are marked do-not-touch, and the database refused to reconnect them. The stage now lifts the mark on the cells and nets that the list names, and sets it again after the edits.
- The first trial list had been kept in the test cases, which must equal the locked set for this release. The lists now stand in ``tests/metal_eco``.
- The router moved 4 and 7 nets beyond those that the list touched. The stage names them and does not fail on them, since they are only metal. The frozen check counted them among its 24 rerouted nets.
- ``make scan-shift`` and the other layout targets can't run in a copy of a build folder, because every stage's stamp holds paths under the folder, so make rebuilds the layout there.

Unchecked
---------

- No functional change was tried, so the path from an RTL patch in ``eco/`` to a resynthesized netlist that ``files.synth`` names has no make target and no run.
- The frozen check's ``clock_tree`` item was not asked for. The trial adds two sinks to the trees.
- The clock slew, gate enable and correlation scripts of ``make targets`` were not run on the trial's layout.
- The equivalence tool's own proof of the trial's netlist was not run; sign-off's equivalence and RTL checks stood for it.
