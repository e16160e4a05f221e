# Release 1.0
include = ["signoff/plr_chip_common.toml", "signoff/plr_chip_read_pointer.toml"]
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/plr_chip.v"
def = "$build/final/plr_chip.def"
gds = "$build/final/plr_chip.gds"

# Saturating accumulation, about 8 ms of samples, too long for the main bench's budget
[[extra_bench]]
top = "plr_tb"
files = ["tb/plr_tb_source.sv", "tb/plr_tb.sv"]
plusargs = ["+test=saturate"]
