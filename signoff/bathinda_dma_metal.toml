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
