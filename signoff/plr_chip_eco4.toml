# Release 1.4: metal-only change on release 1.3's layout with its spare cells, in func, shift and capture
include = ["signoff/plr_chip_common.toml", "signoff/plr_chip_read_pointer.toml", "signoff/plr_chip_eco4.limits.toml"]
design = "$build/eco4/design.json"

[vars]
build = "build"

# The patched RTL and its netlist, release 1.4's layout
[files]
synth = "$build/eco4/synth/plr_chip.v"
def = "$build/eco4/final/plr_chip.def"
gds = "$build/eco4/final/plr_chip.gds"

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Base layers, the clock tree and the top metals stay as release 1.3 built them. Logic is not kept, since the
# function changes.
[frozen]
start = "$build/eco3/final/plr_chip.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# nets rerouted: the change routes exactly its changed nets, with every other net's wires held. Its spare
# picks (eco/eco4_picks.txt) change 16 nets: the 4 MUX2 outputs, 8 nets that gain or lose a pin (4 old data
# nets, 2 select nets, 2 drop strobes) and the tie-low nets of the 4 groups, whose MUX2 inputs leave them.
[[goal]]
figure = "nets_rerouted"
max = 16

# Crossings in capture
# The command searches the capture mode. Its single clock leaves one crossing, from the SPI select pin.
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
modes = ["capture"]
reason = "in capture, spi_cs_n is a pattern input timed against scan_clk, and it still reaches clk's two-flop SPI select synchronizer, which scan_clk clocks through the core tree"

# Saturating accumulation, about 8 ms of samples, too long for the main bench's budget. Release 1.1's directed
# run (restart_gap) moves here too, because the bench allows twelve runs and release 1.4's drops_clear takes
# the twelfth. Here it counts for coverage and mutants, and no longer runs on the netlists.
[[extra_bench]]
top = "plr_tb"
files = ["$build/eco4/tb/plr_tb_source.sv", "$build/eco4/tb/plr_tb.sv"]
plusargs = ["+test=saturate", "+test=restart_gap"]
