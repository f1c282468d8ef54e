Planted faults
==============

Every high row of the design review (DR-1 to DR-9, R2-1 to R2-4, F-1 and F-2) now has a planted fault, a patch under ``tests/faults`` that undoes the row's fix in the RTL, except DR-9, which has none (below). The fourteen patches are listed as ``[[fault]]`` entries in ``signoff/bathinda_dma.toml``. Thirteen must fail the testbench. The crossing FIFO fault of DR-8 must fail the new unit test ``tb_async_fifo``, because the testbench cannot see it. The RTL is unchanged.

Each patch was first applied by hand to a copy of the project outside the repository, where ``tb/run.sh`` ran all twelve runs: once with the testbench of commit 3ac6bb0, and again at commit c0ad5b5, which holds the testbench of main at e498f37 (the reset tests at a second clock ratio and the IOTLB replacement test) and the three test changes below. The sign-off command's faults check then ran at commit c7701fe.

Results
-------

The table gives each row's patch, the tests that failed on it in the hand run at c0ad5b5, and the run in which the faults check found it. In the run names, ``core,both`` stands for ``test=reset_core,reset_both,seed=3`` and ``300 MHz`` for ``test=reset_core,reset_mmu,reset_both,seed=5,mmu_period_ns=3.333``.

==== ====================================== ================================================================== =================
Row  Planted fault                          Failing tests, hand run at c0ad5b5                                 Faults check
==== ====================================== ================================================================== =================
DR-1 ``tracker_kept_over_core_reset``       ``core,both``, ``300 MHz``                                         ``core,both``
DR-2 ``no_mmu_drain_after_core_reset``      ``core,both``, ``reset_mmu``, ``300 MHz``                          ``core,both``
DR-3 ``stale_response_installed``           ``inval``, ``stress`` seed 1                                       ``inval``
DR-4 ``chunk_cut_at_source_page``           all twelve                                                         ``workload``
DR-5 ``write_miss_merged_into_read``        ``copies``                                                         ``copies``
DR-6 ``record_with_chunk_at_mmu``           ``errors``                                                         ``errors``
DR-7 ``misses_lost_at_mmu_reset``           ``reset_mmu``, ``300 MHz``                                         ``reset_mmu``
DR-8 ``fifo_cleared_without_handshake``     none; ``tb_async_fifo`` fails                                      ``tb_async_fifo``
R2-1 ``record_with_chunk_queued``           ``cases``, ``errors``, both ``stress``, ``core,both``, ``300 MHz`` ``cases``
R2-2 ``bytes_counted_before_write``         ``ordering``                                                       ``ordering``
R2-3 ``destination_kept_over_invalidation`` ``inval``, ``ordering``, ``stress`` seed 1, ``300 MHz``            ``inval``
R2-4 ``drain_not_restarted_by_core_reset``  ``core,both``, ``reset_mmu``, ``300 MHz``                          ``core,both``
F-1  ``repeated_return_answered``           ``ordering``, stopped by an assertion                              ``ordering``
F-2  ``record_tag_not_held``                ``ordering``                                                       ``ordering``
==== ====================================== ================================================================== =================

The clean copy passed all twelve runs in the same hand run (5.5 s). In the first hand run, with the testbench of 3ac6bb0, every test passed on the patches of DR-5, R2-2, F-2 and DR-8, and on a first DR-1 patch that removed only ``READ_DRAIN``. The other patches failed there too. The DR-1 and R2-4 patches of the table were written after that run (below).

The faults check passed::

    THREADS=2 signoff run signoff/bathinda_dma.toml --only faults -j 2 --out build/signoff/faults

    PASS  faults       14 of 14 items passed, 1031 s
    SIGNOFF PARTIAL bathinda_dma (not signed off): 1 passed; not run: lock, design, ...

It took 17 minutes 12 seconds of wall time. Its report gives the first failure of each fault, for example::

    write_miss_merged_into_read: caught by bench:run/test=copies: BENCH FAIL, after: 10761875 ERROR copy tag 161
      pasid c0df src 50026010 dst 50025800 length 300: record destination fault bytes 0 va 50025800, expected done
      bytes 300 va 0
    bytes_counted_before_write: caught by bench:run/test=ordering: BENCH FAIL, after: 1813125 ERROR copy tag 104
      pasid 7d001 src f6000c4 dst f700208 length 50: record sent before destination line f700200 was written
    fifo_cleared_without_handshake: the command exited with 1 and printed 'FAIL tb_async_fifo'
    repeated_return_answered: caught by bench:run/test=ordering: %Error: staging_buffer.sv:96: Assertion failed in
      bathinda_dma_tb.dut.u_staging_buffer.write_to_free_slot: 'assert' failed.

Misses and the tests added
--------------------------

**DR-5.** Every write-permission case of ``copies`` ran one copy at a time, so a write miss never met a live read request for its page, and a write miss that joined one went unseen. The run now holds a read request for a page at the MMU for 120 cycles while another copy misses on that page as its destination. The copy must end done with exactly one write request for the page (commit 5b2847d).

**R2-2.** ``ordering`` held ``line_wr_ready`` under a copy of 40 lines, whose last line was still in the staging buffer when the write side stopped, so a record released when its last line entered the write port went unseen. A copy of two destination lines now fills the write port while it is held (commit 8263bcd).

**F-2.** The fault needs an invalidation record in the first push cycle of a copy record while the next copy's context is read, which only the stress run with seed 54 had met. ``ordering`` now holds a one-line and a four-line copy in the write port ahead of a page invalidation and releases them, with the next copy sent at each of 33 offsets from 8 cycles before the release to 24 after, as the control unit test ``inval_records`` does (commit c0ad5b5). A first version sent the copies and the invalidation back to back, so the invalidation's marker entered the chunk queue ahead of the copies' chunks and no record met it. Thirty cycles between them fixed that. The copy records met the invalidation record in a scratch copy of the RTL with prints, which were not kept.

**DR-8.** The testbench cannot see a FIFO pointer cleared without the handshake. The MMU bridge holds both sides of each FIFO as soon as either reset is seen through its synchronizer, which is no later than the far side's clear flag, and the IOTLB drops any response popped while ``mmu_reset_seen`` is high. The new unit test ``tb_async_fifo`` drives the FIFO alone at both clock ratios and holds the write side, the read side or both at swept phases, 96 times each way. Every popped word must have been pushed and follow the last one, directly unless a clear came between them. On the patch it found a stale word popped 10 times in the faults check, when the cleared write pointer and the clear flag reached the running read side in the same cycle (commit ccebaca). The datapath unit script now runs only the testbenches named on its command line when given any.

**DR-1.** A patch that removes only ``READ_DRAIN`` passed every run with both testbenches. After a core reset the IOTLB is empty and ``MMU_DRAIN`` holds every translation for 512 ``mmu_clk`` cycles, at least 683 ``clk`` cycles in the specified range of ``mmu_clk``, so no read can be issued inside the 256 cycles of ``READ_DRAIN``, and the drain counter cannot be seen at the ports. The planted fault undoes the other half of the fix instead: the tracker keeps its entries over the reset, so late returns land in staging slots that a copy sent after the reset then writes out. The copy after the core reset in ``reset_core`` never ends.

Also checked:

* **R2-4.** The planted fault lets a core reset start a drain only when none runs, so a core reset no longer restarts a drain in progress and a drain that it starts counts during the reset. It fails ``reset_core`` and the core reset inside ``MMU_DRAIN`` in ``reset_mmu``. ``reset_both`` alone does not fail on it, because its two resets start and end within 5 ns of each other and the MMU reset's own drain covers the core reset. A first R2-4 patch, in which a core reset cleared the drain count, also removed the drain after an MMU reset alone, because the core reset's synchronizer in ``mmu_clk`` shows a core reset for two cycles after every MMU reset. It failed the same runs and ``reset_both``, and was replaced because it undid DR-2's fix as well.
* **F-1.** The testbench's own checks did not see this fault before the run stopped. It stops on the staging buffer's assertion ``write_to_free_slot``, when a repeated return rewrites a slot that the write side has already retired. The faults check counts the failed assertion as a catch.
* **DR-9.** A patch that puts ``line_wr_ready`` on the enable of every write port register, by clearing each entry at its write handshake, passed all twelve runs at c0ad5b5, as it changes nothing at the ports.

DR-9
----

DR-9 is a timing fault, so only the setup margins can catch it: +150 ps at SS after placement and +60 ps after the clock tree. The patch adds these lines to the write port's entry registers in ``rtl/write_datapath.sv``::

    if (line_wr_valid && line_wr_ready) begin
      entry_data[head_entry] <= '0;
      entry_be[head_entry]   <= '0;
      entry_addr[head_entry] <= '0;
    end

It was applied to commit 3ac6bb0, built to placement on 2 threads and timed with ``make targets-margin-place``, and so was the unpatched commit:

============================ ================ ================================================
Layout                       Margin at place  Worst path
============================ ================ ================================================
3ac6bb0 as it stands         +201.9 ps        ``line_wr_ready`` to ``line_wr_valid``
With the DR-9 patch          +158.6 ps        ``line_wr_ready`` to ``entry_data[1][14]``
============================ ================ ================================================

Timing repair buffers the 1,396 enables with SLVT inverters and buffers, and the margin check passes. With the flow of main at e498f37 the patch cannot be placed at all: the placement step that gives the reset-gated port outputs their own reset branch stops with ``no reset net reaches all of cmd_ready cpl_valid line_req_valid line_rd_ready line_wr_valid``, so the margin check would never run on it and the faults check could not count it as caught. The unpatched RTL at c7701fe reached placement with that flow at +199.6 ps. DR-9 therefore has no planted fault, and the design review says so: the two-entry port buffer is covered only by the placement and clock tree margins, and a return of the fault that costs less than 51.9 ps of placement margin passes sign-off.

Patches on files that may change
--------------------------------

``no_mmu_drain_after_core_reset`` and ``drain_not_restarted_by_core_reset`` each change the load condition of the drain counter in ``rtl/mmu_bridge.sv`` (one line), and ``fifo_cleared_without_handshake`` changes the two pointer clear conditions in ``rtl/async_fifo.sv``. If either file changes, these three patches must be made again against it, and the faults check run again.

Not checked
-----------

The faults check ran once, with 2 threads. The DR-9 patch was timed after placement only, not after the clock tree. The patches were not run through the mutants, coverage or gate-level checks, and the control unit tests were not run on them.
