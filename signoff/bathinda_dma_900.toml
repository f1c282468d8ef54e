include = ["signoff/bathinda_dma_900.limits.toml", "signoff/bathinda_dma.common.toml"]
design = "design_900.json"

# the build folder, which make passes when it is not build/
[vars]
build_dir = "build"

[files]
synth = "$build_dir/synth/bathinda_dma.v"
def = "$build_dir/pnr/final.def"
gds = "$build_dir/gds/bathinda_dma.gds"

# functional and scan shift modes at the 900 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "900" }

# power over the sustained copies of the workload run at 1.111 ns, which
# the bench starts at 4,307 ns, after the MMU drain at power-on and the
# IOTLB warm-up, and ends at 6,840 ns
[power]
from_ns = 4307
to_ns = 6840
