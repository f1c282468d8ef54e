Bathinda-DMA design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported the faults that they could show. A second review of the plan followed with six more cases. Each row gives the failing case, its severity, the fix that is now in the specification, and the test or run that covers it. Testbench tests are named by their ``+test`` argument (see the testbench's README).

Each high row also names its planted fault, a patch under ``tests/faults`` that undoes the fix in the RTL and brings the failing case back, and the tests that failed on it (``runs/2026-12-26-planted-faults.rst``). The sign-off command's faults check applies each patch to a copy of the project and passes only if the testbench then fails, or for DR-8 the crossing FIFO unit test.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A core reset with 48 reads outstanding. Their returns arrive after the reset, and a copy sent at once reuses tag 0, so an old return lands in the new copy's slot.
     - After a core reset, returns are accepted and discarded and no read is issued for ``READ_DRAIN`` (256 cycles), longer than the slice's maximum read latency (192 cycles).
     - ``reset_core``. Planted fault ``tracker_kept_over_core_reset`` (the tracker keeps its entries over the reset) fails ``reset_core``. A patch that removes only ``READ_DRAIN`` is not planted, because no test can see it: after a core reset the IOTLB is empty and ``MMU_DRAIN`` holds every translation for at least 2,730 ``clk`` cycles (3,072 at 900 MHz), so no read can come inside ``READ_DRAIN``.
   * - DR-2
     - high
     - A core reset while MMU id 0 is outstanding. The old response is installed for the first miss after the reset that reuses id 0.
     - The MMU side discards responses and sends nothing for ``MMU_DRAIN`` after either reset.
     - ``reset_core``. Planted fault ``no_mmu_drain_after_core_reset`` fails ``reset_core`` and ``reset_mmu``.
   * - DR-3
     - high
     - A chunk misses on page P. Software invalidates P, and the MMU then answers with the old frame, which serves the chunk's retry.
     - An invalidation marks every outstanding request stale. A stale response is never installed or used, and its chunks look up again.
     - ``inval``. Planted fault ``stale_response_installed`` fails ``inval`` and ``stress``.
   * - DR-4
     - high
     - An 8 KB copy from offset 0x004 to 0x000 splits a destination line between two chunks, and partial words carry check bytes over residue.
     - Chunks are cut only at destination pages, so no destination line is written twice. The slice recomputes the check byte of a partly enabled word.
     - ``cases`` (``unaligned.case``, with every stored word's syndrome checked). Planted fault ``chunk_cut_at_source_page`` fails ``cases`` and every other test.
   * - DR-5
     - high
     - A same-page copy from a cold IOTLB merges its write miss into the read request, and a read-only entry makes every resume fault.
     - Misses keep their access type. A write miss merges only into a write request, and a destination hit without write permission is a write miss.
     - ``copies``. Planted fault ``write_miss_merged_into_read`` fails ``copies``.
   * - DR-6
     - high
     - Copy A's chunk 4 waits on the MMU when chunk 3 retires an uncorrectable error. A's context is freed, B takes it, and chunk 4 writes A's destination under B.
     - A record is sent, and its context freed, only when no chunk of the copy remains anywhere in the engine.
     - ``errors``. Planted fault ``record_with_chunk_at_mmu`` fails ``errors``.
   * - DR-7
     - high
     - An MMU reset alone with four misses parked. The FIFOs are cleared and the misses are lost.
     - The core learns of the MMU reset through a synchronizer and requests every outstanding miss again after the drain.
     - ``reset_mmu``. Planted fault ``misses_lost_at_mmu_reset`` fails ``reset_mmu``.
   * - DR-8
     - high
     - An MMU reset clears the response FIFO's write pointer while the core still reads it, and the core pops an unwritten entry.
     - The crossing FIFOs are cleared by a stop, clear and resume handshake seen on both sides.
     - ``reset_mmu``, ``reset_core``, and the crossing FIFO unit test ``tb_async_fifo``. Planted fault ``fifo_cleared_without_handshake`` fails the unit test. The testbench cannot see it, because the MMU bridge holds both sides of each FIFO on either reset and the IOTLB drops a response popped under an MMU reset.
   * - DR-9
     - high
     - Holding 698 write port registers on a low ``line_wr_ready`` puts that input on a wide enable across the block.
     - Up to release 1.3, every valid/ready port had a two-entry buffer with registered occupancy and a per-lane registered output select. At 900 MHz, SG-2 moves the line port's output multiplexers before their registers, which brings this case back at the write port: ``line_wr_ready`` now chooses between two load enables, made without it, for each of nine lanes (the specification, Ports).
     - Placement and clock tree timing of ``line_wr_*`` (run records). No planted fault, because no check fails on one. At 800 MHz, with ``line_wr_ready`` on the enable of every write port register, the margin after placement fell from +201.9 ps to +158.6 ps with the flow of commit 3ac6bb0. At 900 MHz the path misses the placement margin, +54.2 ps against +150 ps, after three attempts, and its floor at SS is about 182 ps against the 116 ps that the margin leaves. After the tree it has +34.7 ps against +60 ps, behind the read return's +31.3 ps, and it keeps +42.9 ps at sign-off (run record *Line port at 900 MHz*, Floor of the write-ready path).
   * - DR-10
     - medium
     - A double-bit error in a word that the copy does not use aborts every resume.
     - A double-bit error counts only in a word that holds a byte the copy uses, and the copy is written up to the line that would take it.
     - ``cases`` (``ecc.case``, ``model_errors.case``)
   * - DR-11
     - medium
     - A staging row and an IOTLB row stacked in one column leave no room for keep-outs at the planned height.
     - Staging macros west and centre, IOTLB macros in an east column of two rows. The floorplan script checks every column's height.
     - Floorplan stage and the floorplan check in CI
   * - DR-12
     - medium
     - Tags of ``$clog2(TRACKER_DEPTH)`` bits make the line request 63 bits wide at depth 32.
     - Tags are 6 bits at every depth, with a generation bit at depths of 32 or less.
     - ``ordering`` (a return with a mismatched generation bit at the default depth of 32), and the control unit tests at depths 32, 48 and 64 in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - high
     - After an uncorrectable error in chunk 1, the context is freed while chunk 2 is still queued, and chunk 2 then writes under the next copy.
     - The chunk count of a context covers every chunk from grant to the write handshake, and the record waits for it to reach zero.
     - ``errors``. Planted fault ``record_with_chunk_queued`` fails ``errors``, ``cases``, ``stress`` and ``reset_core``.
   * - R2-2
     - high
     - A record leaves while the copy's last line waits behind a low ``line_wr_ready``.
     - Bytes are counted, and records released, when the write handshake of the last line they cover takes place.
     - ``ordering``. Planted fault ``bytes_counted_before_write`` fails ``ordering``.
   * - R2-3
     - high
     - A chunk keeps its destination translation while it waits for a source miss across an invalidation of that page.
     - Every chunk not yet in the chunk queue drops all its translations at an invalidation and looks them all up again.
     - ``inval``. Planted fault ``destination_kept_over_invalidation`` fails ``inval``, ``ordering`` and ``stress``.
   * - R2-4
     - high
     - Both resets together while the MMU still holds a request. Its late response matches the first new request with the same id.
     - The MMU side drains for ``MMU_DRAIN`` after every reset, and a core reset restarts the drain without clearing it.
     - ``reset_both``. Planted fault ``drain_not_restarted_by_core_reset`` (a core reset starts a drain only when none runs) fails ``reset_core`` and ``reset_mmu``, where a core reset comes alone and inside ``MMU_DRAIN``. ``reset_both`` alone does not fail on it, because its two resets start and end within 5 ns of each other, so the MMU reset's own drain covers the core reset.
   * - R2-5
     - medium
     - An MMU reset reaches the core's flip-flops in different cycles, so part of them see a pop that the rest do not.
     - The other domain's reset passes a further two-stage synchronizer in the surviving domain.
     - ``reset_mmu``, ``reset_core`` (reset edge swept across clock phases)
   * - R2-6
     - medium
     - Capture at the shift clock pulses both clocks, and the untimed crossings capture differently from die to die.
     - Each capture pulses one clock only. The integration notes give the rule for pattern generation.
     - Integration notes (Scan test)

Later findings
--------------

Faults that the testbench found in the design after the reviews.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F-1
     - high
     - A second read return under a tag, one cycle after its own return, hit the tracker entry that still waited for its staging write and rewrote the slot.
     - A tracker entry stops answering returns at its first return.
     - ``ordering``, control unit test ``repeated``. Planted fault ``repeated_return_answered`` fails ``ordering``, where the staging buffer's assertion on a write to a free slot stops the run.
   * - F-2
     - high
     - A completion record carried another copy's tag when an invalidation record held the record push while the scheduler read another context.
     - The completion reporter keeps the context entry that it read until the push.
     - ``stress`` with seeds 1 to 150 (seed 54 failed), control unit test ``inval_records``, and ``ordering``. Planted fault ``record_tag_not_held`` fails ``ordering``.
   * - F-3
     - medium
     - Copies whose source and destination line offsets differ read 65 source lines for each 64-line chunk, so the write port idled once a chunk and the throughput statement could not hold for them.
     - The interface states one line per cycle for copies with equal line offsets and 64 lines per 65 cycles otherwise. The write side now merges the residue-only step of the next chunk into the last step of the previous one.
     - ``workload`` (both figures), datapath unit test throughput phases

900 MHz speed grade
-------------------

One review of the 900 MHz plan and its limits was made against the budgets, on release 1.3's measured figures, and the plan and the 900 MHz limits were fixed before the work began. Its faults are in timing and in the limits, which the testbench cannot see, so no row has a planted fault.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SG-1
     - high
     - A line input is its pin, a port buffer and up to three hold cells, padded at FF because the minimum input delay is 0 in both grades. The path from ``line_rd_data[48]`` to ``u_read_datapath.port_data[48]`` had +89.9 ps of setup at 1.25 ns, so it has -49.1 ps at 1.111 ns, with no logic to cut.
     - Each line input's hold padding is one delay cell sized for the window, FF hold against the SS budget of 266 ps less the clock spread, with the port buffer counted into it.
     - Timing of release 1.3's layout at 1.111 ns before any change (run record *Release 1.3 timed at 900 MHz*), where 156 read-return registers missed setup at SS. Sign-off's setup at SS and hold at FF on every line input register of the 2.0 layout, in the 900 MHz configuration.
   * - SG-2
     - high
     - ``line_wr_addr[48]`` is register, 2:1 multiplexer, port buffer and pin. It has +35.6 ps after placement and -21.6 ps after the tree at 1.111 ns, against margins of +150 and +60 ps.
     - A line output leaves its register through at most a buffer. The multiplexer moves before the register (Bathinda-DMA specification, Ports).
     - Port paths after placement and after the tree at 1.111 ns against the stage margins (make targets), and sign-off's output setup at SS.
   * - SG-3
     - medium
     - The correlation check compares global-route endpoints timed at 1.111 ns with the 800 MHz grade's sign-off at 1.25 ns, so every ``clk`` endpoint differs by 139 ps.
     - The stage margins and the correlation belong to the flow and are judged at 1.111 ns only. The 800 MHz grade reruns the checks of the final layout.
     - ``make signoff`` at the release commit
   * - SG-4
     - medium
     - The 4.0 mW leakage ceiling stood in the plan but in no limit, and the 3.244 mW that it was set against includes the register files' 2.578 mW. A layout at 15% SLVT passes the 32% cap with 4.3 to 5.4 mW.
     - The 900 MHz limits hold ``leakage_power_mw`` to at most 4.0 mW, register files included. The plan states that this leaves room for about 6 to 10% SLVT.
     - Sign-off's goals check on the 900 MHz configuration
   * - SG-5
     - medium
     - The crossing and reset-pin bound stayed at 1,250 ps. A Gray pointer that steps at 0 and 1,111 ps can reach the synchronizer with one bit at 1,161 ps and the other at 1,200 ps, so the MMU side can sample a pointer two steps ahead.
     - The 900 MHz limits set ``max_delay_ns = 1.111``, and the constraints bound the crossings and reset pins to 1,111 ps at that grade.
     - Sign-off's sdc and constrained checks on the 900 MHz configuration

The review found as planned the budgets of 266, 516, 882 and 1,076 ps, the macro read of 240 ps, the scaled register-file powers (IR drop about 1.8% against 3%), the outline goal, which entry of the limits binds each port, and that no check of the final layout is stricter at 800 MHz than at 900 MHz.

Port changes at 900 MHz
~~~~~~~~~~~~~~~~~~~~~~~

The output registers of the line port, the port gates' synchronizers and the line inputs' delay cells were reviewed once more, by one reviewer given only the requirements and the specification, who reported the faults below with their failing cases.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - PR-1
     - high
     - ``line_wr_ready`` reaches all 698 write head flip-flops and misses the +60 ps margin after the tree. A delay cell behind its port buffer, added for hold at the nearest lanes, would delay the far lanes too and could fail sign-off.
     - The margin miss stands, after three attempts (run record *Line port at 900 MHz*). The flow puts delay cells only on the read return's inputs, each of which reaches one register. A trial that padded ``line_wr_ready`` behind its port buffer lost 150 ps of setup at the tree, as the failing case says, so hold repair pads only the short branches of the two ready inputs.
     - Margin checks after placement and the tree (``make targets``), sign-off's setup and hold on the 900 MHz configuration, and the delay cell count of ``flow/line_inputs.tcl`` in the stage logs
   * - PR-2
     - medium
     - Read with head and skid holding lines only, a marker pushed behind a stalled line fills the item ring, and the next line would need a third entry.
     - None needed: the head and skid hold markers too, so the ring holds exactly their items and never more than two, and the buffer takes no item while it holds two. The specification now says so.
     - ``ordering``: a copy of two destination lines held by ``line_wr_ready`` in the write head and its skid entry, an invalidation marker behind them and a one-line copy behind the marker. ``line_wr_ready`` is released 0 to 40 cycles after the invalidation is accepted, so the release comes before the marker waits at the full buffer, in the cycle in which it first waits, and in each cycle after. The three writes must come in order with their data, and the invalidation record after the first two. A patch that lets the buffer take a marker while it holds two lines fails ``ordering`` here, and ``stress`` as well. Also the datapath unit test ``tb_line_datapath`` and ``errors``.
   * - PR-3
     - low
     - Each port synchronizer is separate from the synchronizer of the logic behind its gate, so on a release near a clock edge a gate can open one ``clk`` cycle, or for the MMU port's core reset two ``mmu_clk`` cycles, before that logic leaves reset.
     - None needed: every handshake register behind a gate is held at 0 by its own logic's reset, so a gate that opens early passes 0. The MMU port's gates opened two cycles before the bridge's logic in release 1.3 as well.
     - ``reset_gates``, in both reset runs (``mmu_clk`` at 1.667 and 3.333 ns): six resets released 30 ps before a clock edge, with returns and MMU responses waiting at the gated ports. The reset skew runs of ``tb/run.sh``, which CI plays, run it with the synchronizers of the logic, or those of the gates, holding their stages cleared 40 ps longer, so that each gate and its logic resolve one cycle apart. A patch that gives the read datapath's ``line_rd_ready`` register 1 in reset fails both runs with the logic late, and passes the bench alone. The skew runs stand outside sign-off's bench, which may not reach inside the design.
   * - PR-4
     - low
     - A delay cell that drives the wire to its register was seen to step 14.2 ps from these estimates to extraction, so a 15 ps margin leaves the ECO stage, which pads hold to 3 ps, a second hold element to add on a line input.
     - The delay cells are sized for 18 ps, and hold repair is kept off a padded input's nets.
     - Sign-off's hold at FF on the line inputs, and the ECO stage's log


Derivative
----------

Faults found in the plan of ``bathinda_dma_large`` (Bathinda-DMA specification, Derivative with a deeper tracker and a larger IOTLB). Each fix is in the specification or the interface description, and the figures below come from the derivative's first full pass and its testbench runs (run record *Derivative's first full pass*). LG-1 has no planted fault, because its fix is a bound that the specification states and not a change to the RTL. The tests of LG-2, LG-4 and LG-5 were each seen to fail on a patch that breaks what they check (testbench, New tests), but none of those patches is a planted fault of sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - LG-1
     - high
     - Three reads in four return in 4 cycles and one in 192. The mean round trip is 54 cycles, so the tracker's 64 / R promises one line a cycle. Staging slots retire in issue order, though, so each late read holds the 128 slots behind it for about 197 cycles, and the copy runs at 128 / 197 = 0.65 lines a cycle with about 37 entries busy, only 16% above release 2.1's 32 lines per 57 cycles (0.56).
     - The specification states the staging buffer's bound, 128 / (R_max + 5), beside the tracker's and the chunk FIFO's, with the cases in which each binds. The buffer keeps 128 slots, because 256 would need eight more 128x64 macros, which the floorplan cannot hold.
     - A miss run with mixed latencies (three reads in four fast, one in four at 192 cycles) whose rate is compared with the staging bound, and the uniform miss run for the tracker's bound. The derivative wrote 577 lines per kcycle against a staging bound of 649 and a tracker bound of 1,183, with every fourth read at 192 cycles.
   * - LG-2
     - medium
     - A correct design scores R / (R + 3) on the miss efficiency, so a miss run whose round trip is only longer than 64 cycles fails the goal of 0.98. A slice latency of 70 cycles gives R = 73 and 73 / 76 = 0.961.
     - The miss run keeps release 2.1's slice latency of at least 150 cycles (R = 153, 0.981). The goal is unchanged.
     - Sign-off's goals check on the derivative: miss efficiency at least 0.98 and ``bench_tracker_depth`` at least 64. It read 412 lines per kcycle at a round trip of 153 cycles, 0.985, with 64 reads in flight.
   * - LG-3
     - medium
     - A north row of eight 128x64 macros is about 100 um wide with each macro's 4.2 um pin channel, so it stands over staging macros 5 to 7. There the band, a staging macro and an IOTLB macro stack to 107.2 um, which leaves about 10 um of rows in a core about 121 um tall, and the row takes about 1,800 um2 from the centre north.
     - The east column keeps two rows of four. The floorplan script's fit test needs 116.6 um (the band, four keep-outs, two macro rows and 20 rows of cells) against the core's height.
     - The floorplan stage at the derivative's outline and the floorplan check (macro legality, keep-outs, utilization). The east column needs 116.60 of the core's 121.77 um, the check passed 13 of 13, and a core of 432 rows stopped the floorplan on the column's fit.
   * - LG-4
     - medium
     - The interface fixed 256 entries and VA[17:12], and the ``copies`` run steps its pages A to E by 0x4_0000. At 128 sets A, C and E share one set and B and D another, so nothing is evicted, and the last two steps (C and E) hit where the run expects an MMU request.
     - The interface gives each design's IOTLB sizes, set index and replacement order, and the testbench takes its set stride from the set count (256 KB at 64 sets, 512 KB at 128).
     - ``copies`` and a reach run (figure ``resident_pages``, goal at least 512 on the derivative) on both designs. The derivative kept all 512 pages resident, release 2.1 none of them, since its sets each take eight of the pages, and ``copies`` passed on both.
   * - LG-5
     - medium
     - The write side's chunk FIFO holds 8 records and a head, so the lines in flight come from at most 9 chunks. Line-aligned 256-byte copies then keep 36 reads in flight, 36 lines per 156 cycles (0.23 lines a cycle) at a slice latency of 150 cycles, against the 64 per 156 (0.41) planned.
     - The derivative's chunk FIFO holds 16 records (``CHUNK_FIFO_DEPTH``, 8 in release 2.1), so 4-line chunks reach 68 lines in flight and the tracker binds. The size estimate grows by about 1,300 flip-flops.
     - A miss run of 256-byte copies at a slice latency of 150 cycles, whose figure ``tracker_depth`` must read 64. The derivative's 256-byte copies held 64 reads in flight, and a chunk FIFO of 8 records held them to 36.
