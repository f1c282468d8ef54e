Reset paths at the synchronizers
================================

Release 2.0 dropped two entries of the crossing list, because sign-off's crossing check found no path from ``rst_n`` to ``u_core_reset_seen_sync.stage`` or from ``mmu_rst_n`` to the MMU bridge, and an entry that matches nothing fails. Release 1.3 had needed both. This record traces why.

Runs
----

Release 1.3 was rebuilt from a67f256 through synthesis, scan and the whole layout to its metal-only layout, with the tools installed today. Its base check passed against release 1.2's digest (``PASS base_cells: all 148371 cells have release 1.2's master, place, orientation and status``). Release 2.0's RTL was synthesized again, byte-equal to the release build's netlist, and once more with only the MMU port enable set back to release 1.3's expression. The paths were listed by the timer in func, shift and capture on both releases and on the variant, with scripts that are not in the project. Sign-off's crossing check ran alone on each configuration:

.. code-block:: text

   signoff run signoff/bathinda_dma_metal.toml --only crossings   (release 1.3)   PASS crossings 12 of 12
   signoff run signoff/bathinda_dma_900.toml --only crossings     (release 2.0)   PASS crossings 9 of 9 items passed
   signoff run signoff/bathinda_dma.toml --only crossings         (release 2.0)   PASS crossings 9 of 9 items passed

Cause
-----

The RTL of ``reset_sync`` is the same in both releases. Synthesis builds its ``scan_mode`` bypass in different gates. In release 1.3 the bypass of ``u_core_reset_sync``, ``u_mmu_reset_sync`` and ``u_core_reset_in_mmu_sync`` is an ``OA222`` gate with a redundant third term that takes the pin and the last stage. With ``scan_mode`` at 0 the gate passes only the stage, but it keeps a timing arc from the pin. Release 1.3's MMU port enable (``mmu_side_rst_n && core_in_mmu_rst_n``) is also the input of the seen synchronizer's first stage, so synthesis built one ``NOR2`` for both behind two of those gates, and the pins reached the bridge and the seen synchronizer. Example paths in release 1.3:

.. code-block:: text

   mmu_rst_n -> _055663_ INV -> _055664_/C1 OA222 -> _078071_ OR2 -> _078075_ INV -> ... -> u_mmu_bridge.drain_count[4]/D
   rst_n -> _055665_/C1 OA222 -> _055666_ NOR2 -> u_core_reset_seen_sync.stage[0]/D

In release 2.0 the port's gates take synchronizers of their own. Synthesis builds the MMU reset's bypass as an ``AO21`` and folds the core reset's copy into an ``AO32`` at the seen synchronizer's input, with each pin in an ``AND2`` with ``scan_mode``, which the func constraints hold at 0. The pins then reach the bridge and the seen synchronizer only through the last stage's asynchronous clear, which the check does not follow. With clear arcs followed, the timer finds ``mmu_rst_n`` at the same 32 flip-flops. Release 2.0's RTL with only the port enable set back builds the three ``OA222`` gates again, and ``mmu_rst_n`` again reaches the bridge.

============================================== ============ ======================
Crossings found in func                        Release 1.3  Release 2.0, 900 / 800
============================================== ============ ======================
``other``, ``rst_n`` at ``clk`` flip-flops     1,883        1,875 / 1,875
``synchroniser``, ``rst_n`` at the seen stage  1            none
``other``, ``mmu_rst_n`` at the bridge and the 32           none
seen stages
``mmu_rst_n`` at two spare flip-flops          2            not present
``reset``, synchronizer stages                 8            18
============================================== ============ ======================

``u_core_reset_sync`` keeps its ``OA222`` gate in release 2.0, so the entry for the core reset's own flip-flops still matches. The specification (Clocks, resets and modes, Reset paths in the crossing list) now gives the reason and says that this entry must go if a later synthesis drops the term, and the crossing list says so beside the entry.

Unchecked
---------

- No real crossing was found unlisted in func or shift. Sign-off searches only func: it notes that shift only shifts the chains. The own listing found in shift only the FIFO clear flags, which are listed.
- In capture, ``rst_n`` reaches 1,876 registers and ``mmu_rst_n`` 35 through the bypass, among them the first stage of the other domain's seen synchronizer. Neither configuration has a capture mode, so sign-off does not search these paths, and the crossing list cannot name them: an entry for capture alone was refused (``error run: [[crossing]] other/mmu_rst_n: stages is 2 or more, and the modes are func, shift``). The project's capture check times them.
- In release 2.0's final netlist ``port_reset_driver``, a hold buffer that the placement stage adds, drives the net ``port_reset``, which has no load. It was not looked into further.
