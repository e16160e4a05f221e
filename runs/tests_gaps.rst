Testbench gaps after the third sign-off
=======================================

The third whole sign-off left four gaps in the testbench: no power window in
the workload run, design review row 14 covered only by the lane unit test,
mutant survivors 2, 21 and 24, and a bench that took 46 s against the 40 s
that the sign-off command advises. This record covers the testbench changes
made for them (commits 651f0c7, d0ecf3a and 99cf0d2) and what is still open.

Power window
------------

The workload run now prints ``FIGURE tracking_start_ns`` and
``FIGURE tracking_end_ns``. The window opens at least 400 samples into epoch 1,
when every channel has taken its first loop update, and closes at the run's
last sample, before the final drain. At commit 99cf0d2 the run printed
495,751 ns and 875,301 ns, a window of 379.6 us (about 12,600 samples of the
peak workload). The other figures are unchanged (4.0 cycles per sample, 16
channel updates per sample, 46 cycles from dump to NCO update). The power
check was not run with the window, since it needs a layout, so the 95% pin
activity inside the window is not yet checked.

Saturating accumulation
-----------------------

A wiped-off sample is at most 128 in magnitude, because the sine and cosine
table values always add to 4 in magnitude (32 x 3 + 32 x 1). A plain slot of
65,535 samples therefore sums to at most 8,388,480, which is below the 24-bit
limit of 8,388,607, and design review row 14's figure of 192 cannot occur. A
sum saturates only where more than 65,536 full-scale samples fall between two
dumps: in the last slot of a frame lengthened by ``SAMPLE_CORR``, or in an
ungated channel in hopping operation, which accumulates in every slot and
dumps only in its burst slot. The second is the shorter run.

The case ``saturate`` (``model/gen_cases.py``) starts at frame 7 with
4,608-sample slots and one ungated channel whose bursts fall in slot 0 of
frame 7 and slot 7 of frame 8. The 69,120 samples between those two dumps
carry a clipped transmitter in phase with the channel, so the prompt I sum
saturates. The code runs at 64 samples a chip, so it saturates in both source
alignments that the testbench accepts. The generator checks that a model
without saturation gives a different record in each alignment:

.. list-table::
   :header-rows: 1

   * - Alignment
     - Word 3 (``e_dll``, ``e_pll``), saturating
     - Without saturation
   * - 0
     - ``0006409d``
     - ``00064000``
   * - 1
     - ``040a409b``
     - ``040a4000``

The prompt envelope in word 0 saturates at 65,535 either way, so ``e_pll`` is
the word that shows the clipped sum. The run passes (``+test=saturate``, 16 to
20 s on a loaded machine). With the non-saturating ``e_pll`` planted in the
expected file by hand it fails::

   BENCH FAIL ... saturate: record 0 channel 0 epoch 0: a800ffff 15000000 00000000 0006409d,
   expected a800ffff 15000000 00000000 00064000
   BENCH FAIL ... saturate: source alignment never fixed by an exact record

The run simulates 8 ms, which would take the main bench well past 40 s, so it
is an ``[[extra_bench]]`` entry in ``signoff/plr_chip.toml``. It counts for
coverage and mutants but is not part of the bench check.

Mutant survivors 2, 21 and 24
-----------------------------

No directed run was built for these three. Each was traced through the RTL and
the mutated netlist of a mutants run (``--only design,bench,mutants``,
commit d0ecf3a before the extra bench entry, 796 s, 26 of 30 caught overall
and 17 of 20 in control logic) to see whether a pin-level test can reach it.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no pin-level test reaches it
   * - 2
     - ``rd_addr[4]`` stuck at 1 in ``rd_addr == 8'(i)`` of ``entry_valid``
     - The comparator that Yosys keeps for one entry needs that bit at 0, so
       the entry is never cleared by its own read and stays valid. That shows
       only if the entry is read again before it is rewritten, and every epoch
       writes all eight dumps of a running channel before the loop reads them.
       A start and a core reset clear every bit. The clear on read is
       redundant under every input sequence that the interface allows.
   * - 21
     - sample domain reset synchronizer bypass stuck off
     - The difference is two core clock cycles of reset after ``rst_n`` rises
       while ``test_mode`` is 1. In shift ``rst_n`` is held high, the sample
       domain's outputs are held by ``test_mode``, and the chip returns from
       shift through ``rst_n``, which clears the sample domain in both cases.
   * - 24
     - core clock input of the sample clock mux inverted
     - The sample domain runs on the falling core clock edge in test mode only.
       Its outputs are held there, and in the RTL ``scan_out`` is ``scan_in``
       gated by ``test_mode``, so no pin shows sample domain state until
       ``rst_n`` has cleared it.

Survivors 21 and 24 would be reached by the scan shift simulation on the
netlist, where the chains carry the sample domain's flops to ``scan_out``, but
the mutants check runs on the RTL.

Bench time
----------

The host polled ``STATUS`` every microsecond while the measurement FIFO was
empty, and in the runs with few records that polling cost a large part of the
simulation time. The idle poll is now 8 us and stays at 1 us within 400 samples
of a ``run_until`` target or of the next case event, so host writes land as
near their samples as before. Each run was timed from its ``.cmd`` file, on a
machine loaded by other work (load average about 10):

.. list-table::
   :header-rows: 1

   * - Run
     - Before (s)
     - After (s)
   * - ``hop`` seed 1
     - 7.7
     - 6.9
   * - ``hop`` seed 2
     - 8.0
     - 5.5
   * - ``track``
     - 4.7
     - 3.5
   * - ``fifo``
     - 3.9
     - 4.2
   * - ``settings``
     - 3.6
     - 2.6
   * - ``core_reset``
     - 3.5
     - 3.5
   * - ``resets`` seed 1, seed 2
     - 1.7, 2.4
     - 2.8, 2.0
   * - ``registers``
     - 2.0
     - 1.3
   * - ``workload``
     - 1.7
     - 1.6
   * - ``restart``
     - 1.3
     - 1.0
   * - all runs, summed
     - 40.5
     - 34.9
   * - bench check, ``rtl_simulation_s``
     - 42
     - 37.0

The runs that drain records all the time (``fifo``, ``resets``, ``workload``)
did not change, and their differences are load. At commit de73783, on a
nearly idle machine, the bench check's note read 47 s.

Check at the end
----------------

``make signoff-design BUILD=/var/cache/plr/tb SIGNOFF_JOBS=4``, started at
commit 99cf0d2, passed (lock, design, bench, coverage and mutants, about 20
minutes of wall time with other work on the machine). The later commits change
only documents and the model's unit test.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 11 runs passed, ``rtl_simulation_s`` 37.4, no time note
   * - coverage
     - lines 99.5%, branches 98.2% (the main bench alone 99.1% and 97.4%)
   * - mutants
     - 26 of 30 overall, 17 of 20 in control logic, survivors 0, 2, 21, 24,
       99, 101 and 108 as before

Open
----

* Negative saturation is not reached at chip level. ``uncovered.txt`` lists
  the ``24'h800000`` arm of ``plr_lane_accumulate.sv`` line 15, because the
  case clips the prompt I sum upward only. One channel can saturate only one
  arm at a time, so a second channel in opposite phase, or a second stretch,
  would be needed.
* The power window was not tried with the power check.
* The saturate run is not part of the bench check, since it is an extra bench
  entry, and it adds about 20 s to every mutant's runs.
