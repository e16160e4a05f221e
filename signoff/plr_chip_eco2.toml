# Release 1.2: the scan capture mode signed off beside func and shift
include = ["signoff/plr_chip_common.toml", "signoff/plr_chip_read_pointer.toml", "signoff/plr_chip_eco2.limits.toml"]
design = "$build/eco2/design.json"

[vars]
build = "build"

# Capture met at every corner on release 1.1's routed database, so release 1.2 is that database
[files]
synth = "$build/eco1/synth/plr_chip.v"
def = "$build/eco1/final/plr_chip.def"
gds = "$build/eco1/final/plr_chip.gds"

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# No [frozen] table and no ECO targets
# The first capture timing on release 1.1's database met setup, hold and every bound at the three corners
# (worst hold 0.062 ns at fast, worst setup 6.694 ns at slow), so no ECO stage is built and release 1.2's
# layout files are release 1.1's own. The command refuses a frozen start that is the final layout itself,
# and the cell and net counts of an ECO exist only with that table.

# Crossings in capture
# The command searches the capture mode. Its single clock leaves one crossing, from the SPI select pin.
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
modes = ["capture"]
reason = "in capture, spi_cs_n is a pattern input timed against scan_clk, and it still reaches clk's two-flop SPI select synchronizer, which scan_clk clocks through the core tree"

# Saturating accumulation, about 8 ms of samples, too long for the main bench's budget
[[extra_bench]]
top = "plr_tb"
files = ["tb/plr_tb_source.sv", "$build/eco2/tb/plr_tb.sv"]
plusargs = ["+test=saturate"]
