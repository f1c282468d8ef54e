Bathinda-DMA interface
======================

Bathinda-DMA copies memory between two virtual address ranges of one process address space (PASID) for one slice of the system cache. You send it copy descriptors, limits packets and invalidation packets on the command port. It translates each page through its own IOTLB, asks the system MMU on a miss, reads source lines from the slice data array, realigns them, and writes destination lines back. Every copy and every invalidation ends with one record on the completion port.

This page gives everything that is seen at the ports. It is written so that a testbench can be built from it alone. It covers two designs with the same ports, ``bathinda_dma`` (release 2.1) and ``bathinda_dma_large``, which differ only in the sizes given below.

Designs and sizes
-----------------

==================== ================ ====================== ===================================================
Size                 ``bathinda_dma`` ``bathinda_dma_large`` Meaning
==================== ================ ====================== ===================================================
``TRACKER_DEPTH``    32               64                     Line reads in flight
``IOTLB_SETS``       64               128                    IOTLB sets of four ways (see Lookups and the IOTLB)
``CHUNK_FIFO_DEPTH`` 8                16                     Chunk records held by the write side (see Throughput)
``CONTEXTS``         32               32                     Copies active at once
``STAGING_LINES``    128              128                    Lines held between read return and line write
==================== ================ ====================== ===================================================

Neither top module has parameters. Each fixes its own sizes, and port widths are the same in both. ``bathinda_dma`` runs at 900 or 800 MHz by speed grade, and ``bathinda_dma_large`` at 800 MHz.

Ports
-----

All signals are active high unless the name ends in ``_n``. Every port except the clocks, the resets and the scan ports is synchronous to the clock given in the table.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== ==================================================================
Port           Dir   Width  Description
============== ===== ====== ==================================================================
``clk``        in    1      Core clock, 900 MHz (1111 ps) or 800 MHz (1250 ps), see Designs and sizes
``rst_n``      in    1      Core reset, asynchronous assertion
``mmu_clk``    in    1      MMU port clock, 300 to 600 MHz (3333 to 1667 ps), asynchronous to ``clk``
``mmu_rst_n``  in    1      MMU port reset, asynchronous assertion
``scan_en``    in    1      Scan shift enable, 0 in functional operation
``scan_mode``  in    1      Scan test mode, 0 in functional operation
``scan_in``    in    16     Scan chain inputs
``scan_out``   out   16     Scan chain outputs, unused in functional operation
============== ===== ====== ==================================================================

The engine is timed with ``mmu_clk`` at 600 MHz. It may run at any frequency from 300 to 600 MHz, with no phase relation to ``clk``, because the crossing FIFOs and the resets depend on no ratio between the clocks. Every interval on this page that is given in cycles counts cycles of the clock named with it.

Command and completion (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== ==================================================================
Port           Dir   Width  Description
============== ===== ====== ==================================================================
``cmd_valid``  in    1      Command beat valid
``cmd_ready``  out   1      Command beat accepted when high with ``cmd_valid``
``cmd_data``   in    128    Command beat
``cpl_valid``  out   1      Completion record valid
``cpl_ready``  in    1      Completion record accepted when high with ``cpl_valid``
``cpl_data``   out   108    Completion record
============== ===== ====== ==================================================================

Line port to the slice data array (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== =============================================================
Port                Dir   Width  Description
=================== ===== ====== =============================================================
``line_req_valid``  out   1      Line read request valid
``line_req_ready``  in    1      Line read request accepted
``line_req_addr``   out   58     Physical line address, PA[63:6]
``line_req_tag``    out   6      Request tag, returned with the data
``line_rd_valid``   in    1      Read return valid
``line_rd_ready``   out   1      Read return accepted; high whenever the engine is out of reset
``line_rd_tag``     in    6      Tag of the request that this return answers
``line_rd_data``    in    576    Eight 72-bit words, each 64 data bits and 8 check bits
``line_wr_valid``   out   1      Line write valid
``line_wr_ready``   in    1      Line write accepted
``line_wr_addr``    out   58     Physical line address, PA[63:6]
``line_wr_data``    out   576    Eight 72-bit words, each 64 data bits and 8 check bits
``line_wr_be``      out   64     Byte enables, bit i for data byte i of the line
=================== ===== ====== =============================================================

MMU port (``mmu_clk``)
~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ====== ============================================================
Port                 Dir   Width  Description
==================== ===== ====== ============================================================
``mmu_req_valid``    out   1      Translation request valid
``mmu_req_ready``    in    1      Translation request accepted
``mmu_req_id``       out   2      Request identifier, returned with the response
``mmu_req_pasid``    out   20     Address space
``mmu_req_vpn``      out   45     Virtual page number, VA[56:12]
``mmu_req_write``    out   1      1 when the page is needed for writing
``mmu_rsp_valid``    in    1      Translation response valid
``mmu_rsp_ready``    out   1      Translation response accepted
``mmu_rsp_id``       in    2      Identifier of the request that this response answers
``mmu_rsp_ppn``      in    52     Physical page number, PA[63:12]
``mmu_rsp_fault``    in    1      The page has no valid translation
``mmu_rsp_read``     in    1      Read permission
``mmu_rsp_write``    in    1      Write permission
==================== ===== ====== ============================================================

Handshakes
----------

Every valid/ready port follows the same rule. A transfer takes place at a rising clock edge at which both valid and ready are high. A sender that raises valid keeps it high, with its payload unchanged, until the transfer. A sender never waits for ready before raising valid. A receiver may raise or lower ready at any time. The engine keeps this rule on its outputs (``cmd_ready``, ``cpl_valid``, ``line_req_valid``, ``line_rd_ready``, ``line_wr_valid``, ``mmu_req_valid``, ``mmu_rsp_ready``) and requires it of the environment on its inputs. The line request port also holds ``line_req_addr`` and ``line_req_tag`` unchanged while ``line_req_valid`` is low, since they come from its output register, which loads only with a request.

Command packets
---------------

A packet is one or two 128-bit beats on ``cmd_data``. The beats of a packet may be separated by idle cycles. Bits [3:0] of the first beat give the opcode. Every packet carries a 16-bit tag in bits [23:8] of its first beat, which the completion record returns.

================ ======== ======= ============================================================
Opcode           Value    Beats   Record
================ ======== ======= ============================================================
Copy             ``0x1``  2       One record when the copy ends
Limits           ``0x2``  1       None, unless rejected
Invalidation     ``0x3``  1       One record when the invalidation has taken effect
(other)          --       1       Rejected
================ ======== ======= ============================================================

A packet with an unknown opcode is one beat long and is rejected.

Copy descriptor
~~~~~~~~~~~~~~~

======== ========== ====== ===================================================================
Beat     Bits       Name   Meaning
======== ========== ====== ===================================================================
0        [3:0]      opcode ``0x1``
0        [7:4]      --     Reserved, must be 0
0        [23:8]     tag    Returned in the record
0        [43:24]    pasid  Address space of both ranges
0        [75:44]    length Bytes to copy, 1 to the maximum length
0        [127:76]   --     Reserved, must be 0
1        [56:0]     src    Source virtual address, any byte alignment
1        [63:57]    --     Reserved, must be 0
1        [120:64]   dst    Destination virtual address, any byte alignment
1        [127:121]  --     Reserved, must be 0
======== ========== ====== ===================================================================

A copy is rejected, and nothing is read or written for it, when any of these holds:

* a reserved bit is set in either beat,
* the length is 0 or larger than the maximum length,
* the source range [src, src + length) and destination range [dst, dst + length) overlap,
* either range runs past the top of the 57-bit virtual address space.

A copy that is not rejected takes one of the 32 contexts. While all contexts are busy, ``cmd_ready`` stays low on the second beat of a copy descriptor, so later packets wait behind it.

Limits packet
~~~~~~~~~~~~~

======== ========== ============ =============================================================
Beat     Bits       Name         Meaning
======== ========== ============ =============================================================
0        [3:0]      opcode       ``0x2``
0        [7:4]      --           Reserved, must be 0
0        [23:8]     tag          Returned only if the packet is rejected
0        [30:24]    inflight     Line reads that one copy may have in flight, 1 to 64
0        [31]       --           Reserved, must be 0
0        [63:32]    max_length   Maximum copy length in bytes, 1 or more
0        [127:64]   --           Reserved, must be 0
======== ========== ============ =============================================================

After a core reset the in-flight limit is 64 and the maximum length is 0xFFFF_FFFF. Both designs accept limits from 1 to 64. ``bathinda_dma`` holds at most 32 reads in flight for all copies together, so a limit above 32 allows 32 there. A limits packet with a reserved bit set, an in-flight limit of 0 or over 64, or a maximum length of 0 is rejected and changes nothing. An accepted limits packet applies to every copy descriptor that follows it on the command port. Its in-flight limit also applies to the copies already running, after a short delay: let t be the 8th ``clk`` cycle after the packet is accepted. Running copies may see the new limit at any cycle from the acceptance to t. Up to two line requests that were already queued at the request port can still be accepted after t. Every later request handshake leaves its copy with no more reads in flight than the new limit.

Invalidation packet
~~~~~~~~~~~~~~~~~~~

======== ========== ======= ==================================================================
Beat     Bits       Name    Meaning
======== ========== ======= ==================================================================
0        [3:0]      opcode  ``0x3``
0        [5:4]      scope   0 all entries, 1 one PASID, 2 one page of one PASID, 3 rejected
0        [7:6]      --      Reserved, must be 0
0        [23:8]     tag     Returned in the record
0        [43:24]    pasid   Used by scopes 1 and 2, must be 0 for scope 0
0        [88:44]    vpn     VA[56:12], used by scope 2, must be 0 for scopes 0 and 1
0        [127:89]   --      Reserved, must be 0
======== ========== ======= ==================================================================

An invalidation packet is rejected, and removes nothing, when its scope is 3, a reserved bit is set, or a field that its scope does not use is not 0.

Completion record
-----------------

=========== ======= ==========================================================================
Bits        Name    Meaning
=========== ======= ==========================================================================
[15:0]      tag     Tag of the packet
[18:16]     status  See below
[50:19]     bytes   Bytes written contiguously from the start of the destination
[107:51]    va      Faulting virtual address, 0 for other statuses
=========== ======= ==========================================================================

====== ======================== =========================================================================
Status Name                     Meaning
====== ======================== =========================================================================
0      done                     Every byte was written. ``bytes`` equals the length
1      source fault             A source page has no translation or no read permission
2      destination fault        A destination page has no translation or no write permission
3      uncorrectable            A source word that the copy uses has a double-bit error
4      rejected                 The packet was rejected. ``bytes`` and ``va`` are 0
5      invalidation done        The invalidation has taken effect. ``bytes`` and ``va`` are 0
====== ======================== =========================================================================

Codes 6 and 7 are never sent.

Records of different copies leave in the order in which the copies end, which need not be the order of their descriptors. A rejected packet's record may leave before the records of copies that were accepted ahead of it.

Copies
------

Chunks and lines
~~~~~~~~~~~~~~~~

A copy is cut into chunks. A chunk is the longest run of the copy that stays within one 4 KB destination page, so a copy of ``length`` bytes from ``dst`` has one chunk for each destination page that it touches. Each chunk reads every 64-byte source line that holds one of its bytes, once, and writes every destination line that it touches, once. Its source bytes can lie in one or two source pages.

A destination line is written once per copy. Only the first and last destination lines of a copy can be partial. ``line_wr_be`` enables exactly the bytes of the line that the copy writes, and the data bytes that it does not enable are driven as 0. A source line that holds bytes of two chunks is read once for each of them.

Line reads of one copy are issued in ascending address order, and so are its line writes. Reads and writes of different copies interleave freely. A copy never has more line reads in flight (issued and not yet returned) than the in-flight limit.

Read returns
~~~~~~~~~~~~

The slice returns each line read exactly once, with the tag of its request, in any order. A return must come no later than 192 ``clk`` cycles after its request was accepted (``SLICE_MAX_READ_LATENCY``). ``line_rd_ready`` is high whenever the engine is out of reset, so returns are never held back.

A return whose tag has no read in flight is discarded. In ``bathinda_dma``, ``line_rd_tag[4:0]`` names the tracker entry and ``line_rd_tag[5]`` is a generation bit, and a return whose generation does not match the read in flight under that tag is discarded. In ``bathinda_dma_large`` the six bits of the tag name one of 64 entries and carry no generation bit.

Error correction
~~~~~~~~~~~~~~~~

Word i of a line is ``data[72*i+71 : 72*i]``. Its data bits are ``[72*i+63 : 72*i]``, holding bytes 8*i to 8*i+7 of the line with byte 8*i in the least significant bits, and its check bits are ``[72*i+71 : 72*i+64]``. The code is the (72,64) Hsiao SEC-DED code. Check bit j is the even parity of the data bits whose column of the parity-check matrix has bit j set. The columns are the 56 weight-3 8-bit values in ascending numeric order for data bits 0 to 55, followed by the first 8 weight-5 values in ascending order for data bits 56 to 63.

A single-bit error in a read word, in a data or check bit, is corrected. A word with a double-bit error is uncorrectable. It stops the copy only if it holds a byte that the copy uses from that line. A double-bit error in a word that the copy does not use has no effect. Errors of three bits or more are outside the code and their effect is not specified.

Every word that the engine writes carries check bits computed from its 64 data bits as driven. For a word whose eight byte enables are all set, the slice stores the word and its check bits as given. For a word with some but not all byte enables set, the slice must merge the enabled bytes into the stored word and compute new check bits over the merged word, because the check bits that the engine drives cover bytes that it does not write. A word with no byte enabled is not written.

Completion of a copy
~~~~~~~~~~~~~~~~~~~~

A copy ends in one of three ways. Its record is sent only after every line write of the copy has been accepted at the line write port, and after every other chunk of the copy has left the engine, so nothing of the copy is read or written after its record. A record is sent when ``cpl_valid`` is raised with it. The context is free for a new descriptor from the cycle after the record is accepted.

* **Done.** Every destination line has been written. ``bytes`` equals the length.
* **Translation fault.** A chunk needs a page whose translation faults. The chunk reads and writes nothing. Every earlier chunk of the copy is written completely, and no later chunk reads or writes anything. ``bytes`` is the offset of the chunk's first byte from ``dst``. ``va`` is the chunk's first destination byte for a destination fault. For a source fault it is the higher of the chunk's first source byte and the base of the faulting source page.
* **Uncorrectable error.** Let D be the lowest destination address that takes a byte of an uncorrectable word that the copy uses, over all such words in the copy. Every destination line below the line that holds D is written, and no line from that line on. ``bytes`` is the base address of D's line minus ``dst``, or 0 if that line is the first. ``va`` is the source virtual address of the first byte of the uncorrectable word (8-byte aligned). Later lines and chunks of the copy may still be read before the record.

When a copy meets more than one of these failures, its record reports the one whose destination bytes come first, which is the first in chunk order. A chunk requests its missing pages one at a time, in the order destination page, first source page, second source page, so where several of them fault the record reports the first in that order.

Software resumes a copy that faulted by sending a new descriptor for the remaining ``length - bytes`` bytes from ``src + bytes`` to ``dst + bytes``.

Translation
-----------

Lookups and the IOTLB
~~~~~~~~~~~~~~~~~~~~~

Each chunk looks up its destination page and then its one or two source pages in the IOTLB. An entry is tagged by PASID and VPN, and the set index depends on the design:

======================= ================ ======================
IOTLB                   ``bathinda_dma`` ``bathinda_dma_large``
======================= ================ ======================
Entries                 256              512
Ways x sets             4 x 64           4 x 128
Set index               VA[17:12]        VA[18:12]
======================= ================ ======================

Two pages of one PASID share a set when their addresses differ by a multiple of 256 KB in ``bathinda_dma`` and of 512 KB in ``bathinda_dma_large``. A chunk looks all its pages up again whenever it has waited on a response or been sent back by an invalidation. A source page is usable when its entry has read permission, and a destination page when its entry has write permission.

The replacement order below is the same in both designs, so each set holds any four pages translated in it. An installed entry stays until an invalidation removes it or a later fill into the same set replaces it. A fill for a page that already has an entry replaces that entry. Otherwise the fill takes the lowest free way of the set, so a set emptied by a reset or an invalidation fills ways 0, 1, 2 and 3 in that order. In a full set the fill replaces the way that the set's pseudo-LRU tree points to. The tree has three bits: a pair bit that points to ways 0 and 1 when 0 and to ways 2 and 3 when 1, and one bit for each pair that points to the lower way of the pair when 0 and the upper way when 1. Every fill, and every lookup that finds its page whether or not the entry has the permission it needs, points the tree away from that way: the pair bit to the other pair, and the bit of the way's own pair to the other way of that pair. Invalidations leave the tree as it is. A set is full only after a fill into each of its ways, and those fills set all three bits, so the tree's value after a reset is never seen.

For example, after pages A, B, C and D fill an empty set and a lookup then finds A, the next fill replaces C.

A miss sends a request on the MMU port, for reading (``mmu_req_write`` = 0) for a source page and for writing (``mmu_req_write`` = 1) for a destination page. A lookup that finds its page without the permission that it needs is a miss, and sends a read request for a source page or a write request for a destination page. At most four requests are outstanding, under distinct ids. While a request for a page is outstanding, a later read miss for the same PASID and page waits for it instead of sending another request, and so does a write miss if the outstanding request is a write request.

A response with ``mmu_rsp_fault`` = 0 is installed, with its permissions, unless it is stale (below). The chunks waiting on it then look up again. A response with ``mmu_rsp_fault`` = 1 is not installed, and every chunk waiting on it ends its copy with a translation fault. So does a response to a read request without read permission, for the source chunks waiting on it, and a response to a write request without write permission, for the destination chunks waiting on it. The MMU may answer requests in any order. It must present each response within 1,024 ``mmu_clk`` cycles after the request was accepted (``MMU_MAX_LATENCY``), and may return each id only once per request.

Invalidation
~~~~~~~~~~~~

An invalidation packet removes every IOTLB entry in its scope and makes every chunk that has not yet been queued for streaming drop the translations that it holds and look them all up again after the invalidation. The MMU requests outstanding when the engine takes the packet from its command buffer, which can be after its acceptance, are stale. A stale response is never installed or used. A chunk that waits on a request when it becomes stale looks up again when the stale response arrives. No later miss waits on a stale request. Chunks that were fully translated and queued before the invalidation are streamed and written with their old translations.

The invalidation's record is sent after every line write of every chunk queued before it has been accepted at the line write port. After the record, no line read or write uses a translation that was in the invalidation's scope when it was accepted.

Packets after an invalidation are accepted while it is in progress, but their lookups wait until the IOTLB has been cleared.

Resets
------

Each reset is asserted asynchronously and released synchronously inside the engine. A reset must be held low for at least 80 ns with both clocks running (``RESET_MIN``), which is 72 ``clk`` cycles at 900 MHz and 64 at 800 MHz, and from 24 ``mmu_clk`` cycles at 300 MHz to 48 at 600 MHz. That covers the synchronizers in both clock domains and the clear handshake of the two crossing FIFOs. The two resets may be asserted alone or together, in any order and at any time.

While a reset is asserted, and until the logic behind a port has left reset, the port accepts nothing and offers nothing: ``cmd_ready``, ``line_rd_ready`` and ``cpl_valid``, ``line_req_valid``, ``line_wr_valid`` are low for ``rst_n``, and ``mmu_req_valid`` and ``mmu_rsp_ready`` are low for either reset. Each of them falls as soon as the reset is asserted, without waiting for a clock edge. ``scan_out`` carries the last register of each scan chain and has no function outside scan test.

================ ==============================================================================================
Reset            Effect
================ ==============================================================================================
``rst_n`` alone  Clears every context, the scheduler, the IOTLB, the line-read tracker, the staging buffer, the completion queue, the limits (back to their reset values) and both crossing FIFOs. Copies in progress are lost without a record. A packet whose first beat was taken before the reset is lost, so send nothing more of it. The next beat taken is a first beat. ``cmd_ready`` and ``line_rd_ready`` rise within 4 ``clk`` cycles after ``rst_n`` rises. For 256 ``clk`` cycles after ``cmd_ready`` rises (``READ_DRAIN``) no line read is issued, while read returns are accepted and discarded. Commands are accepted during the drain, and copies wait for it to end.
``mmu_rst_n``    Clears the MMU port registers and both crossing FIFOs. The core keeps its contexts and IOTLB. Every outstanding miss is requested again once the MMU port is open, so every copy goes on to its normal end.
alone
================ ==============================================================================================

After either reset, the MMU port discards every response and sends no request for 2,048 ``mmu_clk`` cycles after the reset has been released in the MMU clock domain (``MMU_DRAIN``), at least 3,072 ``clk`` cycles at 900 MHz and 2,730 at 800 MHz with ``mmu_clk`` at 600 MHz. ``mmu_rsp_ready`` is high during that interval. A core reset restarts the interval even though ``mmu_rst_n`` is not asserted, and a core reset does not shorten an interval in progress. So a response to a request sent before a reset is never matched with a request sent after it.

Ordering and shared resources
-----------------------------

=========================================== ===================================================================
Case                                        Outcome
=========================================== ===================================================================
Two copies in flight, one's destination     Order free. The result in the overlapping bytes is not specified.
overlaps the other's source or destination  Software must not start such a copy before the other's record.
One copy whose ranges overlap               Rejected.
Two copies write different bytes of one     Both writes carry only their own byte enables, so both land.
destination line
A descriptor and the scheduler both want    The scheduler goes first. The descriptor is written one cycle
the context table's write port              later, which can hold ``cmd_ready`` low for a cycle.
Two misses for one page                     As in Translation. One request for a read miss behind any request,
                                            and for a write miss behind a write request.
A fill and an invalidation of its page      A response that arrives after the engine takes the invalidation
                                            from its command buffer is stale and is never installed.
A fill and a lookup of its set in the       The lookup sees the set before or after the fill. Either way it
same cycle                                  gives a correct result or a miss.
Staging slots                               Allocated in issue order, freed in retirement order. A read waits
                                            for a free slot.
Completion queue full                       Records wait. Copies that end meanwhile hold their contexts.
=========================================== ===================================================================

Throughput
----------

With every translation hitting and every read returning within a few cycles, the engine writes one destination line per ``clk`` cycle, with no idle cycle between the chunks of a copy or between copies, for copies whose chunks are three lines or longer and whose source and destination lie at the same offset within a line. When the offsets differ, a full chunk reads 65 source lines for its 64 destination lines, and the read port takes one request a cycle, so such a copy writes 64 lines in 65 cycles.

A line read holds its tracker entry from its request handshake until 3 ``clk`` cycles after its return is accepted. That interval is the read's round trip. A freed entry carries its next request handshake 3 cycles after it is freed at the earliest, so when every read's round trip is R cycles, the engine streams ``TRACKER_DEPTH`` lines per R + 3 cycles.

The write side holds a record for each chunk from the start of its reads until its lines have been retired from the staging buffer: up to ``CHUNK_FIFO_DEPTH`` records and the chunk that it is retiring. The lines in flight therefore belong to at most 9 chunks in ``bathinda_dma`` and 17 in ``bathinda_dma_large``, which binds in both designs for chunks shorter than 4 lines. Line-aligned copies of 256 bytes, one chunk of 4 lines each, can still fill the tracker: 9 chunks hold 36 lines against 32 entries, and 17 chunks 68 lines against 64.
