Routes of the frozen RTL
========================

The second whole sign-off left setup at -1.052 ns, with the loop's 16-to-1
selection of the initial values as the worst path, and shift hold at
-2.269 ns on inputs. Three RTL changes and a set of flow changes followed,
each judged on the flow's own slow-corner figures (placement estimates up to
the tree, global routes, then the kit's extraction after detailed routing).

First route after the loop change
---------------------------------

The loop now registers CARR_INIT, CODE_INIT and the next epoch count once a
job. Every stage also read the shift SDC as a mode of its own, and estimates
followed the kit's extraction rules.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS slow, fast (ns)
   * - clock tree, after repair
     - 0.043
     - 0
     - 0.282, 0.100
   * - global route, before and after repair
     - -3.299, -1.157
     - -706.5, -182.7
     - 0.299, 0.095
   * - detailed route, extracted
     - -0.627
     - -31.3
     - 0.297, 0.092

The detailed route had no violations. ``report_failing_paths`` named three
groups:

- ``u_loop.captured_a`` into ``u_filter.carr_freq`` (-0.627 ns): 4.7 ns of
  logic and 2.5 ns of wire over 0.54 mm, from the capture registers beside
  SRAM A through the integrator select into the carrier adder.
- lane 0's NCO state (-0.47 ns): ``phi_q[6]`` of channel 0 stood in the
  channel between loop state B and the FIFO, and its output ran 3,888 um to
  two loads 0.27 mm away, out through the channel's west end. That channel
  held 219 lane cells.
- ``scan_en`` into the SPI registers' scan enables, timed only because the
  flow frees ``scan_en`` (sign-off holds it constant).

The integrator is now registered with the loop state, the B and FIFO channel
is a soft blockage, and ``scan_en`` has no hold check in the flow.

Second route
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS slow, fast (ns)
   * - placement
     - 0.267
     - 0
     -
   * - clock tree, after repair
     - 0.396
     - 0
     - 0.270, 0.099
   * - global route, before and after repair
     - -1.582, -0.025
     - -49.6, -0.025
     - 0.293, 0.101
   * - detailed route, extracted
     - 0.425
     - 0
     - 0.276, 0.078

Global routing stayed 7,452 tracks over capacity after repair, and the
detailed route had no violations. One core pin was over its limit
(``rebuffer1621/X``, 302 fF against 300 fF).

Trials that were dropped
------------------------

- The router's sign-off aim at its defaults: the clock tree stage read -3.631 ns
  of setup before repair, against -0.346 ns for the same stage without it,
  and its setup repair resized 13,667 cells.
- The router's routed repair with its own limits step stops with an internal
  error (an index out of bounds) on both routes. Without that step
  it took the first route from -0.638 to +0.295 ns in three rounds, taking
  back 15 cells whose wires left violations, and the route stayed clean. The
  ECO stage now uses it so.
- A limits round of our own on the second route (three buffers for the one
  pin, the other cells locked) left 213 router violations after 10 passes.
  A second trial on the rebuilt route (15% margins, 900 s) left 25, and a
  further 900 s call did not close it either.
- The routed clock tree repair changed 661 clock cells and connections and
  restarted the detailed route 16 times without closing it.

On the second route clock pins reached 0.33 ns of slew at the slow corner
(``u_loop.captured_a`` in the A and B channel), and the FIFO's read clock pin
0.48 ns against its 0.595 ns limit, down from 1.22 ns when its leaf buffer
stood in the B and FIFO channel. The tree now aims at 0.15 ns with leaf
clusters of at most 60 um. The layout
was built again from the tree with these settings and 30% limit margins on
the global routes: global route +0.106 ns after repair, detailed route
+0.329 ns extracted, hold 0.286 and 0.066 ns.

Partial sign-off of the rebuilt second route
--------------------------------------------

A whole sign-off run on this layout (``make signoff``, stopped during DRC,
once the timing, electrical, equivalence and gate-level checks had reported) passed
crossings, recovery, clock pin slew, parasitics, equivalence, RTL matching and
gate simulation, and found:

- setup at the slow corner -0.521 ns (18 endpoints), from lane 3's
  ``s2_octant[1]`` into ``s3_product``: its buffer drove 694 fF, because the
  same net ran 1.2 mm to ``u_accum_mgr.rd_data[140]``'s scan input;
- hold at the fast corner -0.023 ns (one endpoint, a scan input);
- 22 slew and 5 capacitance pins over at the slow corner, the worst again on
  scan hops (``u_loop.u_decim.dividend[1]`` 543 fF, 2.2 mm of wire).

The scan chains were the cause. The serpentine order sorted by x first and by
row second, so each chain ran up and down the die by columns: 5.0 m of scan
wire, a median hop of 229 um, and the crowding that every earlier route
fought. Sorted row by row, and stitched after the
timing-driven placement, the chains take 0.26 m with a median hop of 16 um.

Third route
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS slow, fast (ns)
   * - placement
     - 1.025
     - 0
     -
   * - clock tree, after repair
     - 1.106
     - 0
     - 0.309, 0.100
   * - global route, after repair
     - 1.078
     - 0
     - 0.296, 0.100
   * - detailed route, extracted
     - 1.057
     - 0
     - 0.272, 0.091

Global routing is 9 tracks over capacity, against 6,863 before, the
detailed route and antenna check are clean, and no core pin is over a slew
or capacitance limit. The ECO stage found nothing to repair.
