Release 1.2 run
===============

Release 1.2 adds the scan capture mode to release 1.1's routed database. The
first capture timing met at every corner (``runs/capture_first.rst``), so no
ECO stage was built, and the release is release 1.1's layout with the third
mode signed off.

How it was run
--------------

The release run is one uninterrupted ``make -j3 signoff NUM_THREADS=4`` from
a clean clone of commit 5404c95 into an empty build folder. It built release
1.0 from the RTL to the filled GDS, applied ECO 1 and built its GDS, made
release 1.2's patched RTL and testbench copies, and ran the three sign-off
configurations one after another, each followed by its own checks. The make
call ended with exit 0 after 268 minutes. Each sign-off run took about 75
minutes, most of it in DRC (4,443 s, 4,330 s and 4,281 s), and the machine's
used memory stayed at or under about 20 GB of its 47 GB where it was read.

All three configurations ended ``SIGNOFF PASS``: ``plr_chip`` and
``plr_chip_eco2`` with 29 checks and ``plr_chip_eco1`` with 30, its frozen
check among them (``runs/signoff/eco2_run_release_1.0.txt``, ``_1.1.txt`` and
``_1.2.txt``). The verdicts and own checks, from the three summaries::

    release 1.0
    signoff: SIGNOFF PASS plr_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check-floorplan: PASS
    scan-shift: PASS
    four-state: PASS
    clock-tree: PASS
    supply-current: PASS
    release 1.1
    signoff: SIGNOFF PASS plr_chip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    check-floorplan: PASS
    scan-shift: PASS
    four-state: PASS
    clock-tree: PASS
    supply-current: PASS
    release 1.2
    signoff: SIGNOFF PASS plr_chip_eco2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check-floorplan: PASS
    scan-shift: PASS
    four-state: PASS
    clock-tree: PASS
    supply-current: PASS
    capture-sim: PASS
    capture-sim-faults: PASS

The figures below and in the capture simulation section are this run's. The
first attempt, from commit 3918753 with the three sign-off runs side by side,
ran out of memory in DRC and left release 1.1 unfinished. Commit fce87c5 made
the runs serial, and the run above is the first whole one since.

Before and after
----------------

Written by ``scripts/release_compare.py`` from the release run's
``plr_chip_eco1`` and ``plr_chip_eco2`` runs, the
supply-current logs and the clock-tree logs, with ``--modes "func shift
capture" --new-modes capture``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup WNS, func, slow
     - 0.802 ns
     - 0.802 ns
   * - hold WNS, func, slow
     - 0.229 ns
     - 0.229 ns
   * - setup WNS, func, typical
     - 3.158 ns
     - 3.158 ns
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
     - not a mode
     - 6.694 ns
   * - hold WNS, capture, slow
     - not a mode
     - 0.229 ns
   * - setup WNS, capture, typical
     - not a mode
     - 8.635 ns
   * - hold WNS, capture, typical
     - not a mode
     - 0.127 ns
   * - setup WNS, capture, fast
     - not a mode
     - 9.759 ns
   * - hold WNS, capture, fast
     - not a mode
     - 0.062 ns
   * - power, typical corner, peak window
     - 62.58 mW
     - 62.58 mW
   * - static drop VDD, peak window
     - 0.413% (4.96 mV)
     - 0.413% (4.96 mV)
   * - static drop VSS, peak window
     - 0.384% (4.61 mV)
     - 0.384% (4.61 mV)
   * - worst supply wire VDD, 1.25 times the load
     - 24.63% (Metal1)
     - 24.63% (Metal1)
   * - worst supply wire VSS, 1.25 times the load
     - 29.89% (Metal1)
     - 29.89% (Metal1)
   * - clock insertion delay, skew (slow)
     - 2.675 ns, 0.350 ns
     - 2.675 ns, 0.350 ns
   * - placed cells
     - 66,741
     - 66,741
   * - synthesized cells
     - 50,662
     - 50,662
   * - registers
     - 13,739
     - 13,739
   * - cell area
     - 1,360,976 um2
     - 1,360,976 um2
   * - wire length
     - 4,527,330 um
     - 4,527,330 um

The layout is release 1.1's own file, so every figure outside the timing of
``capture`` is release 1.1's, and the release 1.1 column equals the
release 1.1 record (``runs/signoff_eco1.rst``).

ECO figures
-----------

No stage was built, so no cell was added, removed, resized or moved, and no
net was rerouted. The configuration has no frozen table and no ECO targets,
because its layout files are release 1.1's and the sign-off command refuses a
frozen start that is the final layout itself. A first run with such a table
ended::

    ERROR frozen       0 of 1 items passed, 16 s
            error run: frozen.start is the final layout itself

Capture simulation
------------------

``make capture-sim RELEASE=1.2`` ran on the routed netlist with an SDF written from the release 1.2 run's fast SPEF, and ``make capture-sim-faults`` planted a cut chain link, a tied capture input and a ``scan_en`` change inside the tester's margin. Both ran as release 1.2's own checks::

    capture sim: matched 13739 flops
    capture sim: mismatched 0 flops
    capture sim: undecided 0 flops
    capture sim: not comparable 0 flops
    capture sim: not comparable, SRAM read data: 0 flops in every pattern, 241 in some, 1975 comparisons
    capture sim: not comparable, unknown in the RTL: 0 flops in every pattern, 117 in some, 158 comparisons
    capture sim: RTL register bits without a flop 8, timing-check violations 0 at flops, latches and clock gates, 2423299 at SRAMs; report build/eco2/checks/capture_sim/run/capture_sim.rpt
    CAPTURE SIM PASS: 13739 flops matched the RTL in 16 patterns, 0 not comparable
    capture_link: CAPTURE SIM FAIL: run0: chain 2 loaded 1655 flop values wrong, first u_core.g_lane[2].u_lane.s3_product[4][6]$_DFF_PP0_ in pattern 0; run0: chain 2 unloaded 52 values unlike the captured flops, first u_core.g_lane[1].u_lane.g_channel[0].dump_data_q[130]$_DFF_PP0_ in pattern 0; run1: chain 2 loaded 1679 flop values wrong, first u_core.g_lane[2].u_lane.s3_product[4][6]$_DFF_PP0_ in pattern 1; run1: chain 2 unloaded 42 values unlike the captured flops, first u_core.g_lane[1].u_lane.g_channel[0].dump_data_q[129]$_DFF_PP0_ in pattern 1; run2: chain 2 loaded 1653 flop values wrong, first u_core.g_lane[2].u_lane.s3_product[4][6]$_DFF_PP0_ in pattern 2; run2: chain 2 unloaded 43 values unlike the captured flops, first u_core.g_lane[1].u_lane.g_channel[3].dump_data_q[130]$_DFF_PP0_ in pattern 2; run3: chain 2 loaded 1665 flop values wrong, first u_core.g_lane[2].u_lane.s3_product[4][6]$_DFF_PP0_ in pattern 3; run3: chain 2 unloaded 52 values unlike the captured flops, first u_core.g_lane[1].u_lane.g_channel[0].dump_data_q[129]$_DFF_PP0_ in pattern 3
    capture_data: CAPTURE SIM FAIL: 1 flops mismatched, first u_core.g_lane[0].u_lane.s2_i[0]$_DFF_PP0_
    capture_protocol: CAPTURE SIM FAIL: simulation ended with run0 exit 1, run1 exit 1, run2 exit 1, run3 exit 1, see build/eco2/checks/capture_sim/fault_protocol/run*/simulation.log

``runs/capture_sim.rst`` explains the method and the classes.

What failed or went unchecked
-----------------------------

- The three sign-off runs of one ``make signoff`` take about 225 minutes
  serially. Run side by side they ran out of memory, so the ordering is
  serial by design.
- The capture simulation's SRAM timing checks decide nothing. The simulator
  applied 80 of the SDF's 6,576 SRAM timing-check entries, and the SRAM
  models then reported about 2.4 million hold violations against their
  default limits. They are counted and do not fail the run. SRAM read data
  is never compared.
- The capture simulation runs the fast corner's early delays only, with 16
  pseudorandom patterns. It checks the capture pulse, and it is not an ATPG
  pattern set. No fault coverage, ATPG or at-speed pattern exists.
- Mutant 103 of release 1.1 is still a survivor. A direct proof against the
  mutated RTL proved 251 of 255 assertions and left four undecided, on the
  load of ``u_loop.u_latency.count`` (``runs/tests_gaps.rst``).
- The capture timing of ``scan_en`` has no hold check, by the tester
  protocol, which the capture simulation asserts but a tester program must
  keep.
