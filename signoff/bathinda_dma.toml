include = ["signoff/bathinda_dma.limits.toml", "signoff/bathinda_dma.common.toml"]
design = "design.json"

# the build folder, which make passes when it is not build/
[vars]
build_dir = "build"

[files]
synth = "$build_dir/synth/bathinda_dma.v"
def = "$build_dir/pnr/final.def"
gds = "$build_dir/gds/bathinda_dma.gds"
