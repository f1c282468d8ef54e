include = ["signoff/bathinda_dma.limits.toml", "signoff/bathinda_dma.common.toml"]
design = "design.json"

# the build folder of the base layout, and the metal-only stage's folder in it
[vars]
build_dir = "build"
eco_dir = "build/metal_eco"

# For a functional change, synth names the netlist synthesized from the
# patched RTL, and design the patched copy's design file.
[files]
synth = "$build_dir/synth/bathinda_dma.v"
def = "$eco_dir/final.def"
gds = "$eco_dir/bathinda_dma.gds"

# the base layers of the layout that make builds
[frozen]
start = "$build_dir/pnr/final.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "a change after tape-out reuses every base layer mask, so only wires, vias and their connections may differ"
