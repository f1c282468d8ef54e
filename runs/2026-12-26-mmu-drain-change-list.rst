MMU drain change on metal only
==============================

Release 1.3 lets the system MMU answer up to 1,024 ``mmu_clk`` cycles late, and the MMU bridge's drain after either reset grows from 512 to 2,048 cycles with it (specification, Reset lengths and drains). The drain counter grows from 10 to 12 bits, and bit 9 no longer loads 1 at reset. The change is made as after tape-out: release 1.2's base layers stay as they are, and the counter's new bits and logic come from spare cells connected on metal. This record covers the rebuilt base, the change list and its derivation, the netlist proof before layout, and the metal-only stage. The sign-off of the changed layout has a record of its own.

The base
--------

``rtl/`` holds release 1.3. Make rebuilds release 1.2's RTL in ``build/base/rtl`` by taking the RTL change (``eco/release_1_3.patch``) off a copy of it, and synthesizes and lays out the base from there with the flow as it stood at release 1.2. ``make base-check`` writes a table of every cell of the rebuilt layout (name, master, place, orientation and placement status), digests it by unit, and compares the digests with ``eco/release_1_2_base.digest``, which the same scripts wrote from release 1.2's release build (``make base-digest BASE_DIGEST_WRITE=1``).

The base came out identical every time it was built: in a clone of b23b325 with release 1.2's RTL, at another folder and 8 threads (its final DEF byte for byte equal to release 1.2's), and under the new make targets from ``build/base/rtl`` at c1164f3:

.. code-block:: text

   Base: 148371 cells in 28 groups from build/base/cells.txt
   PASS base_cells: all 148371 cells have release 1.2's master, place, orientation and status

The check was seen to fail on two changed bases, release 1.1's layout and a copy of the table with one fill cell moved by one site:

.. code-block:: text

   Base: group u_write_datapath differs, 4703 cells against 4702
   FAIL base_cells: 26 of 28 groups differ from release 1.2's layout
   Base: group FILLER differs, 78567 cells against 78567
   FAIL base_cells: 1 of 28 groups differ from release 1.2's layout

Stage stamps used to hold the build folder's path, so make rebuilt the layout in a copy of a build folder. They now name build files relative to the folder. A copy of the whole build folder made with ``cp -a`` ran ``make base-check BUILD=COPY`` without rebuilding any stage.

Derivation
----------

The resynthesized 1.3 netlist (``make resynth``) was read against the base's final netlist around the counter. Synthesis had formed the 1.2 drain condition as one net, the zero test of the counter's ten bits, and every use of the condition reads that net or its inverse: the count enables of bits 0 to 8, the clock gate enables of the response FIFO's words, and the control of the request and response port buffers. Bits 0 to 8 count down whenever the condition allows, and their logic gives the right value for a 12-bit count when the wider condition is put in its place. Bit 9's logic (``R | (c9 & ~z8)``, with ``R`` the reset and ``z8`` the zero test of bits 0 to 8) has no enable, because in 1.2 a zero count below bit 9 ended the drain, so bit 9 needs new logic. The resynthesized netlist forms the same terms:

.. code-block:: text

   draining     NAND2(~c11, AND3(z8, ~c10, ~c9))
   bit 9        AND3(~R, XNOR2(~c9, z8), draining)
   bit 11       OAI21(AND3(z8, ~c10, ~c9), ~c11, ~R)

The change list (``eco/release_1_3.changes``) builds these from cluster ``spare_m0``, which stands 15 um east of the counter, among the ``mmu_clk`` registers. Its two flip-flops and ten of its gates are used. The flip-flops hold the counter bits inverted, since ``SDFHx1`` has only ``QN``.

======================= =============================================== ================================================
Spare                   RTL signal                                      Function
======================= =============================================== ================================================
``spare_m0_sdfhx1_0``   ``drain_count[10]``                             register, ``QN`` is ``~c10``
``spare_m0_sdfhx1_1``   ``drain_count[11]``                             register, ``QN`` is ``~c11``
``spare_m0_nand3x1_0``  ``draining``                                    ``~(z9 & ~c10 & ~c11)``
``spare_m0_invx2_0``    ``!draining``                                   takes every load of release 1.2's ``z9``
``spare_m0_nand2x1_0``  count enable, active low                        ``~(~R & draining)``
``spare_m0_xor2x1_0``   next ``drain_count[9]``, inverted               ``~c9 ^ z8``
``spare_m0_nor2x1_0``   next ``drain_count[9]``                         loads 0 at reset, counts when enabled
``spare_m0_invx2_1``    ``drain_count[10]``                             true polarity for the next term
``spare_m0_xnor2x1_0``  next ``drain_count[10]``, inverted              ``~(c10 ^ z9)``
``spare_m0_nor2x1_1``   next ``drain_count[10]``                        loads 0 at reset, counts when enabled
``spare_m0_ao21x1_0``   next ``drain_count[11]`` out of reset, inverted  ``(z9 & ~c10) | ~c11``
``spare_m0_nand2x1_1``  next ``drain_count[11]``                        loads 1 at reset
======================= =============================================== ================================================

Here ``z9`` is the base's net ``_026623_``, the zero test of bits 0 to 9 and release 1.2's whole idle condition, and ``z8`` is ``_026622_``. Its three loads (the AND4 ahead of the clock gate enables, the response port's inverter and the inverter ahead of the count enables and the request port) move to the new ``!draining``. Bit 9's data input moves to the new logic, and its old gate is left driving nothing. The flip-flops hang on ``clknet_leaf_20_mmu_clk``, the leaf of ``drain_count[3]``, ``[5]`` and ``[6]``, take scan enable from ``net4483``, the scan enable tree's net at the counter, and go between ``drain_count[3]`` and ``[5]`` in chain 15, so that both shift paths stay on one leaf. The cluster's AND2, OR2, OA21, AO22, AOI22 and BUFx2 stay idle, and so do the other 66 spare flip-flops.

The block has one ``mmu_clk`` chain, chain 15, since ``mmu_clk`` has 540 scan flip-flops against ``clk``'s 1,130 a chain. Both new flip-flops therefore join chain 15, which grows to 542. A chain of the other clock would cross clocks.

Netlist proof
-------------

``make equivalence-eco`` applies the list to the base's final netlist without routing (``flow/metal_eco.tcl`` with ``METAL_ECO_NETLIST``), and proves it equal to the resynthesized netlist. ``eco/release_1_3.names`` gives each used spare flip-flop the name of the register that it became, so that the proof pairs it by name. The proof runs from both resets, with scan held off, and with the unreset data registers of both sides chosen after the reset, as both netlists leave them. It took 2 minutes under make, resynthesis included:

.. code-block:: text

   Equivalence: spare_m0_sdfhx1_0 compared as u_mmu_bridge.drain_count[10]$_DFFE_PP_
   Equivalence: spare_m0_sdfhx1_1 compared as u_mmu_bridge.drain_count[11]$_DFFE_PP_
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one),
   assuming inputs held at constants: scan_en=0, scan_mode=0; ... unset_registers: chosen_after_reset

Without the names, the same proof found no partner for the two spares, took the resynthesized ``drain_count[10]`` and ``[11]`` for constants, and ended undecided after 10 minutes, which counts as a failure. CI runs the proof, since it fits in CI's time.

The metal-only stage
--------------------

``make metal-eco`` applied the list to the routed base in 25 s:

.. code-block:: text

   Metal ECO: 78 commands on 22 nets
   Metal ECO: 0 routing violations in the whole block with fill
   Metal ECO: 0 antenna violations
   Metal ECO: instance comparison: 148371 instances against 148371 in the base, 0 differences in count, master, location, orientation or status
   Metal ECO: connection comparison: 0 pins differ from the base with the list applied
   Metal ECO: 22 touched nets rerouted
   Metal ECO: 0 other nets rerouted
   Metal ECO: after slow, setup 73.0 ps (TNS 0.0), hold 29.4 ps (TNS 0.0)
   Metal ECO: after fast, setup 234.9 ps (TNS 0.0), hold 10.9 ps (TNS 0.0)

The block's worst slack did not move on the stage's own extraction. The new paths have at least 705 ps of setup at SS and 23 ps of hold at FF; the nearest to hold is the scan path from ``spare_m0_sdfhx1_0`` to ``sdfhx1_1``. The scan shift through all 16 chains passed on the changed netlist, with chain 15 at 542 flip-flops.

Unchecked
---------

- Only the list above was derived. No second cluster or other leaf was tried, and the gates were chosen by hand from the resynthesized terms, not by a tool.
- The proof holds ``scan_en`` and ``scan_mode`` at 0. Shift is covered by the scan shift test, and capture by sign-off's func mode.
