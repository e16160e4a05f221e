# Release 1.1: the PERF_LOOP_LAT fix as a functional ECO on release 1.0's routed database
include = ["signoff/plr_chip_common.toml", "signoff/plr_chip_read_pointer.toml"]
design = "$build/eco1/design.json"

[vars]
build = "build"

[files]
synth = "$build/eco1/synth/plr_chip.v"
def = "$build/eco1/final/plr_chip.def"
gds = "$build/eco1/final/plr_chip.gds"

# Nothing but the ECO's own cells may change from release 1.0's final layout
[frozen]
start = "$build/final/plr_chip.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# except list: written by eco/frozen_except.py from the ECO report
except = [
    "fanout15976",
    "fanout15978",
    "hold21295",
    "rebuffer14339",
    "rebuffer1597",
    "rebuffer1598",
    "rebuffer1599",
    "rebuffer1600",
    "rebuffer18392",
    "rebuffer18512",
    "rebuffer4914",
    "rebuffer4915",
    "rebuffer5201",
    "rebuffer892",
    "remap18003",
    "remap18004",
    "u_core.u_loop._2774_",
    "u_core.u_loop.u_latency._263_",
    "u_core.u_loop.u_latency._264_",
    "u_core.u_loop.u_latency._265_",
    "u_core.u_loop.u_latency._266_",
    "u_core.u_loop.u_latency._267_",
    "u_core.u_loop.u_latency._268_",
    "u_core.u_loop.u_latency._269_",
    "u_core.u_loop.u_latency._270_",
    "u_core.u_loop.u_latency._271_",
    "u_core.u_loop.u_latency._272_",
    "u_core.u_loop.u_latency._273_",
    "u_core.u_loop.u_latency._274_",
    "u_core.u_loop.u_latency._275_",
    "u_core.u_loop.u_latency._276_",
    "u_core.u_loop.u_latency._277_",
    "u_core.u_loop.u_latency._278_",
    "u_core.u_loop.u_latency._279_",
    "u_core.u_loop.u_latency._280_",
    "u_core.u_loop.u_latency._281_",
    "u_core.u_loop.u_latency._282_",
    "u_core.u_loop.u_latency._283_",
    "u_core.u_loop.u_latency._284_",
    "u_core.u_loop.u_latency._285_",
    "u_core.u_loop.u_latency._288_",
    "u_core.u_loop.u_latency._290_",
    "u_core.u_loop.u_latency._291_",
    "u_core.u_loop.u_latency._292_",
    "u_core.u_loop.u_latency._293_",
    "u_core.u_loop.u_latency._294_",
    "u_core.u_loop.u_latency._295_",
    "u_core.u_loop.u_latency._296_",
    "u_core.u_loop.u_latency._297_",
    "u_core.u_loop.u_latency._298_",
    "u_core.u_loop.u_latency._299_",
    "u_core.u_loop.u_latency._300_",
    "u_core.u_loop.u_latency._301_",
    "u_core.u_loop.u_latency._302_",
    "u_core.u_loop.u_latency._303_",
    "u_core.u_loop.u_latency._304_",
    "u_core.u_loop.u_latency._305_",
    "u_core.u_loop.u_latency._306_",
    "u_core.u_loop.u_latency._307_",
    "u_core.u_loop.u_latency._308_",
    "u_core.u_loop.u_latency._309_",
    "u_core.u_loop.u_latency._310_",
    "u_core.u_loop.u_latency._311_",
    "u_core.u_loop.u_latency._312_",
    "u_core.u_loop.u_latency._313_",
    "u_core.u_loop.u_latency._314_",
    "u_core.u_loop.u_latency._315_",
    "u_core.u_loop.u_latency._316_",
    "u_core.u_loop.u_latency._317_",
    "u_core.u_loop.u_latency._318_",
    "u_core.u_loop.u_latency._319_",
    "u_core.u_loop.u_latency._320_",
    "u_core.u_loop.u_latency._321_",
    "u_core.u_loop.u_latency._322_",
    "u_core.u_loop.u_latency._323_",
    "u_core.u_loop.u_latency._324_",
    "u_core.u_loop.u_latency._325_",
    "u_core.u_loop.u_latency._326_",
    "u_core.u_loop.u_latency._327_",
    "u_core.u_loop.u_latency._328_",
    "u_core.u_loop.u_latency._329_",
    "u_core.u_loop.u_latency._330_",
    "u_core.u_loop.u_latency._331_",
    "u_core.u_loop.u_latency._332_",
    "u_core.u_loop.u_latency._333_",
    "u_core.u_loop.u_latency._334_",
    "u_core.u_loop.u_latency._335_",
    "u_core.u_loop.u_latency._336_",
    "u_core.u_loop.u_latency._337_",
    "u_core.u_loop.u_latency._338_",
    "u_core.u_loop.u_latency._339_",
    "u_core.u_loop.u_latency._340_",
    "u_core.u_loop.u_latency._341_",
    "u_core.u_loop.u_latency._342_",
    "u_core.u_loop.u_latency._343_",
    "u_core.u_loop.u_latency._344_",
    "u_core.u_loop.u_latency._346_",
    "u_core.u_loop.u_latency._347_",
    "u_core.u_loop.u_latency._348_",
    "u_core.u_loop.u_latency._349_",
    "u_core.u_loop.u_latency._350_",
    "u_core.u_loop.u_latency._351_",
    "u_core.u_loop.u_latency._352_",
    "u_core.u_loop.u_latency._353_",
    "u_core.u_loop.u_latency._354_",
    "u_core.u_loop.u_latency._355_",
    "u_core.u_loop.u_latency._356_",
    "u_core.u_loop.u_latency._357_",
    "u_core.u_loop.u_latency._358_",
    "u_core.u_loop.u_latency._359_",
    "u_core.u_loop.u_latency._360_",
    "u_core.u_loop.u_latency._361_",
    "u_core.u_loop.u_latency._362_",
    "u_core.u_loop.u_latency._363_",
    "u_core.u_loop.u_latency._364_",
    "u_core.u_loop.u_latency._365_",
    "u_core.u_loop.u_latency._366_",
    "u_core.u_loop.u_latency._367_",
    "u_core.u_loop.u_latency._368_",
    "u_core.u_loop.u_latency._369_",
    "u_core.u_loop.u_latency._370_",
    "u_core.u_loop.u_latency._371_",
    "u_core.u_loop.u_latency._372_",
    "u_core.u_loop.u_latency._373_",
    "u_core.u_loop.u_latency._374_",
    "u_core.u_loop.u_latency._375_",
    "u_core.u_loop.u_latency._376_",
    "u_core.u_loop.u_latency._377_",
    "u_core.u_loop.u_latency._378_",
    "u_core.u_loop.u_latency._379_",
    "u_core.u_loop.u_latency._380_",
    "u_core.u_loop.u_latency._381_",
    "u_core.u_loop.u_latency._382_",
    "u_core.u_loop.u_latency._383_",
    "u_core.u_loop.u_latency._384_",
    "u_core.u_loop.u_latency._385_",
    "u_core.u_loop.u_latency._386_",
    "u_core.u_loop.u_latency._387_",
    "u_core.u_loop.u_latency._388_",
    "u_core.u_loop.u_latency._389_",
    "u_core.u_loop.u_latency._390_",
    "u_core.u_loop.u_latency._391_",
    "u_core.u_loop.u_latency._392_",
    "u_core.u_loop.u_latency._393_",
    "u_core.u_loop.u_latency._394_",
    "u_core.u_loop.u_latency._395_",
    "u_core.u_loop.u_latency._396_",
    "u_core.u_loop.u_latency._397_",
    "u_core.u_loop.u_latency._398_",
    "u_core.u_loop.u_latency._399_",
    "u_core.u_loop.u_latency._400_",
    "u_core.u_loop.u_latency._401_",
    "u_core.u_loop.u_latency._402_",
    "u_core.u_loop.u_latency._403_",
    "u_core.u_loop.u_latency._404_",
    "u_core.u_loop.u_latency._405_",
    "u_core.u_loop.u_latency._406_",
    "u_core.u_loop.u_latency._407_",
    "u_core.u_loop.u_latency._408_",
    "u_core.u_loop.u_latency._409_",
    "u_core.u_loop.u_latency._410_",
    "u_core.u_loop.u_latency._411_",
    "u_core.u_loop.u_latency._412_",
    "u_core.u_loop.u_latency._413_",
    "u_core.u_loop.u_latency._414_",
    "u_core.u_loop.u_latency._415_",
    "u_core.u_loop.u_latency._416_",
    "u_core.u_loop.u_latency._417_",
    "u_core.u_loop.u_latency._418_",
    "u_core.u_loop.u_latency._419_",
    "u_core.u_loop.u_latency._420_",
    "u_core.u_loop.u_latency._421_",
    "u_core.u_loop.u_latency._422_",
    "u_core.u_loop.u_latency._424_",
    "u_core.u_loop.u_latency._425_",
    "u_core.u_loop.u_latency._426_",
    "u_core.u_loop.u_latency._427_",
    "u_core.u_loop.u_latency._428_",
    "u_core.u_loop.u_latency._429_",
    "u_core.u_loop.u_latency._430_",
    "u_core.u_loop.u_latency._431_",
    "u_core.u_loop.u_latency._432_",
    "u_core.u_loop.u_latency._433_",
    "u_core.u_loop.u_latency._434_",
    "u_core.u_loop.u_latency._435_",
    "u_core.u_loop.u_latency._436_",
    "u_core.u_loop.u_latency._437_",
    "u_core.u_loop.u_latency._438_",
    "u_core.u_loop.u_latency._439_",
    "u_core.u_loop.u_latency._440_",
    "u_core.u_loop.u_latency._441_",
    "u_core.u_loop.u_latency._442_",
    "u_core.u_loop.u_latency._443_",
    "u_core.u_loop.u_latency._444_",
    "u_core.u_loop.u_latency._445_",
    "u_core.u_loop.u_latency._446_",
    "u_core.u_loop.u_latency._447_",
    "u_core.u_loop.u_latency._448_",
    "u_core.u_loop.u_latency._449_",
    "u_core.u_loop.u_latency._450_",
    "u_core.u_loop.u_latency._451_",
    "u_core.u_loop.u_latency._452_",
    "u_core.u_loop.u_latency._453_",
    "u_core.u_loop.u_latency._454_",
    "u_core.u_loop.u_latency._455_",
    "u_core.u_loop.u_latency._456_",
    "u_core.u_loop.u_latency._457_",
    "u_core.u_loop.u_latency._458_",
    "u_core.u_loop.u_latency._459_",
    "u_core.u_loop.u_latency._460_",
    "u_core.u_loop.u_latency._461_",
    "u_core.u_loop.u_latency._462_",
    "u_core.u_loop.u_latency._463_",
    "u_core.u_loop.u_latency._464_",
    "u_core.u_loop.u_latency._465_",
    "u_core.u_loop.u_latency._466_",
    "u_core.u_loop.u_latency._467_",
    "u_core.u_loop.u_latency._468_",
    "u_core.u_loop.u_latency._469_",
    "u_core.u_loop.u_latency._470_",
    "u_core.u_loop.u_latency._471_",
    "u_core.u_loop.u_latency._472_",
    "u_core.u_loop.u_latency._473_",
    "u_core.u_loop.u_latency._474_",
    "u_core.u_loop.u_latency._475_",
    "u_core.u_loop.u_latency._476_",
    "u_core.u_loop.u_latency._477_",
    "u_core.u_loop.u_latency._478_",
    "u_core.u_loop.u_latency._479_",
    "u_core.u_loop.u_latency._480_",
    "u_core.u_loop.u_latency._481_",
    "u_core.u_loop.u_latency._482_",
    "u_core.u_loop.u_latency._483_",
    "u_core.u_loop.u_latency._484_",
    "u_core.u_loop.u_latency._485_",
    "u_core.u_loop.u_latency._486_",
    "u_core.u_loop.u_latency._487_",
    "u_core.u_loop.u_latency._488_",
    "u_core.u_loop.u_latency._489_",
    "u_core.u_loop.u_latency._490_",
    "u_core.u_loop.u_latency._491_",
    "u_core.u_loop.u_latency._492_",
    "u_core.u_loop.u_latency._493_",
    "u_core.u_loop.u_latency._494_",
    "u_core.u_loop.u_latency._495_",
    "u_core.u_loop.u_latency._496_",
    "u_core.u_loop.u_latency._497_",
    "u_core.u_loop.u_latency._498_",
    "u_core.u_loop.u_latency._499_",
    "u_core.u_loop.u_latency._500_",
    "u_core.u_loop.u_latency._501_",
    "u_core.u_loop.u_latency._502_",
    "u_core.u_loop.u_latency._503_",
    "u_core.u_loop.u_latency._504_",
    "u_core.u_loop.u_latency._505_",
    "u_core.u_loop.u_latency._506_",
    "u_core.u_loop.u_latency._507_",
    "u_core.u_loop.u_latency._508_",
    "u_core.u_loop.u_latency._509_",
    "u_core.u_loop.u_latency._510_",
    "u_core.u_loop.u_latency._511_",
    "u_core.u_loop.u_latency._512_",
    "u_core.u_loop.u_latency._513_",
    "u_core.u_loop.u_latency._514_",
    "u_core.u_loop.u_latency._515_",
    "u_core.u_loop.u_latency._516_",
    "u_core.u_loop.u_latency._517_",
    "u_core.u_loop.u_latency._518_",
    "u_core.u_loop.u_latency._519_",
    "u_core.u_loop.u_latency._520_",
    "u_core.u_loop.u_latency._521_",
    "u_core.u_loop.u_latency._522_",
    "u_core.u_loop.u_latency._523_",
    "u_core.u_loop.u_latency._524_",
    "u_core.u_loop.u_latency.dump_age\\[0\\]$_DFFE_PP1P_",
    "u_core.u_loop.u_latency.dump_age\\[1\\]$_DFFE_PP1P_",
    "u_core.u_loop.u_latency.dump_age\\[2\\]$_DFFE_PP1P_",
    "u_core.u_loop.u_latency.qualified$_DFFE_PP0P_",
]
# end of except list
reason = "the ECO's own cells: the patched module's new registers, which join its clock leaf, and the old cones with their buffers and the removed register, swept as dead logic"

# The ECO's own targets, from the size of its cone
# The transplant copies 283 gates and 3 registers from the patched netlist and sweeps the old cone of the
# same module (300 cells in release 1.0's netlist, with its buffers in the database). Up to 10% on top
# of the new cone goes to repair buffers. Each patch net may displace up to two neighbours' wires in the
# router's search, so about 300 patch nets give at most 900 rerouted nets. No start cell moves or changes size.
[[goal]]
figure = "cells_added"
max = 315

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 900

# Saturating accumulation, about 8 ms of samples, too long for the main bench's budget
[[extra_bench]]
top = "plr_tb"
files = ["tb/plr_tb_source.sv", "$build/eco1/tb/plr_tb.sv"]
plusargs = ["+test=saturate"]
