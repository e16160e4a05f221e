Release sign-off
================

The release run rebuilt the chip in an empty build folder from a clean
checkout and ran ``make signoff`` on it. Synthesis, every layout stage and
the GDS were built at commit a58f562 (7 minutes to the final DEF, 44 more for
the fills and the merge). The checkout was then brought to commit e36d0d6,
which changes only the testbench, the sign-off configuration, records and
scripts outside the layout, so no stage was redone, and ``make signoff`` ran
there in 116 minutes. The final DEF is identical to that of the third whole
sign-off, since the layout scripts only moved the tool's own commands behind
hooks.

The command ended ``SIGNOFF PASS`` with 29 checks passed, and every own check
passed on the same build (``signoff/release_full.txt``,
``signoff/release_own_checks.txt``). The target itself then failed, because
its last step matched the verdict as a whole line while the command goes on
to count the checks on it. That step is now ``make signoff-verdict``, which
matches the start of the line (commit 15eefee), and it passes on this run's
summary and fails on three planted ones.

An earlier ``make signoff`` at commit abd1bee was stopped during DRC, with
every other check passed, once the hand-off read-back showed that the
command also loaded the kit's pad library for a 1.35 V core side, which then
set the port figures. Commit e36d0d6 names the pad library of each corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (5282d94)
     - Release run (e36d0d6)
   * - setup WNS func slow, typical, fast
     - 0.997, 3.151, 3.337 ns
     - 0.997, 3.156, 3.433 ns
   * - setup WNS shift slow
     - 17.57 ns
     - 17.32 ns
   * - hold WNS slow, typical, fast, both modes
     - 0.280, 0.153, 0.055 ns
     - 0.280, 0.153, 0.055 ns
   * - recovery func slow
     - 1.665 ns
     - 1.665 ns
   * - output hold, ``spi_miso`` fast
     -
     - 2.279 ns
   * - clock pin slew, typical
     - 82.0 ps
     - 82.0 ps
   * - power, typical corner
     - 57.21 mW, whole workload run
     - 62.55 mW, steady tracking (495,751 to 875,301 ns)
   * - static drop VDD, VSS
     - 0.381%, 0.355%
     - 0.413% (4.95 mV), 0.383% (4.60 mV)
   * - worst supply wire at 1.25 times
     - 26.86% (VSS Metal1)
     - 29.86% (VSS Metal1), 24.62% on VDD
   * - insertion delay, skew (own script)
     - 2.672, 0.347 ns
     - 2.672, 0.347 ns
   * - die area
     - 6,299,698 um2
     - 6,299,698 um2 (goal at most 6,299,700)
   * - mutants, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 17 of 20
   * - coverage, lines and branches
     - 99.1%, 97.4%
     - 99.5%, 98.2% (99.1%, 97.4% by the main bench alone)
   * - DRC, LVS
     - 0, clean
     - 0 (6,814 s), clean

The bench runs took 45 s together in this run, over the 40 s that the command
advises, because a CI run shared the machine (load about 24 on 15 cores). Run
alone beside the DRC step (load about 6), the same runs took 37.8 s.

The worst setup path is unchanged (``u_loop.u_filter.done`` into
``u_loop.rec_data[30]``). The pads' 877 ``Pad.fR`` markers inside the pad cells
are again outside what the command counts. What the command left out is in
its notes: antennas on the inputs of the bond pads and output pads, whose LEF
has no gate area, glitch power, the pads' own current, the I/O supplies, and
the inside of the SRAMs, pads and bond pads in DRC and LVS.

The IR and electromigration record at the peak workload is
``ir_em.rst``, made by ``make ir-em-report`` from this run.
