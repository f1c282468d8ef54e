include = ["signoff/bathinda_dma.limits.toml", "signoff/bathinda_dma.common.toml"]
design = "design.json"

# the build folder of the base layout, and the metal-only stage's folder in it
[vars]
build_dir = "build"
eco_dir = "build/metal_eco"

# synth is the netlist synthesized from the changed RTL, to which the
# changed layout must be equal; the base is built from release 1.2's RTL.
[files]
synth = "$build_dir/resynth/bathinda_dma.v"
def = "$eco_dir/final.def"
gds = "$eco_dir/bathinda_dma.gds"

# the base layers of the layout that make builds
[frozen]
start = "$build_dir/pnr/final.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "a change after tape-out reuses every base layer mask, so only wires, vias and their connections may differ"

# the MMU reset at the drain counter's two new bits, which spare flip-flops hold
[[crossing]]
scheme = "other"
from = ["mmu_rst_n"]
to = ["spare_m0_sdfhx1_0", "spare_m0_sdfhx1_1"]
modes = ["func"]
reason = "drain_count[10] and [11] of the MMU bridge, spare flip-flops since release 1.3, reset synchronously like the counter's other bits, from the MMU reset synchronizer held for at least 48 mmu_clk cycles"
