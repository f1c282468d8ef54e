include = ["signoff/bathinda_dma_large.limits.toml", "signoff/bathinda_dma.common.toml"]
design = "design_large.json"

# the derivative's build folder, which make passes when it is not build/large
[vars]
build_dir = "build/large"

[files]
synth = "$build_dir/synth/bathinda_dma_large.v"
def = "$build_dir/pnr/final.def"
gds = "$build_dir/gds/bathinda_dma_large.gds"

# functional and scan shift modes at 800 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "800" }

# power over the sustained copies of the workload run at 1.25 ns, after
# the MMU drain at power-on and the IOTLB warm-up
[power]
from_ns = 4333
to_ns = 7222

# the MMU reset at the core's seen synchronizer
# Synthesis built the derivative's scan bypass of the MMU reset's core
# synchronizer as an OA222 gate, whose redundant term keeps an arc from
# mmu_rst_n to the seen synchronizer's first stage with scan_mode held low.
# Release 2.1's synthesis gives no such gate, so the entry is the
# derivative's alone.
[[crossing]]
scheme = "reset"
from = ["mmu_rst_n"]
to = ["u_mmu_reset_seen_sync.stage"]
modes = ["func"]
reason = "the core's seen synchronizer of the MMU reset is a two-stage chain; the MMU reset reaches its first stage only through the redundant term of the bypass multiplexer, which asserts with the synchronizer that feeds it"
