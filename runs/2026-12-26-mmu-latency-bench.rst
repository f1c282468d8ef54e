MMU latency of 1,024 cycles: testbench for release 1.3
======================================================

Release 1.3 lets the system MMU answer a request up to 1,024 ``mmu_clk`` cycles after accepting it (``MMU_MAX_LATENCY``, 256 before) and drains the MMU port for 2,048 cycles after either reset (``MMU_DRAIN``, 512 before), as the interface gives them (Bathinda-DMA interface, Lookups and the IOTLB, and Resets) and the specification derives them (Bathinda-DMA specification, Reset lengths and drains). The RTL change is commit 0670d09, in ``rtl/mmu_bridge.sv`` alone. This record gives the testbench for it, a test that tells the two drains apart, and the function group of sign-off on release 1.3's RTL. The RTL was not changed.

Release 1.2's testbench on release 1.3's RTL
--------------------------------------------

The testbench of release 1.2 (280ebc4) was built against the RTL of 0670d09 and played the twelve runs. Eleven passed. The run at 300 MHz failed, first because the bench opens traffic once its own 512-cycle drain has passed, which leaves the first test waiting on the engine's longer drain, then on every limit that counts a drain of 512 cycles, and last on the watchdog:

.. code-block:: text

   6810625 ERROR warm-up not finished after 4000 cycles: 0 packets unsent, 2 records missing
   90640625 ERROR copy after the MMU reset not finished after 3000 cycles: 0 packets unsent, 1 records missing
   105240625 ERROR copies after the MMU reset not finished after 3000 cycles: 0 packets unsent, 4 records missing
   180000000 ERROR watchdog: run reset_core,reset_mmu,reset_both still going after 180.0 us

At 600 MHz the drain of 2,048 cycles lasts 2,731 ``clk`` cycles, so the 3,000-cycle limits of ``reset_mmu`` passed with about 270 cycles to spare.

Changes to the testbench
------------------------

=============================================== ======================================================================
Change                                          Reason
=============================================== ======================================================================
``MMU_MAX_LATENCY`` from 256 to 1,024           The interface's new bound, set in the package. The MMU model's checks
                                                and clamps follow from it: the latency clamp (``MMU_MAX_LATENCY`` - 6),
                                                the limit up to which responses may be shuffled (``MMU_MAX_LATENCY`` -
                                                24) and the check that fails a response later than ``MMU_MAX_LATENCY``
``MMU_DRAIN`` from 512 to 2,048                 The interface's new drain, set in the package. It moves the MMU model's
                                                checks (no request and ``mmu_rsp_ready`` high throughout the drain),
                                                the edge from which the model counts a response as a possible fill,
                                                and the power-on wait before the first test
Watchdog from 60 to 150 us per test             At 300 MHz one drain lasts 6.8 us, and ``reset_mmu`` spends about
                                                90 us in drains. The 300 MHz run now ends at 235 us, against 600 us
                                                allowed for its four tests
Waits of 3,000 cycles after an MMU reset        Now the drain in ``clk`` cycles plus 2,400, in ``mmu_reset_misses``
                                                (DR-7) and the two stale-request cases of ``reset_mmu``. The drain
                                                alone is 5,461 ``clk`` cycles at 300 MHz. The 2,400 cycles after it
                                                are about the margin that the old limit left after a 512-cycle drain
                                                at 600 MHz (2,317 cycles)
New test ``reset_core_late_response``           Below
Held requests in the MMU model                  The model can hold the requests that it accepts and answer them at a
                                                set edge after the next reset, so that the new test can place the old
                                                responses between the two drains whatever the reset's timing
Counts in the MMU model                         Responses to requests from before a reset, resets, drains that ended
                                                and drains followed by a request answered after them. The new test
                                                reports its scenario from them, and every run prints the drain counts
Frames of responses from before a core reset    A read or write in such a frame fails with a message that names the
                                                wrong match, besides the older message for retired frames
``BUILD`` in ``tb/run.sh``                      The script builds in ``$BUILD/tb`` when ``BUILD`` is set, so that it
                                                can run outside ``build/``
Runs in ``tb/run.sh`` and ``design.json``       The new test joins the two runs that hold ``reset_core``, because
                                                sign-off takes twelve runs at most and there are twelve
=============================================== ======================================================================

Nothing else changed. The other waits after a reset (8,000 and 12,000 cycles) still cover the drain at 300 MHz, with 2,539 and 6,539 cycles after it, and every run passes with them. The DR-2 case of ``reset_core`` still answers its four requests 240 cycles late; the new test answers later than that.

The new test
------------

``reset_core_late_response`` holds four write requests at the MMU model, one under each id, and gives each held page a new frame in the page table while its request is outstanding, so that each held response carries the page's old frame. It then asserts ``rst_n`` alone for 87 ns with a copy queued on the command port, so that the copy is accepted in the first cycles after the reset and its destination miss, for the page held under id 0, leaves as soon as the drain allows. The MMU model answers the held requests from the 600th ``mmu_clk`` edge after ``rst_n`` rises, about 596 cycles after the release in the MMU clock domain, and the copy's own miss 300 cycles after it is accepted. With a drain of 512 cycles that miss is outstanding under id 0 when the old response for id 0 arrives. With a drain of 2,048 the old responses are discarded and the miss leaves later.

The old frames are marked, and any read or write in one of them fails with a message that names the wrong match. The copy's record is checked against the bench's prediction and the lines against their source as in every test, and after the record the destination bytes in the frame that the table maps are compared with the source bytes. The held responses come at most 657 ``mmu_clk`` cycles after their requests were accepted (630 at 300 MHz), inside ``MMU_MAX_LATENCY``, and the MMU model fails any response later than that.

On release 1.2's RTL
~~~~~~~~~~~~~~~~~~~~

The testbench was built against a copy of the RTL outside the repository in which ``rtl/mmu_bridge.sv`` is 280ebc4's, the only RTL file that differs. The new test alone fails:

.. code-block:: text

   3553000 reset_core_late_response: id 0 holds vpn 1b001, remapped from frame 8000010002 to 8000010009
   4502878 ERROR mmu_req_valid high 518 mmu_clk cycles after a reset
   4502878 ERROR mmu_req_id 0 reused while outstanding
   4502878 ERROR more than four MMU requests outstanding
   4647000 reset_core_late_response: 4 held responses taken from 601 mmu_clk cycles after the release, up to 657 cycles after their requests, 1 while a later request of the same id was outstanding
   4708125 ERROR line write to 200000400082, in a frame retired by an invalidation record
   4708125 ERROR line write to 200000400082, in frame 8000010002, which only the response to a request from before the core reset carries: that response was matched with a request sent after the reset
   4708125 ERROR line write to 200000400082 enables ffffffffffffffff is in no running copy's destination
   5126000 end of run: 1 records, 1 copies done, 24 line writes, 72 lines stored, 79 errors
   BENCH FAIL

The old response for id 0 was taken while the copy's miss was outstanding under id 0, and the engine wrote the copy's destination lines into the page's old frame. On the same build, both ``reset_core`` runs and ``reset_mmu`` fail, each first on the drain check (``mmu_req_valid high 518 mmu_clk cycles after a reset``), and the nine other runs pass.

To see the new test fail on its own, a scratch copy of the testbench with ``MMU_DRAIN`` set back to 512 was built against the same RTL. ``reset_core``, ``reset_mmu`` and ``reset_both`` then pass in every run that holds them, and only ``reset_core_late_response`` fails, first on ``mmu_req_id 0 reused while outstanding`` and then on the writes into the old frame.

The testbench stops printing after 40 failures. A second scratch copy that prints up to 400 showed the other checks that the wrong match fails on release 1.2's RTL: each of the 24 line writes in the old frame three times (retired frame, old frame of a response from before the reset, outside every running destination), and then the record and the data:

.. code-block:: text

   4749375 ERROR copy tag 105 pasid 8e001 src 1b000140 dst 1b001080 length 600: record sent before destination line 1b001080 was written
   4750625 ERROR reset_core_late_response: 1532 destination bytes differ from their source after the copy, the first at va 1b001080

The record itself says done with all 0x600 bytes, as predicted, so the failure is seen in the lines and the data, not in the record's fields.

On release 1.3's RTL
~~~~~~~~~~~~~~~~~~~~

On the RTL as it stands the held responses are taken during the drain and discarded, the copy's miss is accepted 2,054 ``mmu_clk`` cycles after the release, and the run passes:

.. code-block:: text

   67833000 reset_core_late_response: id 0 holds vpn 1b001, remapped from frame 800001012e to 8000010135
   68927000 reset_core_late_response: 4 held responses taken from 601 mmu_clk cycles after the release, up to 657 cycles after their requests, 0 while a later request of the same id was outstanding
   MMU port: 19 resets, 18 drains ran to their end, 18 resets followed by a request answered after MMU_DRAIN
   72331000 end of run: 74 records, 56 copies done, 1571 line writes, 3038 lines stored, 0 errors
   BENCH PASS

Runs
----

``BUILD=<folder> tb/run.sh`` built the bench in 299 s on 2 threads and played the twelve runs one after another, while sign-off's function group ran on the same machine. The last time column is the simulator's own wall time in the bench check of that function group (below).

=============================================================================================== ======= ========= ========= ========
Run                                                                                             Verdict Simulated tb/run.sh Sign-off
=============================================================================================== ======= ========= ========= ========
``+test=workload``                                                                              pass    7.2 us    0.3 s     0.09 s
``+test=miss``                                                                                  pass    9.5 us    0.3 s     0.12 s
``+test=cases``                                                                                 pass    13.5 us   0.5 s     0.18 s
``+test=copies``                                                                                pass    14.8 us   0.2 s     0.18 s
``+test=errors``                                                                                pass    29.9 us   0.8 s     0.44 s
``+test=inval``                                                                                 pass    8.9 us    0.2 s     0.21 s
``+test=ordering``                                                                              pass    20.8 us   0.3 s     0.37 s
``+test=stress +seed=1``                                                                        pass    33.8 us   0.6 s     0.56 s
``+test=stress +seed=7``                                                                        pass    42.3 us   0.9 s     0.61 s
``+test=reset_core,reset_both,reset_core_late_response +seed=3``                                pass    72.3 us   0.6 s     0.75 s
``+test=reset_mmu``                                                                             pass    58.8 us   1.0 s     0.70 s
``+test=reset_core,reset_mmu,reset_both,reset_core_late_response +seed=5 +mmu_period_ns=3.333`` pass    235.2 us  2.3 s     1.43 s
All twelve                                                                                      pass              8.3 s     5.6 s
=============================================================================================== ======= ========= ========= ========

The twelve runs together stay far inside the 40 s that ``design.json`` gives the bench. The workload's figures moved a little: ``hit_lines_per_kcycle`` 1000, ``unaligned_lines_per_kcycle`` 996 (992 at release 1.2), ``miss_lines_per_kcycle`` 209 (206) and ``miss_round_trip_cycles`` 153. Release 1.2's bench on release 1.3's RTL gave 994 and 209, so the change follows the RTL's longer drain after power-on, which shifts where ``mmu_clk`` stands against ``clk`` when the measured copies start.

Reset runs at 300 MHz
~~~~~~~~~~~~~~~~~~~~~

Each reset of the 300 MHz run must be followed by traffic that outlasts the new drain. The run applied 34 resets, power-on included. The drains of 31 ran to their end, and after each of those 31 the MMU model accepted a request and answered it once the drain was over, 2,054 to 2,059 ``mmu_clk`` cycles after the release for the first request, for example::

   14126000 MMU port: request accepted 2054 and answered 2060 mmu_clk cycles after a reset
   MMU port: 34 resets, 31 drains ran to their end, 31 resets followed by a request answered after MMU_DRAIN

The three other drains are cut short on purpose by a later reset: ``rst_n`` again 100 cycles into ``READ_DRAIN`` in ``reset_core``, and ``mmu_rst_n`` 200 cycles into the drain and ``rst_n`` 300 cycles into the next in ``reset_mmu``. The run at 600 MHz with seed 3 gave 19 resets, 18 drains ended and 18 followed. No run needed longer traffic.

Function group
--------------

``THREADS=4 signoff run signoff/bathinda_dma.toml --only lock,design,bench,mutants,coverage -j 4`` ran on the RTL of 0670d09 with this testbench, in a folder of its own:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 116 s
   PASS  mutants      2 of 2 items passed, 512 s
           note: survivor 28 (all): rtl/iotlb.sv:643: u_cmd_decoder.u_port.rst_n stuck at 1 in 'lru[set] <= '0', in the logic of u_iotlb.lru
           note: survivor 104 (control): rtl/async_fifo.sv:104: u_mmu_bridge.u_response_fifo.read_clear_seen inverted in 'write_seen || read_clear_seen', in the logic of u_mmu_bridge.u_response_fifo.write_binary
   SIGNOFF PARTIAL bathinda_dma (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The bench item for ``mmu_clk`` read "the runs applied 1.667, 3.333 ns", and ``rst_n`` is low for 0.243 to 2.25% of a run.

============================================ ================================== ==================================
Figure                                       Release 1.2 (seventh sign-off)     Release 1.3 (this run)
============================================ ================================== ==================================
Mutants caught, all modules                  29 of 30 (96.7%)                   29 of 30 (96.7%)
Mutants caught, control logic                19 of 20 (95%)                     19 of 20 (95%)
Coverage of lines                            1,301 of 1,308 (99.465%)           1,301 of 1,308 (99.465%)
Coverage of branches                         544 of 549 (99.089%)               544 of 549 (99.089%)
``unaligned_lines_per_kcycle``               992                                996
``miss_lines_per_kcycle``                    206                                209
``hit_lines_per_kcycle``, round trip, depth  1000, 153, 32                      1000, 153, 32
============================================ ================================== ==================================

The two survivors are those of release 1.2, neither of them in the drain, and the run record *Reset runs at a second clock ratio* gives why they survive. The draw moved by one mutant, because the drain condition's text changed: release 1.2 drew ``drain_count[9]`` stuck at 0 in ``drain_count != 10'd0``, caught, and release 1.3 draws ``mmu_hold`` inverted in ``rtl/mmu_bridge.sv``, caught by ``miss``. No mutant of the new counter bits was drawn. By reasoning, not by a run: a drain shortened by more than the few cycles of the reset synchronizers would fail the MMU model's drain check in every reset run that sends traffic after the reset, and a drain shorter than about 595 cycles would also fail the new test's data checks, because the old responses would then meet the copy's miss.

Planted faults
--------------

The planted faults of ``tests/faults`` are checked by sign-off's faults check, outside the function group. ``THREADS=4 signoff run signoff/bathinda_dma.toml --only faults -j 4`` ran in its own folder on the same tree and took 11 minutes. Every patch applied, including the two drain patches that 0670d09 moved to the 12-bit counter, and each was caught:

.. code-block:: text

   PASS  faults       14 of 14 items passed, 660 s

The faults of the MMU side were caught by these failures:

.. code-block:: text

   no_mmu_drain_after_core_reset: caught by bench:run/test=reset_core,reset_both,reset_core_late_response,seed=3:
     BENCH FAIL, after: 3819408 ERROR mmu_req_valid high 18 mmu_clk cycles after a reset
   drain_not_restarted_by_core_reset: caught by bench:run/test=reset_core,reset_both,reset_core_late_response,seed=3:
     BENCH FAIL, after: 7131737 ERROR mmu_req_valid high 2005 mmu_clk cycles after a reset
   misses_lost_at_mmu_reset: caught by bench:run/test=reset_mmu: BENCH FAIL, after: 13954375 ERROR copies waiting
     on a stale request after the MMU reset not finished after 5132 cycles: 0 packets unsent, 4 records missing

For ``tracker_kept_over_core_reset`` the check quotes the staging buffer's assertion ``write_to_free_slot``, which stops the run. The bench's own check had failed before it, as at release 1.2 ("copy after the core reset not finished after 8000 cycles").

Four-state reset check
----------------------

The four-state check (``make xcheck``, in CI) sends a faulting copy after both resets and waited 2,500 ``clk`` cycles for its record, which covered release 1.2's drain. In the first CI run of release 1.3 it failed, with two of its three records:

.. code-block:: text

   XCHECK FAIL: 0 unknown control values, 2 records
   ERROR: tests/xcheck/xcheck_tb.sv:184: control outputs unknown after reset

The MMU drain of 2,048 cycles lasts about 2,731 ``clk`` cycles, so the copy's miss had not yet gone out. The check now waits 4,000 cycles and passes with three records. The whole sign-off and the release run had passed before, since neither runs it.

Not run
-------

The gate-level runs (``gatesim``) and the whole sign-off were not run, so the twelve runs were not played on a netlist of release 1.3. The power check takes its activity from the workload run, with no window set, and that run now spends its first 3.4 us waiting for the power-on drain, so its power figure and the record check on it may move at the next whole sign-off. That was not measured. The unit tests were not run, apart from ``tb_async_fifo`` on its planted fault in the faults check. The new test was run at 600 and 300 MHz only, with its old responses at one edge after the release, and the scratch testbench with ``MMU_DRAIN`` at 512 is not kept.
