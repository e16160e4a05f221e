Third full sign-off
===================

The third whole run (``make signoff``, with ``--record``) read the third
route of the frozen RTL (``route_frozen.rst``), with the scan chains ordered
row by row, and the GDS with the close fill on Metal1 to Metal5 (commit
5282d94). It ended ``SIGNOFF PASS`` with 29 checks passed, both modes at every
corner. The status lines are in ``signoff/third_full.txt`` and the worst setup
path in ``signoff/third_setup_path.txt``. It wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - setup WNS func slow
     - -1.052 ns (370 endpoints)
     - 0.997 ns
   * - setup WNS func typical, fast
     - 2.025, 2.445 ns
     - 3.151, 3.337 ns
   * - hold WNS func slow, typical, fast
     - 0.301, 0.178, 0.084 ns
     - 0.280, 0.153, 0.055 ns
   * - hold WNS shift slow, typical, fast
     - -2.269, -1.482, -1.032 ns
     - 0.280, 0.153, 0.055 ns
   * - recovery func slow
     - -0.112 ns
     - 1.665 ns
   * - clock pin slew at typical
     - 403.2 ps (47 pins over)
     - 82.0 ps (none over)
   * - slew, capacitance pins over at slow
     - 18, 1
     - 0, 0
   * - IR drop VDD, VSS
     - 0.40% (4.78 mV)
     - 0.381% (4.57 mV), 0.355% (4.26 mV)
   * - power
     - 66.37 mW
     - 57.21 mW
   * - wire length
     - 13.0 m
     - 4.51 m
   * - DRC
     - 1 (M3Fil.h)
     - 0
   * - LVS, routing, antenna, crossings, parasitics
     - LVS, routing and antenna clean
     - all clean
   * - utilization
     - 58.9%
     - 57.2%

The worst setup path runs from ``u_loop.u_filter.done`` into
``u_loop.rec_data[30]``, behind the record clock gate. Recovery is led by the
core reset synchronizer's second stage into the loop discriminator, through a
chain of about thirty repair buffers, with 1.665 ns to spare.

The DRC step took 8,051 s of the run's 2 h 25 min, most of it in the deck's
extra rules, which run on one core. The deck's 877 ``Pad.fR`` markers stand
inside the pad cells, where each bond pad meets its I/O cell, and the
sign-off command does not count them.

Project checks on the same layout
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-tree``
     - insertion 2.324 to 2.672 ns (mean 2.515), skew 0.347 ns
   * - ``make supply-current``
     - worst 22.40% of the LEF limit (VDD Metal1), VSS 26.86% (Metal1)
   * - ``make scan-shift``
     - four chains of 3,432 to 3,435 flops, four lockup latches, each
       shifts its own length
   * - ``make four-state``
     - no unknown control output after ``rst_n``, RTL and netlist

Mutants
-------

The mutant check passed (26 of 30 overall, 16 of 20 in control logic). A new
bench run, ``restart``, was added after the run and catches survivor 104. A
run of design, bench, coverage, gate simulation and mutants on the same
layout with it (``signoff run --only``) passed, with 17 of 20 in control
logic. The bench runs then took 46 s together, against the 40 s that the
command advises, while a second sign-off run shared the machine.

These survivors remain, each a known gap in the tests:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no test catches it
   * - 0
     - lane channel ``carrier_step_q`` never reset
     - read only while ``update_pending`` is set, and whatever sets that
       writes the register on the same edge
   * - 2
     - ``rd_addr[4]`` stuck at 1 in the accumulator's valid clear
     - every epoch rewrites all eight dumps before the loop reads them, and a
       start or core reset clears the bits
   * - 21
     - reset synchronizer bypass stuck off in the sample domain
     - acts only while ``test_mode`` is 1, where every functional output is
       held
   * - 24
     - sample clock mux input inverted
     - selected only while ``test_mode`` is 1
   * - 99
     - lane ``s1_start`` set during the core reset
     - no channel is selected in that window, and each restarts on its
       first visit
   * - 101
     - SPI ``req_write`` stuck at 1
     - the core takes the request within 22.6 ns, and the next SCK edge
       comes 50 ns later, so only a core clock under about 60 MHz shows it
   * - 108
     - record drop counter bit 15 stuck at 0
     - needs 32,768 dropped records, far beyond the bench's time

Known weakness
--------------

``PERF_LOOP_LAT`` follows one channel at a time. With the samples five core
cycles apart at an epoch end, a restarted channel's last dump is written
before the start discards it, so the counter follows that channel and misses
the idle update of another (it read 0 for seeds 4 and 7 of 8 at a 30.6 ns
sample period). At 30.075 ns a five-cycle gap comes about once in 2,500
samples, so the case needs that gap at an epoch end where a channel is
restarted. The ``restart`` run keeps samples exactly four core cycles apart, so it does
not exercise this case. The register definition in the interface document is
unchanged.
