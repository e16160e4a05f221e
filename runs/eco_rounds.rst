Routed ECO rounds on pin-edge budgets
=====================================

The port budgets moved to the clock pin's edge, which changed the SDC that
every stage reads, so the layout was built again from synthesis. The flow
gave, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Other
   * - clock tree (placement estimates)
     - 0.011
     - 0
     - 0.166
     - registers 2.20 to 2.49 ns from the pad
   * - global route, after repair
     - -0.801
     - -34.8
     - 0.259
     - overflow 7,928 tracks
   * - detailed route, extracted
     - -0.667
     - -133.4
     - -0.060 (fast -0.056)
     - 0 router violations

Each ECO round starts from the routed database, extracts it, repairs inside
an incremental global route and routes again from the wires left.

.. list-table::
   :header-rows: 1

   * - Round
     - Cells changed
     - Router violations left
   * - limits with 20% in hand and wires cut at 800 um, setup, hold
     - 2,662 buffers for limits, 393 for setup
     - 479
   * - limits with 10% in hand, setup, hold
     - 1,131 setup buffers, 1,244 resized, 213 hold buffers
     - 181, then 327 after the antenna repair
   * - limits, setup by sizing only, hold
     - 2,082 resized, 161 hold buffers
     - 175, then 771 after the antenna repair
   * - limits and hold only
     - 26 buffers and 32 resized for limits, 116 hold buffers
     - 0, and no antenna violation

The middle band of the core stays the most crowded part of the route, and
every round that changed over a thousand cells there left it unclosed. The
setup misses (the registers of ``u_regs`` in the northwest feeding the loop
filter in the northeast, about 1 mm apart) are therefore left to placement or
to the RTL, and the ECO repairs only limits and hold.

After the last round the flow's extraction gives setup -0.679 ns (TNS
-133.2 ns) and hold 0.309 ns at the slow corner, hold 0.109 ns at the fast
corner.
