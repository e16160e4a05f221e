First global routes
===================

The first global route of the clock-tree database (adjustments 0.65 on
Metal2, 0.5 on Metal3, 0.15 above, signals on Metal2 to Metal5) ended far
over capacity, and detailed routing on it gave up after its first pass.
Global routing left 511,613 tracks of overflow on 107,302 gcell edges, with
Metal2 at 137% of its capacity. The router counted 927 tracks across the
lower part of the core (y up to 1,174 um) for the 5,766 nets that had to
cross it, and its first detailed pass left 9,120,491 violations. The
router's lines are kept with the tool notes (``tools/logs.rst``).

Cause
-----

Fewer than a thousand vertical tracks across a whole row of the core pointed
at the power grid. The Metal5 straps were centred on Metal1 rails of their
own net, and the Metal1 to Metal5 connection then placed a via stack along
each strap's whole length (``via1_2_1840160_440_1_4488``, 64 of them on each
cut layer, and more of 577 and 1,107 um). Their Metal2, Metal3 and Metal4
plates formed a wall every 18.9 um that no vertical wire on Metal2 or Metal4
could cross.

Fix
---

The Metal5 straps now sit midway between two rails (offset 17.01 um for
15.12), so no strap overlaps a rail and the connection adds no vias. The grid
still passes ``check_power_grid`` on both nets, and the rails beside
accumulation 2 stay joined. Limiting the connection's via to four cuts
(``-max_columns 4``) was tried first and kept the full-length plates.

.. list-table::
   :header-rows: 1

   * - Run
     - Metal2 / Metal4 capacity
     - Overflow (tracks)
     - Wire (m)
     - Slow setup after tree (ns)
   * - walls, timing-driven placement, 0.65 / 0.5 / 0.15
     - 248k / 716k
     - 511,613
     - 14.46
     - 0.243
   * - walls, routability-driven placement, same adjustments
     - 248k / 716k
     - 400,939
     - 12.81
     - 0.156
   * - walls, unit regions for lanes, loop, registers, scheduler
     - 248k / 716k
     - 751,234
     - 17.20
     - -0.419
   * - no walls, routability-driven, 0.65 / 0.5 / 0.15
     - 346k / 1000k
     - 263,099
     - 15.92
     - -0.733
   * - no walls, routability-driven, 0.3 / 0.3 / 0.15
     - 696k / 1000k
     - 111,415
     - 16.01
     - -0.733
   * - no walls, timing-driven, 0.3 / 0.3 / 0.15
     - 696k / 1000k
     - 146,007
     - 14.69
     - -0.077
   * - no walls, timing-driven, 0.15 / 0.15 / 0
     - 838k / 1215k
     - 57,955
     - 15.10
     - -0.077
   * - same, FIFO 120 um from the east edge
     - 838k / 1214k
     - 55,845
     - 14.88
     - -0.335
   * - same, FIFO under loop state B
     - 838k / 1215k
     - 2,580
     - 16.19
     - 0.049

The unit regions were dropped: the placer closes a region that holds cells to
every other cell, so the repair and tree buffers of the lanes' nets were
pushed outside and the wire grew. The final placement stays timing-driven,
since routability-driven placement gave no shorter wire once the walls were
gone and lost 0.66 ns after the tree.

Detailed routing on the 58,000-track route (0.15 / 0.15 / 0) still gave up
after its first pass with 938,648 violations, and named the cause: 69,734
nets met in more places than its rounds could part, most of them over the
measurement FIFO's SRAM (``u_core.u_meas_fifo.u_sram.u_macro``), where 8,499
crossed one 20 by 37 um window near (1,882, 1,250) um.

The measurement FIFO stood at 0.44 of the core height, across the band
(y 1,000 to 1,500 um) that carries all traffic between the northern units
(loop processor, registers, scheduler) and the southern ones (lanes,
accumulation manager). Its 703 um closed Metal2 and Metal4 over 40% of the
band's width, and almost all remaining overflow lay along it. Moving it 120 um
off the east edge changed nothing. Stacked under loop state B with an 80 um
channel (B's south halo cut to 10 um, as A's is), it leaves the band open, and
global routing falls to 2,580 tracks over, with no gcell above 136%.

This moves one macro away from the floorplan of the plan, which places the
FIFO at 0.44 of the core height with the loop processor between it and loop
state B. Each run was judged at global route only.
