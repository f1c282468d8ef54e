include = ["signoff/bathinda_dma.limits.toml", "signoff/bathinda_dma.common.toml"]
design = "design.json"

# the build folder, which make passes when it is not build/
[vars]
build_dir = "build"

[files]
synth = "$build_dir/synth/bathinda_dma.v"
def = "$build_dir/pnr/final.def"
gds = "$build_dir/gds/bathinda_dma.gds"

# functional and scan shift modes at the 800 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "800" }

# power over the sustained copies of the workload run at 1.25 ns, which
# the bench starts at 4,333 ns, after the MMU drain at power-on and the
# IOTLB warm-up, and ends at 7,222 ns
[power]
from_ns = 4333
to_ns = 7222
