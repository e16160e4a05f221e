Power at the peak workload
==========================

The power check used to average the activity of the whole ``workload`` run
(997.8 us), which holds bring-up, about 80 SPI words of programming at
20 MHz, the start of tracking and the final drain. The peak workload of the
specification is all 16 channels in ungated, all-slot tracking. The run now
prints ``tracking_start_ns`` once every channel has taken its first loop
update (400 samples into epoch 1) and ``tracking_end_ns`` at its last sample,
before the drain, and ``[power]`` in ``signoff/plr_chip.toml`` counts activity
between them (451,501 to 874,076 ns, 423 us).

Both runs read the layout of commit 5282d94 (the third whole sign-off's). The
window was judged by ``signoff run --only power,ir`` on a copy of that build,
with the testbench of commit 651f0c7, and the supply current by
``scripts/supply_current.py`` on that run's grid currents, at 1.25 times the
load.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run
     - Steady tracking
     - Limit
   * - power (typical corner, func)
     - 57.21 mW
     - 62.68 mW
     -
   * - sequential, clock, combinational
     - 36.79, 10.76, 9.48 mW
     - 40.15, 11.20, 11.14 mW
     -
   * - static drop VDD
     - 0.381% (4.57 mV)
     - 0.413% (4.96 mV)
     - 1.6% at the workload (2% at 1.25 times)
   * - static drop VSS
     - 0.355% (4.26 mV)
     - 0.384% (4.60 mV)
     - 1.6%
   * - worst supply wire, VSS (Metal1)
     - 26.86%
     - 29.89%
     - 60% of the LEF DC limit at 1.25 times
   * - worst supply wire, VDD (Metal1)
     - 22.40%
     - 24.63%
     - 60%

Power rose by 9.6%, as expected once the quiet stretches are left out. Both
drops peak at the core clock root near the centre of the core, and the
worst supply wires are Metal1 rails on the east side. The power check
reports annotated activity on the pins it needs inside the window, and it
notes that glitch power is left out, since the activity comes from a run
without cell delays.

The release run (``signoff_release.rst``, commit e36d0d6) read the window of
the final testbench, 495,751 to 875,301 ns (379.6 us), and gave 62.55 mW
with 100% of pins annotated, 0.413% on VDD and 0.383% on VSS, and 29.86% of
the LEF limit on the worst supply wire (VSS Metal1).
