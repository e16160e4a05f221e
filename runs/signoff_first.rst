First full sign-off
===================

The first whole ``signoff run signoff/plr_chip.toml`` ran on the first clean
route (macros as in ``route_first.rst``, FIFO under loop state B), with no
routed ECO, the kit's seal ring and the kit's fill (front end and metal, run
side by side and merged). It took 63 minutes, the extra DRC rules included.
Both modes were timed at the three corners. The status lines are in
``signoff/first_full.txt`` and the worst setup path in
``signoff/first_setup_path.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup WNS, func slow
     - -1.419 ns (441 endpoints, TNS -229.5 ns)
     - 0
   * - setup WNS, func typical and fast
     - 1.969 and 2.851 ns
     - 0
   * - setup WNS, shift slow
     - 14.432 ns
     - 0
   * - hold WNS, func slow, typical, fast
     - -0.313, -0.178, -0.131 ns
     - 0
   * - hold WNS, shift slow, typical, fast
     - -0.339, -0.245, -0.177 ns
     - 0
   * - clock arrival of ``clk`` at the registers, slow
     - 2.615 ns (mean)
     - 3.5 ns
   * - clock skew (sign-off's figure), port skew
     - 1.085 ns, 0.217 ns
     -
   * - clock pin slew at typical
     - 655.8 ps, 862 of 13,613 pins over
     - 150 ps
   * - static IR drop
     - 0.39% (4.69 mV)
     - 1.6%
   * - power at the peak workload
     - 66.25 mW
     -
   * - router violations, antenna
     - 0, 0
     - 0
   * - DRC
     - 4 (density M1Fil.h 1, M3Fil.h 3)
     - 0
   * - LVS
     - clean
     - clean
   * - utilization
     - 58.2%
     -

Equivalence, RTL, structure, gate simulation, placement, macros, grid,
routing, antenna, power, IR, LVS, parasitics and corners all passed. They show
as failed in the summary only because the pending list still named them.

Open classes
------------

Setup misses only at the slow corner in ``func``. The worst path starts at
``u_regs.carr_init[24]`` in the northwest and ends in the loop filter in the
northeast. The register is an ``sdfrbpq_1`` and drives 525 fF (3.3 ns slew,
2.53 ns on Q):

::

     4  524.9407    3.2961    2.5287    5.7775 ^ u_core.u_regs.carr_init[24]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
     2  116.7324    0.7444    1.6120    7.3896 ^ max_cap22801/X (sg13g2_buf_1)
                                       -1.4193   slack (VIOLATED)

The same nets break the capacitance and slew limits (108 and 206 pins at the
slow corner). They met their limits on global-route estimates and exceed them
once extracted, so the repair moves to a routed ECO stage on extracted wires.

Hold misses by up to 0.34 ns on a few paths into ``u_regs.acc_wdata`` and the
hop table's address. The route stage had repaired hold with ideal clocks,
because the stages after the tree read the SDC without ``clock_tree_built``.
Every stage from the tree on now reads it in its built-tree form.

The clock tree was built to a slew of 0.25 ns at the slow corner, which gives
up to 656 ps at typical on the lockup latches' ``GATE_N``. It is now built to
0.18 ns.

The port budgets are set against the mean clock arrival
(``at_mean_arrival``), so every pad input sits 1.1 to 2.6 ns after the pin
edge, while the sign-off holds pad ports to the pin edge. That is a
constraints question left open in the pending list.

The crossing check finds 268 unlisted crossings (the SPI reset release from
``clk`` into ``spi_sck``) and reads the reset-released FIFO pointer registers
as synchronizer first stages. These are entries of the design's crossing list
and are left open.

The kit's metal fill keeps 1.5 to 2 um from the wires, and three 800 um
windows over the lanes reach only 22.8 to 25.0% on Metal3 (one at 24.2% on
Metal1), against 25%. A denser fill of our own at the rules' least spacing is
added after the kit's.

Routed ECO
----------

``flow/eco.tcl`` extracts the routed database, repairs limits (10% in hand),
setup and hold inside an incremental global route, and routes again from the
wires left. The router's own repair loop stopped
with an internal error on this database (an index out of bounds),
so the round is written out. On the flow's extraction it took setup from
-0.910 to -0.891 ns and hold from 0.138 to 0.306 ns at the slow corner (fast
hold 0.076 to 0.110 ns), and detailed routing closed with no violation. Also
cutting every wire over 800 um added 2,662 buffers, after which the route
did not close (479 violations), so that was dropped. The setup misses need
more than cell changes: the registers of ``u_regs`` that feed the loop
filter sit about 1 mm from it.

Extraction in the flow must hand its result to the timer (the
``extract_for_timing`` hook). Without it
the timer kept placement estimates, which is why the first ECO reports showed
hold misses of 1.2 ns into the SRAMs that sign-off did not see.
