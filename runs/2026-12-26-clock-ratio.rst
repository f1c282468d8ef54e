Reset runs at a second clock ratio
==================================

A scratch run of the testbench with ``clk`` at 200 MHz (``+period_ns=5.0``), outside the specification, had failed ``reset_mmu`` on the RTL as frozen. The failure was reproduced at commit 3ac6bb0, traced to the testbench and the simulator, and fixed in the testbench. The RTL is unchanged. The interface now gives the ``mmu_clk`` range that the resets and crossings are specified for, and the bench runs every reset test at a second clock ratio. The same work specifies the IOTLB replacement policy and tests it.

Cause
-----

The run stalled after the MMU reset swept to phase 1 of ``clk``::

    16788000 reset_mmu: assert at phase 1/8 of the other clock
    56872500 ERROR traffic after the swept reset not finished after 8000 cycles: 0 packets unsent, 4 records missing
      waiting for copy tag 125 pasid 9c001 src 2010c400 dst 2010e800 length 1700, 9 lines written, 92 of 92 reads made, 1 in flight
      1 reads in flight at the port, 0 MMU requests outstanding, cmd_valid 0 cmd_ready 1

Every MMU request after ``MMU_DRAIN`` was answered. The line port showed read tag 39 returned at two edges in a row (cycles 3375 and 3376) and the read under tag 8, accepted at cycle 3372, never returned, so the engine's in-order staging waited for it and the writes stopped. Prints added to a scratch copy of the slice model showed that its ``always @(negedge clk)`` block did not run at 16875.000 ns, so the return of tag 8 chosen at the rising edge before was never driven, and the model then counted the second transfer of tag 39 as the return of tag 8.

The MMU reset was released at 16875.000 ns, 4/8 of a ``clk`` period after a rising edge, which is exactly a falling edge of ``clk``. The task that releases it waits on a rising edge of ``clk`` right after. A module of 20 lines shows the same behaviour in the simulator of the sign-off command (Verilator 5.046 with ``--timing``): a process that waits for a rising edge, waits half a period and then waits for a rising edge again loses one falling edge per round for an ``always @(negedge clk)`` block (21 of 25 seen), and the mirror case loses rising edges. The RTL takes no part in it. At 1.25 ns the phase 1 release also lands on a falling edge; whether an edge was lost there was not checked, since the run passed.

The testbench now moves every reset assertion and release at least 20 ps off both edges of both clocks, in steps of 30 ps (``clear_of_edges``, which before looked at rising edges and assertions only). With that change the run at 200 MHz passes.

Clock ratio
-----------

The crossing FIFOs' clear handshake keeps its seen flags until the far side drops its own flag, the drains count cycles of their own clock, and the core learns of an MMU reset through the same synchronizer that stops its side of the FIFOs. None of this needs a ratio between the clocks. To test that, the fixed bench swept ``reset_core``, ``reset_mmu`` and ``reset_both`` (seeds 3 and 11) over ``clk`` at 1.25, 2.5 and 5.0 ns and ``mmu_clk`` at 1.0, 1.25, 1.667, 2.5, 3.333, 5.0, 6.667 and 10.0 ns, 96 runs on the real RTL. All passed but three, each a limit of the bench and not of the engine: with ``mmu_clk`` at 10 ns, ``MMU_DRAIN`` alone lasts 4096 ``clk`` cycles, beyond the 3000 cycles that ``reset_mmu`` allows for DR-7, and with ``clk`` at 5 ns and ``mmu_clk`` at 1.0 or 1.25 ns the MMU answers the held request before the reset, which the bench reports as a scenario error. The RTL was therefore not changed, and ``make unit`` and the synthesis equivalence check were not rerun.

The interface (Bathinda-DMA interface, Ports and Resets) now allows ``mmu_clk`` from 300 to 600 MHz, and gives ``RESET_MIN`` of 80 ns as 64 ``clk`` cycles and 24 to 48 ``mmu_clk`` cycles. The specification's estimate of the handshake, 16 cycles of the slower clock, is 53 ns at 300 MHz, so 80 ns still covers it. ``clk`` stays at 800 MHz.

The bench takes ``+mmu_period_ns`` and a list of tests in ``+test``. To keep twelve runs, ``reset_core`` and ``reset_both`` share one run, and the twelfth plays all three reset tests with ``mmu_clk`` at 300 MHz::

    +test=reset_core,reset_both +seed=3
    +test=reset_mmu
    +test=reset_core,reset_mmu,reset_both +seed=5 +mmu_period_ns=3.333

IOTLB replacement
-----------------

The interface had left the victim of a fill free, so mutants 28 and 108 in the IOTLB's pseudo-LRU tree could not be caught. It now gives the policy that ``rtl/iotlb.sv`` implements (Bathinda-DMA interface, Lookups and the IOTLB): the lowest free way, else the way that a three-bit tree points to, moved by every fill and every lookup that finds its page. The ``copies`` run reads pages A to E of one set in the order A B C D A E B D A C E and checks each step for one MMU read request or none. The policy makes exactly A, B, C, D, E, C and E miss. A short scratch model of the alternatives, not kept, gave another sequence for true LRU, FIFO, either fixed end way, and a tree that lookups do not move.

Mutants
-------

Each survivor was first replayed on a scratch copy of the RTL outside the repository, with the mutation confined to the response FIFO or the IOTLB. Then ``signoff run signoff/bathinda_dma.toml --only lock,design,bench,mutants,coverage -j 3 --out build/signoff/function`` ran at commit bd4d2b4, the final RTL and bench::

    PASS  bench        16 of 16 items passed, 194 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  mutants      2 of 2 items passed, 557 s
            note: survivor 28 (all): rtl/iotlb.sv:643: u_cmd_decoder.u_port.rst_n stuck at 1 in 'lru[set] <= '0', in the logic of u_iotlb.lru
            note: survivor 104 (control): rtl/async_fifo.sv:104: u_mmu_bridge.u_response_fifo.read_clear_seen inverted in 'write_seen || read_clear_seen', in the logic of u_mmu_bridge.u_response_fifo.write_binary

The bench item for ``mmu_clk`` read "the runs applied 1.667, 3.333 ns". ``signoff run signoff/bathinda_dma.toml --only gatesim -j 3 --out build/signoff/gatesim`` then played the twelve runs on the synthesized netlist and on the final netlist of this build folder (the current main's layout), from three random starts and from all ones::

    PASS  gatesim      24 of 24 items passed, 350 s

======== ========================================= ========================================================================
Mutant   Change                                    Status
======== ========================================= ========================================================================
5        Response FIFO, write side's seen flag     Caught by the 300 MHz run: the core reset in ``reset_core`` with four
         stuck at 0                                misses outstanding never ends ("second PASID after the core reset not
                                                   finished after 8000 cycles"). At 600 MHz the write side's hold ends
                                                   before the core's clear flag falls, so the flag is never needed.
108      IOTLB ``result_hit`` inverted             Caught by ``copies``: "replacement step 8: page A made 1 MMU requests,
                                                   expected 0".
28       IOTLB tree not reset                      Survives. A set is full only after a fill into each of its four ways,
                                                   and those fills write all three bits, so the reset value is never
                                                   read. No test at the ports can catch it.
104      Response FIFO, write pointer cleared      Survives. The write side clears its pointer before it sees the core
         before the core's clear flag is seen      stop. On an MMU reset the core stops through ``mmu_reset_seen`` no
                                                   later than it could see that pointer move, and the IOTLB drops any
                                                   response taken while ``mmu_reset_seen`` is high. On a core reset the
                                                   core side is stopped first. This is reasoning. The scratch replay
                                                   passed every reset test with ``clk`` at 1.25, 2.5 and 5.0 ns and
                                                   ``mmu_clk`` from 0.5 to 5.0 ns, and failed only where the real RTL
                                                   fails alike, at five ratios with ``mmu_clk`` faster than ``clk``
                                                   (bench scenario limits). A replay that also inverted the
                                                   same input of the seen flag passed with ``clk`` at 1.25 ns and
                                                   ``mmu_clk`` from 1.667 to 5.0 ns.
======== ========================================= ========================================================================

The run's repeat commands are in ``build/signoff/function/mutants/runs/5.log.cmd`` and ``108.log.cmd``.

======================================== ===================================== =====================================
Figure                                   Before (fourth sign-off, 18ac707)     After (function group, bd4d2b4)
======================================== ===================================== =====================================
``reset_mmu`` with ``clk`` at 5 ns       fails                                 passes
Runs with ``mmu_clk`` at 300 MHz         none                                  one, with every reset test
Mutants caught, all modules              27 of 30 (90%)                        29 of 30 (96.7%)
Mutants caught, control logic            18 of 20 (90%)                        19 of 20 (95%)
Coverage of lines, branches              99.465%, 98.907%                      99.465%, 98.907%
Twelve runs in Verilator                 3.5 s                                 6.0 s
======================================== ===================================== =====================================

The count before includes survivor 24, which the ``reset_mmu`` test of commit 4004db8 catches. The Verilator times are from ``tb/run.sh`` in this build folder.

Not checked
-----------

Resets shorter than 80 ns, ``mmu_clk`` faster than 600 MHz, and ``clk`` at any period but 1.25 ns in the twelve runs. The sweep above ran the reset tests alone, not the other nine tests, at the other ratios.
