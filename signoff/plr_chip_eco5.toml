# Release 1.5: metal-only change on release 1.4's layout with release 1.3's spare cells, in func, shift and capture
# Release 1.4's limits stand for every metal-only change: no cell added, removed, moved or resized.
include = ["signoff/plr_chip_common.toml", "signoff/plr_chip_eco4.limits.toml"]
design = "$build/eco5/design.json"

[vars]
build = "build"

# The patched RTL and its netlist, release 1.5's layout
[files]
synth = "$build/eco5/synth/plr_chip.v"
def = "$build/eco5/final/plr_chip.def"
gds = "$build/eco5/final/plr_chip.gds"

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Base layers, the clock tree and the top metals stay as release 1.4 left them. Logic is not kept, since the
# function changes.
[frozen]
start = "$build/eco4/final/plr_chip.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# nets rerouted: the change routes exactly its changed nets, with every other net's wires held. Its spare
# picks (eco/eco5_picks.txt) change 39 nets: the 9 MUX2 outputs, 9 synchronized read pointer bits and 9 Gray
# write pointer bits that gain or lose pins, 3 core reset copies, and the tie-low nets of the 9 groups.
[[goal]]
figure = "nets_rerouted"
max = 39

# Crossings in func
# The read pointer steps one count a word. A flush jumps it to the write pointer, and is made only while
# core_clear is set. While core_clear is set the clk side decodes its own write pointer in place of the
# synchronized read pointer.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_meas_fifo.rd_gray"]
reason = "measurement FIFO read pointer in Gray code, synchronized into clk. It moves by more than one count only in a flush, which happens only while core_clear is set. While core_clear is set the clk side decodes its own write pointer in place of the synchronized pointer, so the level reads 0 and full, level reached and irq follow from it. It takes the synchronized pointer again only after the flush has settled, at least one SPI word later"

# Crossings in capture
# The command searches the capture mode. Its single clock leaves one crossing, from the SPI select pin.
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
modes = ["capture"]
reason = "in capture, spi_cs_n is a pattern input timed against scan_clk, and it still reaches clk's two-flop SPI select synchronizer, which scan_clk clocks through the core tree"

# Saturating accumulation, about 8 ms of samples, too long for the main bench's budget. Release 1.1's directed
# run (restart_gap) stands here too, as in release 1.4, since the bench allows twelve runs.
[[extra_bench]]
top = "plr_tb"
files = ["$build/eco5/tb/plr_tb_source.sv", "$build/eco5/tb/plr_tb.sv"]
plusargs = ["+test=saturate", "+test=restart_gap"]
