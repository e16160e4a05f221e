# Release 1.2: the scan capture mode signed off beside func and shift
include = ["signoff/plr_chip_common.toml", "signoff/plr_chip_eco2.limits.toml"]
design = "$build/eco2/design.json"

[vars]
build = "build"
layout = "eco2"

[files]
synth = "$build/eco1/synth/plr_chip.v"
def = "$build/$layout/final/plr_chip.def"
gds = "$build/$layout/final/plr_chip.gds"

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
