# Spare picks of release 1.5, written once by eco/spare_picks.py from release 1.4's final netlist,
# DEF, ECO 3 report, slow-corner slack and the spares that a trial route could not reach.
# eco/metal_eco.tcl replays them and never chooses again.
# use SPARE PIN NET: the spare input leaves its tie net for NET
# drive SPARE PIN NEWNET INSTANCE PIN: the spare output takes over INSTANCE's pin on a new net
# tie INSTANCE PIN TIECELL NEWNET: the pin leaves its net for the tie cell's output
# load INSTANCE PIN NEWNET: a further pin moves onto a spare output's new net
# A net that the change touches routes anew, so a net that runs today on Metal1 to Metal3 only
# is taken before a nearer one that also runs higher.
# skipped spare_x03_y10_mux2: with its group's tie-low net routed anew, the group's AOI21 input is left 0.2 um from the held Metal2 wire of u_core.u_regs._00273_
# skipped spare_x04_y09_mux2: output X is covered by held Metal2 wires, and from Metal1 it stays too close to spare_x04_y09_flop_0
# read pointer bit 8 on clk takes the Gray write pointer in the core reset: x03_y11, 62.8 um from u_core.u_meas_fifo._356_, slack 4.243 ns against 0.72 ns, select inverted
use spare_x03_y11_mux2 A1 u_core.u_meas_fifo._018_
use spare_x03_y11_mux2 A0 u_core.u_meas_fifo.wr_gray[8]
use spare_x03_y11_mux2 S net8813
drive spare_x03_y11_mux2 X eco5_n0 u_core.u_meas_fifo._356_ B
load u_core.u_meas_fifo.rd_bin_clk_q[8]$_DFF_PP0_ D eco5_n0
# read pointer bit 7 on clk takes the Gray write pointer in the core reset: x04_y11, 114.2 um from u_core.u_meas_fifo._356_, slack 4.381 ns against 0.72 ns, select inverted
use spare_x04_y11_mux2 A1 u_core.u_meas_fifo._017_
use spare_x04_y11_mux2 A0 u_core.u_meas_fifo.wr_gray[7]
use spare_x04_y11_mux2 S net8813
drive spare_x04_y11_mux2 X eco5_n1 u_core.u_meas_fifo._356_ A
# read pointer bit 6 on clk takes the Gray write pointer in the core reset: x04_y10, 220.7 um from u_core.u_meas_fifo._357_, slack 4.707 ns against 1.06 ns, select inverted
use spare_x04_y10_mux2 A1 u_core.u_meas_fifo._016_
use spare_x04_y10_mux2 A0 u_core.u_meas_fifo.wr_gray[6]
use spare_x04_y10_mux2 S net8813
drive spare_x04_y10_mux2 X eco5_n2 u_core.u_meas_fifo._357_ A
# read pointer bit 5 on clk takes the Gray write pointer in the core reset: x05_y11, 273.4 um from u_core.u_meas_fifo._358_, slack 5.001 ns against 1.31 ns, select inverted
use spare_x05_y11_mux2 A1 u_core.u_meas_fifo._015_
use spare_x05_y11_mux2 A0 u_core.u_meas_fifo.wr_gray[5]
use spare_x05_y11_mux2 S net8813
drive spare_x05_y11_mux2 X eco5_n3 u_core.u_meas_fifo._358_ A
# read pointer bit 4 on clk takes the Gray write pointer in the core reset: x02_y10, 296.9 um from u_core.u_meas_fifo._359_, slack 5.246 ns against 1.43 ns, select inverted
use spare_x02_y10_mux2 A1 u_core.u_meas_fifo._014_
use spare_x02_y10_mux2 A0 u_core.u_meas_fifo.wr_gray[4]
use spare_x02_y10_mux2 S net8827
drive spare_x02_y10_mux2 X eco5_n4 u_core.u_meas_fifo._359_ A
# read pointer bit 3 on clk takes the Gray write pointer in the core reset: x05_y10, 365.8 um from u_core.u_meas_fifo._360_, slack 5.531 ns against 1.76 ns, select inverted
use spare_x05_y10_mux2 A1 u_core.u_meas_fifo._013_
use spare_x05_y10_mux2 A0 u_core.u_meas_fifo.wr_gray[3]
use spare_x05_y10_mux2 S net8827
drive spare_x05_y10_mux2 X eco5_n5 u_core.u_meas_fifo._360_ A
# read pointer bit 2 on clk takes the Gray write pointer in the core reset: x01_y10, 439.4 um from u_core.u_meas_fifo._361_, slack 5.78 ns against 2.11 ns, select inverted
use spare_x01_y10_mux2 A1 u_core.u_meas_fifo._012_
use spare_x01_y10_mux2 A0 u_core.u_meas_fifo.wr_gray[2]
use spare_x01_y10_mux2 S net8827
drive spare_x01_y10_mux2 X eco5_n6 u_core.u_meas_fifo._361_ A
# read pointer bit 1 on clk takes the Gray write pointer in the core reset: x06_y11, 456.1 um from u_core.u_meas_fifo._362_, slack 6.069 ns against 2.19 ns, select inverted
use spare_x06_y11_mux2 A1 u_core.u_meas_fifo._011_
use spare_x06_y11_mux2 A0 u_core.u_meas_fifo.wr_gray[1]
use spare_x06_y11_mux2 S net8827
drive spare_x06_y11_mux2 X eco5_n7 u_core.u_meas_fifo._362_ A
# read pointer bit 0 on clk takes the Gray write pointer in the core reset: x05_y09, 527.6 um from u_core.u_meas_fifo._363_, slack 6.343 ns against 2.53 ns
use spare_x05_y09_mux2 A0 u_core.u_meas_fifo._010_
use spare_x05_y09_mux2 A1 u_core.u_meas_fifo.wr_gray[0]
use spare_x05_y09_mux2 S net12537
drive spare_x05_y09_mux2 X eco5_n8 u_core.u_meas_fifo._363_ A
