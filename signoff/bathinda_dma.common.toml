# Bathinda-DMA macros, scan, crossings and planted faults

# register files, with models written from their Liberty
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/sim/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# resets, asserted asynchronously and released by two-stage synchronizers in both domains
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage", "u_core_reset_in_mmu_sync.stage", "u_line_req_reset_sync.stage", "u_line_rd_reset_sync.stage", "u_line_wr_reset_sync.stage", "u_mmu_port_core_reset_sync.stage"]
modes = ["func"]
reason = "the core reset is synchronized into clk and mmu_clk, and once more for each handshake gate of the line port and for the MMU port's gates; scan_mode bypasses the first two only in test"

[[crossing]]
scheme = "reset"
from = ["mmu_rst_n"]
to = ["u_mmu_reset_sync.stage", "u_mmu_reset_in_core_sync.stage", "u_mmu_port_reset_sync.stage"]
modes = ["func"]
reason = "the MMU reset is synchronized into mmu_clk and clk, and once more for the MMU port's gates; scan_mode bypasses the first two only in test"

# the core reset at clk flip-flops behind its synchronizer
# Remove this entry if it ever matches nothing. The check finds rst_n at these
# flip-flops only through a redundant term of the core synchronizer's bypass
# multiplexer, which another synthesis may leave out. Of each crossing FIFO
# only the two clk registers that the core reset drives directly are named,
# the flag that starts the clear handshake and the running flag that it
# stops, because half of each FIFO runs on mmu_clk, where the reason does not
# hold. A path from rst_n into any other FIFO register is left to fail.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = [
  "u_cmd_decoder.*",
  "u_completion_reporter.*",
  "u_context_table.*",
  "u_copy_scheduler.*",
  "u_iotlb.*",
  "u_line_streamer.*",
  "u_line_tracker.*",
  "u_read_datapath.*",
  "u_staging_buffer.*",
  "u_write_datapath.*",
  "u_mmu_bridge.u_request_fifo.write_clear",
  "u_mmu_bridge.u_request_fifo.write_running",
  "u_mmu_bridge.u_response_fifo.read_clear",
  "u_mmu_bridge.u_response_fifo.read_running",
  "u_mmu_reset_seen_sync.*",
]
modes = ["func"]
reason = "clk flip-flops alone, fed from the output of the core reset synchronizer, which asserts asynchronously and releases on clk; the reset is held for at least 64 clk cycles, so a flip-flop caught at the assertion settles long before the synchronous release, to its reset value, to the state in which the core reset holds the clk side of a crossing FIFO, or, for a register without a reset, to a value that is loaded again before it is read"

# crossing FIFOs of the MMU bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_mmu_bridge.u_request_fifo.write_gray", "u_mmu_bridge.u_request_fifo.read_gray", "u_mmu_bridge.u_response_fifo.write_gray", "u_mmu_bridge.u_response_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, which change one bit per source cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_mmu_bridge.u_request_fifo.write_clear", "u_mmu_bridge.u_request_fifo.read_clear", "u_mmu_bridge.u_response_fifo.write_clear", "u_mmu_bridge.u_response_fifo.read_clear"]
reason = "level flags of the FIFO clear handshake, each held until the other side acknowledges it"

[[crossing]]
scheme = "qualified"
from = ["u_mmu_bridge.u_request_fifo.memory"]
reason = "request FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_mmu_bridge.u_response_fifo.memory"]
reason = "response FIFO words, read only once the synchronized write pointer shows them written"

# planted faults, each the failing case of one high row of the design review
[[fault]]
patch = "tests/faults/tracker_kept_over_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_mmu_drain_after_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stale_response_installed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/chunk_cut_at_source_page.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/write_miss_merged_into_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/record_with_chunk_at_mmu.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/misses_lost_at_mmu_reset.patch"
fails = "bench"

# the bench cannot see this one, because the bridge holds both sides on either reset
[[fault]]
name = "fifo_cleared_without_handshake"
patch = "tests/faults/fifo_cleared_without_handshake.patch"
command = "tests/unit/datapath/run.sh tb_async_fifo"
says = "FAIL tb_async_fifo"

[[fault]]
patch = "tests/faults/record_with_chunk_queued.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bytes_counted_before_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/destination_kept_over_invalidation.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/drain_not_restarted_by_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/repeated_return_answered.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/record_tag_not_held.patch"
fails = "bench"
