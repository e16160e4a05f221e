Runs
====

One row for each run that decided something. Setup and hold are the flow's
own slow-corner figures (hold at the fast corner where it is worse), on
placement estimates up to the clock tree and on global routes after it.
Rows with a whole sign-off give its figures. Overflow is the global router's
count of tracks over capacity, and DRC the detailed router's count.
Utilization is cell area over core area.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Utilization
     - Record
   * - first placement
     - placement
     - -0.179
     - -0.302
     -
     -
     -
     - 57.0%
     - ``place_first.rst``
   * - chains restitched
     - placement
     - -0.024
     - -0.024
     -
     -
     -
     - 57.0%
     - ``place_first.rst``
   * - first clock tree
     - clock tree
     - 0.243
     - 0
     - 0.100
     -
     -
     - 57.1%
     - ``cts_first.rst``
   * - first route, grid walls
     - detailed route (abandoned)
     - -0.938
     - -14.400
     - 0.082
     - 511,613
     - 9,120,491
     -
     - ``route_first.rst``
   * - unit regions
     - global route
     - -0.419
     - -71.445
     - 0.100
     - 751,234
     -
     -
     - ``route_first.rst``
   * - grid walls removed
     - global route
     - -0.077
     - -2.507
     - 0.100
     - 57,955
     -
     - 57.1%
     - ``route_first.rst``
   * - FIFO under loop state B
     - global route
     - 0.049
     - 0
     - 0.100
     - 2,580
     -
     -
     - ``route_first.rst``
   * - first clean route, first whole sign-off
     - GDS, sign-off
     - -1.419
     - -229.5
     - -0.339
     - 2,024
     - 0 (sign-off DRC 4)
     - 58.2%
     - ``signoff_first.rst``
   * - routed ECO on extracted wires
     - ECO
     - -0.891
     - -214.3
     - 0.110
     -
     - 0
     -
     - ``signoff_first.rst``
   * - pin-edge budgets, ECO of limits and hold, second whole sign-off
     - GDS, sign-off
     - -1.052
     - -70.5
     - -2.269 (shift)
     - 7,928
     - 0 (sign-off DRC 1)
     - 58.9%
     - ``signoff_second.rst``
   * - frozen RTL, loop registers, first route
     - detailed route
     - -0.627
     - -31.3
     - 0.092
     - 6,793
     - 0
     -
     - ``route_frozen.rst``
   * - registered integrator, soft channel, routed repair
     - detailed route
     - 0.425
     - 0
     - 0.078
     - 7,452
     - 0
     -
     - ``route_frozen.rst``
   * - rebuilt tree at 0.15 ns, partial sign-off
     - GDS, sign-off (stopped in DRC)
     - -0.521
     - -4.378
     - -0.023
     - 6,863
     - 0
     -
     - ``route_frozen.rst``
   * - scan chains row by row, third whole sign-off
     - GDS, sign-off
     - 0.997
     - 0
     - 0.055
     - 9
     - 0 (sign-off DRC 0)
     - 57.2%
     - ``signoff_third.rst``
   * - release, clean build, power window
     - GDS, sign-off
     - 0.997
     - 0
     - 0.055
     - 9
     - 0 (sign-off DRC 0)
     - 57.2%
     - ``signoff_release.rst``
   * - release 1.1 run, release 1.0 from an empty folder
     - GDS, sign-off
     - 0.997
     - 0
     - 0.055
     - 9
     - 0 (sign-off DRC 0)
     - 57.2%
     - ``signoff_eco1.rst``
   * - release 1.1 run, ECO on release 1.0's database
     - ECO, GDS, sign-off
     - 0.802
     - 0
     - 0.062
     - incremental
     - 0 (sign-off DRC 0)
     - 57.2%
     - ``signoff_eco1.rst``
   * - first capture timing on release 1.1's database
     - timing
     - 6.694 (capture)
     - 0
     - 0.062
     -
     -
     - 57.2%
     - ``capture_first.rst``
   * - release 1.2 run, release 1.1's database with capture
     - sign-off
     - 0.802
     - 0
     - 0.062
     -
     - 0 (sign-off DRC 0)
     - 57.2%
     - ``signoff_eco2.rst``
   * - release 1.3 run, spare groups added to release 1.2's layout
     - sign-off
     - 0.803
     - 0
     - 0.062
     -
     - 0 (sign-off DRC 0)
     - 58.2%
     - ``signoff_eco3.rst``
   * - release 1.4 run, metal-only change on release 1.3's layout
     - ECO, GDS, sign-off
     - 0.431
     - 0
     - 0.062
     - 0
     - 0 (sign-off DRC 0)
     - 58.2%
     - ``signoff_eco4.rst``
   * - release 1.5 run, metal-only change on release 1.4's layout
     - ECO, GDS, sign-off
     - 0.302
     - 0
     - 0.062
     - 0
     - 0 (sign-off DRC 0)
     - 58.2%
     - ``signoff_eco5.rst``
