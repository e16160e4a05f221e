# Release 1.3: spare cell groups added by ECO to release 1.2's layout, in func, shift and capture
include = ["signoff/plr_chip_common.toml", "signoff/plr_chip_read_pointer.toml", "signoff/plr_chip_eco3.limits.toml"]
design = "$build/eco2/design.json"

[vars]
build = "build"

# Release 1.2's RTL and netlist, release 1.3's layout
[files]
synth = "$build/eco1/synth/plr_chip.v"
def = "$build/eco3/final/plr_chip.def"
gds = "$build/eco3/final/plr_chip.gds"

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Nothing but the spares and their ties may change from release 1.2's final layout
[frozen]
start = "$build/eco1/final/plr_chip.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
# The command reports the spare flops as added to the logic and to the clock tree, and nothing else
except = ["spare_x*_flop_*"]
reason = "the two spare scan flops of each of the 111 groups: new cells with every input tied low and their outputs open, so each is held in reset with a constant clock and joins no chain, no clock leaf and no logic cone"

# The ECO's own targets, from the spare cell plan (Lensing-PLR architecture, "Spare cells (release 1.3)")
# The grid keeps 111 of its 144 points (spare_plan.rpt of eco/eco3.tcl with SPARE_PLAN=1, on release 1.2's
# database), and each group holds 18 cells. Sizing the three spare buffers down to the leaves' buf_2 kept both counts.
# cells added: 111 groups of 18 cells, nothing else
[[goal]]
figure = "cells_added"
max = 1998

# cells removed: none, since fill cells are not counted
[[goal]]
figure = "cells_removed"
max = 0

# nets rerouted: release 1.1's ECO rerouted 800 nets for 296 new nets, 2.7 for each. Each of its nets joined
# 3.4 pins (992 new pin connections), and the router moved neighbours where it reached those pins, 0.81 nets
# for each new pin. A tie net joins 36 pins (35 spare inputs and the tie cell), ten times as many, so the
# ratio carries over by pins: 111 groups of 36 pins is 3,996 new pins, at 0.81 about 3,230 nets, rounded up.
# The stage holds no other net's wiring fixed.
[[goal]]
figure = "nets_rerouted"
max = 3300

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
