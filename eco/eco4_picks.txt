# Spare picks of release 1.4, written once by eco/spare_picks.py from release 1.3's final netlist,
# DEF, ECO 3 report, slow-corner slack and the spares that a trial route could not reach.
# eco/metal_eco.tcl replays them and never chooses again.
# use SPARE PIN NET: the spare input leaves its tie net for NET
# drive SPARE PIN NEWNET INSTANCE PIN: the spare output takes over INSTANCE's pin on a new net
# tie INSTANCE PIN TIECELL NEWNET: the pin leaves its net for the tie cell's output
# A net that the change touches routes anew, so a net that runs today on Metal1 to Metal3 only
# is taken before a nearer one that also runs higher.
# skipped spare_x03_y10_mux2: with its group's tie-low net routed anew, the group's AOI21 input is left 0.2 um from the held Metal2 wire of u_core.u_regs._00273_
# skipped spare_x04_y09_mux2: output X is covered by held Metal2 wires, and from Metal1 it stays too close to spare_x04_y09_flop_0
# DROPS.SAMPLES bit 0 takes the drop in the clear's cycle: x03_y08, 87.3 um from u_core.u_regs.drops_samples[0]$_DFFE_PP0P_, slack 3.724802 ns against 0.72 ns
use spare_x03_y08_mux2 A0 u_core.u_regs._04926_
use spare_x03_y08_mux2 A1 u_core._5458_
use spare_x03_y08_mux2 S net3630
drive spare_x03_y08_mux2 X eco4_n0 u_core.u_regs.drops_samples[0]$_DFFE_PP0P_ D
# DROPS.RECORDS bit 0 takes the drop in the clear's cycle: x03_y09, 149.9 um from u_core.u_regs.drops_records[0]$_DFFE_PP0P_, slack 2.422978 ns against 0.72 ns
use spare_x03_y09_mux2 A0 u_core.u_regs._04991_
use spare_x03_y09_mux2 A1 u_core.u_regs._04985_
use spare_x03_y09_mux2 S net3630
drive spare_x03_y09_mux2 X eco4_n1 u_core.u_regs.drops_records[0]$_DFFE_PP0P_ D
# ID bit 0 reads 0: x02_y09, 211.1 um from u_core.u_regs.rdata[0]$_DFFE_PP0P_, slack 1.468923 ns against 1.01 ns
use spare_x02_y09_mux2 A0 u_core.u_regs._00487_
# spare_x02_y09_mux2 A1 stays on the group's tie-low net
use spare_x02_y09_mux2 S u_core.u_regs._01357_
drive spare_x02_y09_mux2 X eco4_n2 u_core.u_regs.rdata[0]$_DFFE_PP0P_ D
# ID bit 1 reads 1: x04_y08, 262.2 um from u_core.u_regs.rdata[1]$_DFFE_PP0P_, slack 1.424954 ns against 1.26 ns
use spare_x04_y08_mux2 A0 u_core.u_regs._00871_
use spare_x04_y08_mux2 A1 u_core.u_regs._01357_
use spare_x04_y08_mux2 S u_core.u_regs._01357_
drive spare_x04_y08_mux2 X eco4_n3 u_core.u_regs.rdata[1]$_DFFE_PP0P_ D
