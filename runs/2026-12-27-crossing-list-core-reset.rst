Crossing list: the core reset's entry at the crossing FIFOs
===========================================================

.. image:: 2026-12-26-ninth-signoff-units.png

The crossing list's ``other`` entry from ``rst_n`` takes the core reset at the ``clk`` flip-flops behind the core reset synchronizer. Its reason rests on the reset being held for at least 64 ``clk`` cycles. It named both crossing FIFOs whole, ``u_mmu_bridge.u_request_fifo.*`` and ``u_mmu_bridge.u_response_fifo.*``, although half of each runs on ``mmu_clk``: the request FIFO's read side with its write-pointer and write-clear synchronizers, and the response FIFO's write side, its four words and its read-pointer and read-clear synchronizers. For an ``mmu_clk`` register the reason does not hold, since a reset of 80 ns is as few as 24 ``mmu_clk`` cycles at 300 MHz. A path from ``rst_n`` into one of them that bypassed ``u_core_reset_in_mmu_sync`` would have been a real crossing, and the check would have taken it as listed. This record narrows the entry, holds every other entry against its reason and the clock of what it matches, and signs both designs off again on their layouts. The RTL, the constraints and the layouts are unchanged. The picture is release 2.1's layout, the ninth whole sign-off's.

Runs
----

The machine was new, so both layouts were first rebuilt from the committed sources with ``make gds THREADS=8`` and ``make gds DESIGN=bathinda_dma_large THREADS=8``. Each came out byte-equal to its recorded build:

============================= ============================ =====================================
File                          ``bathinda_dma``             ``bathinda_dma_large``
============================= ============================ =====================================
Synthesized netlist           49c02471                     ac626363
Placed DEF                    0a9e408b                     --
Final DEF                     c39d6a3b                     52ae892f
GDS                           9f3d4841                     690f4744
============================= ============================ =====================================

Sign-off's crossing check then ran alone on each configuration, each with its own ``--out``, once with the list of 05cbb26 and once with the new one:

.. code-block:: text

   signoff run signoff/bathinda_dma_900.toml --only crossings     before  PASS crossings 9 of 9 items passed
   signoff run signoff/bathinda_dma.toml --only crossings         before  PASS crossings 9 of 9 items passed
   signoff run signoff/bathinda_dma_large.toml --only crossings   before  PASS crossings 10 of 10 items passed
   (the same three with the new list)                             after   9 of 9, 9 of 9, 10 of 10 passed

Every configuration found the same crossings with both lists, 2,681 in release 2.1 at either grade and 3,165 in the derivative, and each was taken by the same entry.

What the core reset reaches
---------------------------

In func, with ``scan_mode`` held at 0, the check finds ``rst_n`` beyond its synchronizers only through the redundant term of ``u_core_reset_sync``'s bypass gate (*Bathinda-DMA specification*, Reset paths in the crossing list), so it reaches what ``core_rst_n`` drives. On ``mmu_clk`` that is nothing but the stages of ``u_core_reset_in_mmu_sync`` and ``u_mmu_port_core_reset_sync``, which the ``reset`` entry takes. Of the two FIFOs it reaches four ``clk`` registers in both designs: ``write_clear`` and ``write_running`` of the request FIFO and ``read_clear`` and ``read_running`` of the response FIFO. These are the flags that the core hold sets and clears to start the clear handshake.

============================== ============= ============= ==================
``rst_n`` under ``other``      Release 2.1   Derivative    Clock
============================== ============= ============= ==================
``u_iotlb``                    686           1,134         ``clk``
``u_line_tracker``             354           386           ``clk``
``u_completion_reporter``      328           328           ``clk``
``u_copy_scheduler``           168           168           ``clk``
``u_staging_buffer``           136           136           ``clk``
``u_cmd_decoder``              94            94            ``clk``
``u_write_datapath``           70            73            ``clk``
``u_line_streamer``            28            28            ``clk``
``u_read_datapath``            4             4             ``clk``
``u_context_table``            1             1             ``clk``
``u_mmu_reset_seen_sync``      2             2             ``clk``
``u_request_fifo``             2             2             ``clk``
``u_response_fifo``            2             2             ``clk``
Total                          1,875         2,358
============================== ============= ============= ==================

The 118 register names that the entry takes in release 2.1 (117 in the derivative, which has no generation bits) were looked up in the RTL by the ``always_ff`` block that assigns them. All but four have a synchronous reset. The four are the IOTLB's miss-slot fields ``request_page``, ``request_is_write``, ``slot_miss_page`` and ``slot_wait_id``, 200 flip-flops in both designs, which are loaded outside the reset branch, so the reset reaches them through their load enable. The old reason spoke only of a flip-flop settling to its reset value, so it did not cover them either.

The entries before and after
----------------------------

The core reset's entry now names the four FIFO registers in place of both whole FIFOs, and its reason covers the registers without a reset. A first draft named every ``clk`` register of the two FIFOs, the request FIFO's write side and the response FIFO's read side with the synchronizers that each reads through. Sign-off refused it, because it holds every name in an entry to a crossing that the entry takes:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 97 s
           fail other/rst_n: u_mmu_bridge.u_request_fifo.write_seen, u_mmu_bridge.u_request_fifo.write_binary,
           u_mmu_bridge.u_request_fifo.write_gray, u_mmu_bridge.u_request_fifo.memory,
           u_mmu_bridge.u_request_fifo.g_pointer_sync*.u_read_gray_sync.stage* and 6 more: matches no crossing that
           an earlier entry has not taken

So the entry names only what the core reset reaches. A path from ``rst_n`` into any other FIFO register, on either clock, is now left to fail the check.

=============================================== ======================================================= ===================================================
Entry                                           Before                                                  After
=============================================== ======================================================= ===================================================
``other`` from ``rst_n``, units                 the ten core units and ``u_mmu_reset_seen_sync``        unchanged
``other`` from ``rst_n``, crossing FIFOs        ``u_request_fifo.*``, ``u_response_fifo.*`` (568       ``u_request_fifo.write_clear``, ``.write_running``,
                                                flip-flops, 262 of them on ``mmu_clk``)                 ``u_response_fifo.read_clear``, ``.read_running``
``other`` from ``rst_n``, reason                flip-flops reset synchronously, settling to their       ``clk`` flip-flops alone, settling to their reset
                                                reset value                                             value, the FIFO's held state, or a value loaded
                                                                                                        again before it is read
=============================================== ======================================================= ===================================================

Every other entry was held against its reason and against the clock of what it takes in each configuration, and none is wider:

============================================= =========================================== ==================== ==================
Entry                                         Takes                                       Release 2.1          Derivative
============================================= =========================================== ==================== ==================
``reset`` from ``rst_n``                      both stages of six synchronizers, four on   8 ``clk``,           the same
                                              ``clk`` and two on ``mmu_clk``              4 ``mmu_clk``
``reset`` from ``mmu_rst_n``                  both stages of three synchronizers, one on  2 ``clk``,           the same
                                              ``clk`` and two on ``mmu_clk``              4 ``mmu_clk``
``reset`` from ``mmu_rst_n``, derivative's    ``u_mmu_reset_seen_sync.stage[0]``          --                   1 ``clk``
own
``synchroniser``, Gray pointers               each pointer into its first stage on the    6 ``clk``,           the same
                                              far clock                                   6 ``mmu_clk``
``synchroniser``, clear flags                 each flag into its first stage on the far   2 ``clk``,           the same
                                              clock                                       2 ``mmu_clk``
``qualified``, request FIFO words             its 272 bits, each into both lanes of the   544 ``mmu_clk``      the same
                                              request port
``qualified``, response FIFO words            its 228 bits, each into one ``clk``         228 ``clk``          the same
                                              register
============================================= =========================================== ==================== ==================

The specification (Clocks, resets and modes, Reset paths in the crossing list) describes the entry, and the crossing list says beside it why only four FIFO registers are named.

Sign-off of both designs
------------------------

``make signoff THREADS=8`` then ran from a clean clone of cfeb16a, with the locked files beside it. It rebuilt both layouts from the RTL, byte-equal to the table above, and ran every configuration whole:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 439 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS bathinda_dma_900: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS bathinda_dma: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check read every figure back as ``runs/signoff.csv`` holds it. Release 2.1's project checks gave release 2.1's figures, and failed only on the two stage margins that stand in the pending list:

.. code-block:: text

   FAIL margin_place: setup WNS +54.2 ps at the slow corner, at least +150 ps
   FAIL margin_cts: setup WNS +31.3 ps at the slow corner, at least +60 ps
   PASS correlation: 500 of 500 endpoints compared, sign-off minus global route -1.5 to +15.0 ps, 0 beyond 60 ps
   Census: register to nearest spare cluster: median 11.5 um, 99th percentile 19.9 um, farthest 24.7 um

The derivative's configuration passed whole as well, and its project checks failed only on the two misses that stand in the pending list:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 339 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS bathinda_dma_large: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   FAIL correlation: 500 of 500 endpoints compared, sign-off minus global route -4.4 to +64.3 ps, 14 beyond 60 ps
   FAIL census: a register lies 28.4 um from the nearest spare cluster, over 25.0 um

The run took 132 minutes on 8 threads, both designs and every project check included, and make ended with exit 2 on those four listed misses. Timing is unchanged: release 2.1 has +39.0 ps of setup at SS at 900 MHz and +178.0 ps at 800 MHz, with +4.3 ps of hold at FF, and the derivative +73.9 ps and +10.1 ps.

Unchecked
---------

- No netlist with a real path from ``rst_n`` into an ``mmu_clk`` register was built, so the narrowed entry has not been seen to refuse one. The refusal of the first draft shows only that each name must match a crossing.
- The ten unit names of the entry still take any ``clk`` register of their units that the core reset reaches. By the RTL only ``u_mmu_bridge`` and the synchronizers take ``mmu_clk``, so none of them holds an ``mmu_clk`` register.
- Sign-off searches func only: it notes that shift only shifts the chains. Capture is not searched, and the project's capture check times the reset paths there (*Targets outside sign-off*).
- The register names were matched to their ``always_ff`` blocks by a script that is not in the project.
