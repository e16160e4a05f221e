Release 1.3 run
===============

Release 1.3 adds 111 groups of spare cells to release 1.2's routed layout by
an ECO (``eco/eco3.tcl``), so that the next fix can be metal-only. Nothing
else changes, and no timing was closed again. The plan is in the Lensing-PLR
plan (Spare cells).

How it was run
--------------

The release run is one uninterrupted ``make -j3 signoff NUM_THREADS=4`` from
a clean clone of commit b367e32 into an empty build folder. It built release
1.0's layout from the RTL, applied ECO 1, made release 1.2's patched RTL and
testbench copies, applied ECO 3 and built its filled GDS, and ran the
``plr_chip_eco3`` sign-off configuration, followed by release 1.3's own
checks. The make call ended with exit 0 after 128 minutes. The sign-off
run took 84 minutes, most of it in DRC (5,056 s).

``plr_chip_eco3`` ended ``SIGNOFF PASS`` with 30 checks, its frozen check and
goals among them (``runs/signoff/eco3_run_release_1.3.txt``). The verdict and
own checks, from the summary::

    release 1.3
    signoff: SIGNOFF PASS plr_chip_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
    check-floorplan: PASS
    scan-shift: PASS
    four-state: PASS
    clock-tree: PASS
    supply-current: PASS
    capture-sim: PASS
    capture-sim-faults: PASS
    spare-check-faults: PASS

The earlier releases were not signed off again: the layout of releases 1.1
and 1.2 that this run rebuilt is the same file as in the release 1.2 run
(the DEF of ECO 1 compared equal, byte for byte, to that run's), and their
configurations stay runnable by ``make signoff-release-1.0`` to ``-1.2``.

A first whole run of the same configuration on the development build, from
the same ECO 3 layout, had passed the same 30 checks before the release run
was started. The release run's ECO 3 DEF is byte for byte that run's, and
every figure below is the release run's.

Before and after
----------------

Written by ``scripts/release_compare.py`` from release 1.2's sign-off run (the
release 1.2 run, commit 5404c95, ``runs/signoff_eco2.rst``) and this run's
``plr_chip_eco3`` run, with the supply-current, clock-tree and floorplan logs
of each and the ECO 3 report, with ``--modes "func shift capture"``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup WNS, func, slow
     - 0.802 ns
     - 0.803 ns
   * - hold WNS, func, slow
     - 0.229 ns
     - 0.228 ns
   * - setup WNS, func, typical
     - 3.158 ns
     - 3.159 ns
   * - hold WNS, func, typical
     - 0.127 ns
     - 0.127 ns
   * - setup WNS, func, fast
     - 3.433 ns
     - 3.433 ns
   * - hold WNS, func, fast
     - 0.062 ns
     - 0.062 ns
   * - setup WNS, shift, slow
     - 17.331 ns
     - 17.331 ns
   * - hold WNS, shift, slow
     - 0.229 ns
     - 0.229 ns
   * - setup WNS, shift, typical
     - 17.828 ns
     - 17.828 ns
   * - hold WNS, shift, typical
     - 0.127 ns
     - 0.127 ns
   * - setup WNS, shift, fast
     - 18.119 ns
     - 18.119 ns
   * - hold WNS, shift, fast
     - 0.062 ns
     - 0.062 ns
   * - setup WNS, capture, slow
     - 6.694 ns
     - 6.692 ns
   * - hold WNS, capture, slow
     - 0.229 ns
     - 0.228 ns
   * - setup WNS, capture, typical
     - 8.635 ns
     - 8.634 ns
   * - hold WNS, capture, typical
     - 0.127 ns
     - 0.127 ns
   * - setup WNS, capture, fast
     - 9.759 ns
     - 9.759 ns
   * - hold WNS, capture, fast
     - 0.062 ns
     - 0.062 ns
   * - power, typical corner, peak window
     - 62.58 mW
     - 62.59 mW
   * - static drop VDD, peak window
     - 0.413% (4.96 mV)
     - 0.413% (4.95 mV)
   * - static drop VSS, peak window
     - 0.384% (4.61 mV)
     - 0.384% (4.61 mV)
   * - worst supply wire VDD, 1.25 times the load
     - 24.63% (Metal1)
     - 24.61% (Metal1)
   * - worst supply wire VSS, 1.25 times the load
     - 29.89% (Metal1)
     - 29.83% (Metal1)
   * - clock insertion delay, skew (slow)
     - 2.675 ns, 0.350 ns
     - 2.675 ns, 0.350 ns
   * - utilization, cells and macros over the core
     - 57.2%
     - 58.2%
   * - placed cells
     - 66,741
     - 68,739
   * - synthesized cells
     - 50,662
     - 50,662
   * - registers
     - 13,739
     - 13,739
   * - cell area
     - 1,360,976 um2
     - 1,393,200 um2
   * - wire length
     - 4,527,330 um
     - 4,540,118 um
   * - cells added, sign-off (ECO report)
     - 
     - 1776 (1998)
   * - cells removed, sign-off (ECO report)
     - 
     - 0 (0)
   * - cells resized, sign-off (ECO report)
     - 
     - 0 (0)
   * - cells moved, sign-off (ECO report)
     - 
     - 0 (0)
   * - nets rerouted, sign-off (ECO report)
     - 
     - 733 (461)

Setup at the slow corner moved by 1 to 2 ps in ``func`` and ``capture``, and
hold by 1 ps, because the router moved 733 neighbouring nets while it routed
the tie nets. Power moved by 0.01 mW, where the spares' own leakage is 0.4 uW at
typical, the worst supply wires moved by under 0.1 points, and the clock tree is unchanged. The cell area and
utilization rise by the spares' 32,224 um2. The synthesized netlist and its
13,739 registers are release 1.2's, since the spares exist only in the
layout.

ECO figures
-----------

The targets were committed in f80ac47, before the stage first ran, from the
plan's grid count (``make eco3-plan``: 111 groups of 18 cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Sign-off command
     - ECO 3 report
   * - cells added
     - at most 1,998
     - 1,776
     - 1,998
   * - cells removed
     - 0
     - 0
     - 0
   * - cells resized, cells moved (locked)
     - 0
     - 0, 0
     - 0, 0
   * - nets rerouted
     - at most 3,300
     - 733
     - 461, and 111 new tie nets
   * - capture setup at slow (locked)
     - at least 0
     - 6.692 ns
     -
   * - fill cells taken out, put in
     -
     - not counted
     - 3,483, 788
   * - router and antenna violations
     -
     - 0 (routing, antenna and DRC checks)
     - 0, 0

The command counts 1,776 added cells, the 16 spares of each group without its
two tie cells. The frozen check found no change to ports, pins, pin order,
outline or placement, and reported the 222 spare flops as added to the logic
and to the clock tree, which the frozen table excepts. The rerouted nets came
to 6.6 for each tie net, twice release 1.1's ratio of 2.7 for each new net,
and 0.18 for each new pin against the 0.81 that the goal assumed, so the goal
held with room (see below).

The groups over the chip are in ``runs/eco3_spares.png``, and group x05_y06
with its tie net in ``runs/eco3_group.png``.

Own checks
----------

``runs/signoff/eco3_own_checks.txt`` holds the lines of each check. The
floorplan check skipped the 222 spare flops, whose clock pins are tied, and
found every other scan flop on a chain. It counted 111 groups and measured the
reach at 162.4 um to a group and 170.9 um to a spare flop outside the channels
and 874.0 um by route inside them, each within the plan's figure. The capture
simulation skipped the same 222 flops and matched all 13,739 others with the
RTL in 16 patterns, with 241 flops behind SRAM read data and 117 behind RTL
unknowns not comparable in some patterns, as in release 1.2. Each planted
fault failed its check: the three capture faults of release 1.2, a layout
with the groups taken out (``spare groups: 0 groups``), and one spare flop
moved onto a core clock leaf, which the floorplan check and the capture
simulation each found on no chain.

``make handoff-release RELEASE=1.3`` in the same build wrote release 1.3's
views and their read-back passed, with the netlist and the run's SPEF at the
sign-off slacks of all three modes at every corner.

What failed or went unchecked
-----------------------------

- The goal on rerouted nets was taken per new pin (0.81 a pin, 3,300), not
  per new net as release 1.1's ratio reads (2.7 a net, 333), because each tie
  net joins 36 pins against release 1.1's 3.4. The run rerouted 733, which a
  per-net goal would have failed.
- The stage holds no other net's wiring fixed, so 733 release nets carry new
  wires, and the slacks moved by up to 2 ps.
- Groups spread over three or four rows and 30 to 60 um, not one or two rows.
- The reach is measured from cell centre to group centre, outside the channels
  as a straight Manhattan distance that ignores macros, and inside them on a
  2 um grid around the macro bodies.
- The spares' leakage is the Liberty's average over input states, and the
  ECO wire delay is an estimate from the Liberty tables and the kit's wire
  values (``runs/spare_budget.txt``). Neither was simulated.
- No spare was brought into use, so no metal-only change was tried on this
  layout.
- The planted layout without groups fails the reach checks only because no
  group is left. Each reach limit was seen to fail on its own only by hand,
  with the limits set just under the measured figures, not by a make target.
- The planted faults pick their spare flop by name, and the capture fault
  moves it onto the first core clock leaf by name, not the nearest. The skip
  rule itself reads only the clock pin's driver.
- The earlier releases were not signed off again in this run. Their
  configurations run by ``make signoff-release-1.0`` to ``-1.2``.
- Open from release 1.2: mutant survivor 103, the capture simulation's SRAM
  timing checks and read data, no ATPG, fault grading or at-speed pattern,
  negative saturation at chip level, the ``dump_age`` bound, glitch power,
  dynamic drop, the pads' own current and the I/O supplies.
