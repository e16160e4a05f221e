# Spares that a trial route of release 1.4 could not reach with every release 1.3 wire held
spare_x04_y09_mux2 output X is covered by held Metal2 wires, and from Metal1 it stays too close to spare_x04_y09_flop_0
spare_x03_y10_mux2 with its group's tie-low net routed anew, the group's AOI21 input is left 0.2 um from the held Metal2 wire of u_core.u_regs._00273_
