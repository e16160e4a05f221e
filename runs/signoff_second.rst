Second full sign-off
====================

The second whole run (``make signoff``, with ``--record``, 70 minutes) read
the layout rebuilt for port budgets at the clock pin's edge, after the routed
ECO of limits and hold (``eco_rounds.rst``), the clock tree built to 0.18 ns
of slew at the slow corner, and the kit's fill followed by the denser metal
fill. The status lines are in ``signoff/second_full.txt`` and the worst setup
path in ``signoff/second_setup_path.txt``. It wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup WNS func slow (endpoints, TNS)
     - -1.419 ns (441, -229.5)
     - -1.052 ns (370, -70.5)
   * - setup WNS func typical, fast
     - 1.969, 2.851 ns
     - 2.025, 2.445 ns
   * - hold WNS func slow, typical, fast
     - -0.313, -0.178, -0.131 ns
     - 0.301, 0.178, 0.084 ns
   * - hold WNS shift slow, typical, fast
     - -0.339, -0.245, -0.177 ns
     - -2.269, -1.482, -1.032 ns
   * - recovery func slow
     - met
     - -0.112 ns (7 endpoints)
   * - clock arrival of ``clk``, slow
     - 2.615 ns
     - 2.548 ns
   * - clock skew, port skew
     - 1.085, 0.217 ns
     - 0.889, 0.195 ns
   * - clock pin slew at typical
     - 655.8 ps (862 pins)
     - 403.2 ps (47 pins)
   * - slew, capacitance pins over at slow
     - 206, 108
     - 18, 1
   * - IR drop
     - 0.39% (4.69 mV)
     - 0.40% (4.78 mV)
   * - power
     - 66.25 mW
     - 66.37 mW
   * - DRC
     - 4 (M1Fil.h 1, M3Fil.h 3)
     - 1 (M3Fil.h)
   * - LVS, routing, antenna
     - clean
     - clean
   * - utilization
     - 58.2%
     - 58.9%

Twenty-three checks pass, LVS and the extra DRC rules among them.

The worst setup path runs from ``u_loop.job_ch[2]`` into the loop filter, and
two small cells carry most of it: a ``nand4_1`` driving 57 fF (0.96 ns) and a
``nor2_2`` driving 197 fF with a 1.33 ns edge (1.40 ns). These loads appear
only once the route is extracted, so the next change belongs in the route
stage: repair of limits with margin on the global routes, before detailed
routing, where the ECO could not add cells without leaving the route
unclosed.

Hold in ``shift`` now fails by up to 2.27 ns on inputs such as ``spi_cs_n``
and ``scan_in``, which are timed from the pin edge and reach registers whose
clock comes 2.5 ns after the pad. The flow repairs hold on the functional
SDC only, so these need a hold repair with the shift SDC loaded too.

One net (``u_core.g_lane[0].u_lane._01644_``) comes out of extraction with
partial parasitics, though the routing check finds it whole. The crossing
items are the design's crossing list, and one density window on Metal3
stays at 24.2%.
