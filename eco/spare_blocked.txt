# Spares that a trial route of release 1.4 could not reach with every release 1.3 wire held
spare_x04_y09_mux2 output X is covered by held Metal2 wires, and from Metal1 it stays too close to spare_x04_y09_flop_0
