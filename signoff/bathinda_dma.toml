include = ["signoff/bathinda_dma.limits.toml", "signoff/bathinda_dma.common.toml"]
design = "design.json"

# the build folder, which make passes when it is not build/
[vars]
build_dir = "build"

[files]
synth = "$build_dir/synth/bathinda_dma.v"
def = "$build_dir/pnr/final.def"
gds = "$build_dir/gds/bathinda_dma.gds"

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
