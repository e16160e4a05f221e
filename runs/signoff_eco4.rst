Release 1.4 run
===============

Release 1.4 fixes two faults at the register port as a metal-only change on
release 1.3's layout, with release 1.3's spare cells (``eco/eco4.tcl``). A
drop in the cycle of a ``DROPS`` write is now counted, and ``ID`` reads
0x504C5202. No cell changes, and only the 16 changed nets were routed. The
plan is in the Lensing-PLR plan (Metal-only change).

How it was run
--------------

The release run is one uninterrupted ``make -j3 signoff NUM_THREADS=4`` from
a clean clone of commit 611cfb0 into an empty build folder. It built release
1.0's layout from the RTL, applied ECO 1, made release 1.2's copies, applied
ECO 3 and built its filled GDS, made release 1.4's patched RTL and testbench
copies and their synthesis, applied ECO 4 and built its GDS, and ran the
``plr_chip_eco4`` sign-off configuration, followed by release 1.4's own
checks. The make call ended with exit 0 after 105 minutes. The sign-off
run took 63 minutes, most of it in DRC (3,789 s).

``plr_chip_eco4`` ended ``SIGNOFF PASS`` with 30 checks, its frozen check and
goals among them (``runs/signoff/eco4_run_release_1.4.txt``). The verdict and
own checks, from the summary::

    release 1.4
    signoff: SIGNOFF PASS plr_chip_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
    check-floorplan: PASS
    scan-shift: PASS
    four-state: PASS
    clock-tree: PASS
    supply-current: PASS
    capture-sim: PASS
    capture-sim-faults: PASS
    spare-check-faults: PASS
    eco4-digest-fault: PASS
    eco4-bench: PASS

A release run of a4056d3 just before it built the same databases and passed
the same 30 checks and every own check, but its make call exited 2: the
verdict step's pattern for an own check's PASS line took letters and dashes
only, so ``eco4-digest-fault`` and ``eco4-bench`` read as failures. The
pattern was fixed in 3f79ea2, seen to pass on that run's summary and to fail
on copies with one own check or the verdict set to FAIL, and the release run
was started again from a new clone. Both runs' ECO 4 DEF and report are the
same files.

Release 1.3 was not signed off again. Its DEF in this run is byte for byte
the release 1.3 run's, and its cells passed the committed digest
(``cell digest: PASS, 182615 cells with 113469 fillers match``) before the
stage edited anything.

Picks and the same metal
------------------------

The picks were written once by ``make eco4-picks`` from release 1.3's
release-run build and sign-off parasitics, and the stage replays
``eco/eco4_picks.txt``. Running the generator again on that build wrote the
same file (compared with ``diff``). The ECO 4 DEF of this run is byte for
byte that of the first release run and of the development build's stage
(compared with ``cmp``), and ``make eco4-repeat``, a second run of the stage
from the same start in the same build, wrote the same DEF
(``eco4-repeat: the second run wrote the same DEF, sha256 f27fd6520ae9828d``).

.. list-table::
   :header-rows: 1

   * - Spare
     - A0, A1, S
     - Drives
   * - ``spare_x03_y08_mux2``
     - ``_04926_`` (old data), ``_5458_`` (sample drop), ``net3630`` (``DROPS`` write)
     - ``drops_samples[0]``
   * - ``spare_x03_y09_mux2``
     - ``_04991_`` (old data), ``_04985_`` (record drop), ``net3630``
     - ``drops_records[0]``
   * - ``spare_x02_y09_mux2``
     - ``_00487_`` (old data), group tie-low, ``_01357_`` (ID read decode)
     - ``rdata[0]``
   * - ``spare_x04_y08_mux2``
     - ``_00871_`` (old data), ``_01357_``, ``_01357_``
     - ``rdata[1]``

Before and after
----------------

Written by ``scripts/release_compare.py`` from release 1.3's sign-off run (the
release 1.3 run, commit b367e32, ``runs/signoff_eco3.rst``) and this run's
``plr_chip_eco4`` run, with the supply-current, clock-tree and floorplan logs
of each and the ECO 4 report, with ``--modes "func shift capture"``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup WNS, func, slow
     - 0.803 ns
     - 0.431 ns
   * - hold WNS, func, slow
     - 0.228 ns
     - 0.229 ns
   * - setup WNS, func, typical
     - 3.159 ns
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
     - 6.692 ns
     - 6.684 ns
   * - hold WNS, capture, slow
     - 0.228 ns
     - 0.229 ns
   * - setup WNS, capture, typical
     - 8.634 ns
     - 8.630 ns
   * - hold WNS, capture, typical
     - 0.127 ns
     - 0.127 ns
   * - setup WNS, capture, fast
     - 9.759 ns
     - 9.756 ns
   * - hold WNS, capture, fast
     - 0.062 ns
     - 0.062 ns
   * - power, typical corner, peak window
     - 62.59 mW
     - 62.59 mW
   * - static drop VDD, peak window
     - 0.413% (4.95 mV)
     - 0.413% (4.95 mV)
   * - static drop VSS, peak window
     - 0.384% (4.61 mV)
     - 0.384% (4.61 mV)
   * - worst supply wire VDD, 1.25 times the load
     - 24.61% (Metal1)
     - 24.61% (Metal1)
   * - worst supply wire VSS, 1.25 times the load
     - 29.83% (Metal1)
     - 29.83% (Metal1)
   * - clock insertion delay, skew (slow)
     - 2.675 ns, 0.350 ns
     - 2.675 ns, 0.350 ns
   * - utilization, cells and macros over the core
     - 58.2%
     - 58.2%
   * - placed cells
     - 68,739
     - 68,739
   * - synthesized cells
     - 50,662
     - 50,680
   * - registers
     - 13,739
     - 13,739
   * - cell area
     - 1,393,200 um2
     - 1,393,200 um2
   * - wire length
     - 4,540,118 um
     - 4,542,537 um
   * - cells added, sign-off (ECO report)
     - 
     - 0 (0)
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
     - 16 (16)

Only the changed paths moved. The worst ``func`` setup path at the slow
corner is now ``acc_addr[0]`` to ``rdata[1]``, at 0.431 ns (1.425 ns before
the change by the pick script's timing, which has no OCV), because ``rdata[1]`` takes the MUX2 of group x04_y08 262 um away. Its o21ai_1
driving the long wire costs 0.70 ns and the MUX2 0.56 ns. The pick had
budgeted 1.26 ns for a drive-2 spare at that distance. The stage's own timing
runs, without OCV and with the router's extraction, read 0.872 ns on that path.
The former worst path, ``start[4]`` to ``wbuf_data[73]``, is unchanged at
0.803 ns. Hold, power, drop, the supply wires and the clock tree are
unchanged. The synthesized netlist is the patched RTL's, 18 cells more than
release 1.3's reference.

ECO figures
-----------

The goals on cells (locked) and the goal on rerouted nets, the count of
changed nets from the pick file, were committed before the stage first ran
under make (1d5e361 with the first picks, 29d96fc with these). Trials of the
stage script outside make on the development build had found the two spares
that are left out (``eco/spare_blocked.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Sign-off command
     - ECO 4 report
   * - cells added, removed, resized, moved (locked)
     - 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0, fillers included
   * - nets rerouted
     - at most 16, the changed nets
     - 16
     - 16, every one a changed net
   * - capture setup at slow (locked)
     - at least 0
     - 6.684 ns
     -
   * - frozen layers TopVia1 to TopMetal2, base layers, placement, clock tree
     - unchanged
     - 0 changes each
     -
   * - router, antenna and wiring faults
     -
     - 0 (routing, antenna and DRC checks)
     - 0, 0, 1 loop on ``spare_x04_y08_tie0``

Mask list
---------

The layers whose shapes changed, from the ECO 4 report, are the release's
masks:

.. list-table::
   :header-rows: 1

   * - Layer
     - Changed nets with shapes on it
   * - Metal1, Via1, Metal2, Via2, Metal3
     - 16 each

No changed net runs on Metal4 or above, and no other net's wires changed.
Metal fill was made again on Metal1 to Metal3 only. Every other layer,
Activ and GatPoly included, carries release 1.3's fill, shape for shape
(``scripts/eco_fill.py``).

Changed paths
-------------

From the ECO 4 report, at the register inputs, by the stage's own timing runs
before and after (ns; shift and capture have the longer scan period):

.. list-table::
   :header-rows: 1

   * - Register input
     - func setup, slow
     - func hold, fast
     - capture setup, slow
   * - ``drops_samples[0]``
     - 3.842 to 2.957
     - 0.278 to 0.341
     - 35.350 to 34.470
   * - ``drops_records[0]``
     - 2.670 to 1.601
     - 0.288 to 0.358
     - 34.180 to 33.110
   * - ``rdata[0]``
     - 1.831 to 1.144
     - 0.260 to 0.482
     - 33.340 to 32.650
   * - ``rdata[1]``
     - 1.774 to 0.872
     - 0.267 to 0.550
     - 33.280 to 32.380

The report also gives every changed net at every corner in all three modes.
The worst changed path after the change is 0.872 ns of setup (``func``,
slow) and 0.231 ns of hold (fast) by those runs.

The used spares and the changed nets are in ``runs/eco4_change.png``.

Own checks
----------

``runs/signoff/eco4_own_checks.txt`` holds the lines of each check. The
floorplan check counted 111 groups with 4 MUX2 in use, and skipped the 222
spare flops, still tied. The four-state check read ``ID`` 0x504C5202 on the
patched RTL and its netlist. The capture simulation matched every flop but the
222 tied spares with the RTL. ``eco4-digest-fault`` moved one filler by a site
in a copy of release 1.3's DEF and the digest check failed on it.
``eco4-bench`` ran ``drops_clear`` with the record-count deposit on release
1.3's RTL, which failed on the ID and the four ``DROPS`` clears alone, and on
release 1.4's, which passed (``runs/eco4_bench.txt``).

``make handoff-release RELEASE=1.4`` in the same build wrote release 1.4's
views and their read-back passed, with the netlist and the run's SPEF at the
sign-off slacks of all three modes at every corner.

What failed or went unchecked
-----------------------------

- The sign-off command refuses a bench that reaches inside the design, so
  its bench, netlist and mutant runs of ``drops_clear`` skip the record
  count's clear from 0xFFFF and say so. That case runs only in ``make
  eco4-bench``, on RTL, as an own check.
- The bench allows twelve runs, so release 1.1's ``restart_gap`` moved to the
  extra bench of ``plr_chip_eco4``, where it counts for coverage and mutants
  and no longer runs on the netlists.
- Mutant survivor 107, ``drops_records[15]`` stuck at 0, needs 32,768
  dropped records in the sign-off bench, which cannot deposit.
- The first picks changed nine masks, because five source nets ran on Metal4
  and Metal5 and the router routes a net whose pins change in whole. The
  picks now prefer copies on Metal1 to Metal3. Two MUX2 were left out after
  trial routes: ``spare_x04_y09_mux2``, whose output the held Metal2 covers,
  and ``spare_x03_y10_mux2``, whose rerouted tie net came within 0.2 um of a
  held wire. The ID bits then took groups 211 and 262 um away.
- A tie-high cell that drives a pin for the first time counts as an added
  cell in the frozen netlist, so ID bit 1's MUX2 takes its own select as the
  1, and no tie-high is used.
- The setup margin at the slow corner fell from 0.803 to 0.431 ns, on the ID
  bit 1 path. The pick's spare cost (0.72 ns at 150 um, in proportion
  beyond) does not count the old driver's weakness, here an o21ai_1.
- Tie-low nets of the used groups are routed anew, and one of them closes a
  ring of metal on Metal1, which the router does not count as a violation.
- The 622-cycle offset that puts a record drop in the write's cycle was read
  off an RTL run. If the loop processor's timing changes, the run fails
  loudly.
- Open from release 1.3: survivor 103, the capture simulation's SRAM limits,
  no ATPG or at-speed pattern, negative saturation at chip level, the
  ``dump_age`` bound, glitch power, dynamic drop, the pads' own current and
  the I/O supplies. No spare flop has been brought into use.
