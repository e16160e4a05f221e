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

Mutant survivor 103 of release 1.1
----------------------------------

Release 1.1's mutant check left one new survivor in control logic, 103:
``smp_valid`` stuck at 0 in the term ``smp_valid && start[j]`` of ``kill`` in
lane 0 (``rtl/plr_lane.sv`` line 492), for lane position 1 alone, which is
channel 1. Release 1.0 caught it only through the old ``PERF_LOOP_LAT``
counter. We traced it through release 1.1's RTL, ran both designs side by
side, and tried to prove it equivalent at the pins. No pin shows it in any
run, and the reasoning below says that none can, but the proof did not finish,
so no test was built and the survivor stays listed.

What the term does
~~~~~~~~~~~~~~~~~~

A start discards the channel's dump of the sample before, which may still be
in the lane pipeline. Lane position ``j`` writes its dump ``j + 3`` cycles after
its sample's pop, and the start arrives with the next pop. For position 1 the
two meet only when the pops are exactly four cycles apart. The term then stops
the dump write in the pop cycle itself, and ``start_block`` covers only the
cycle after it, in which position 1 never writes. So the mutant acts only when
channel 1 is started at an epoch start, its eighth dump fell in the last sample
of the epoch, and the next pop came four cycles later.

With the mutant, the discarded dump is written into channel 1's dump register
and ``dump_done[1]`` pulses. ``dump_pending[1]`` is still cleared in the same
cycle, because the start's clear has priority over the write, so nothing
reaches the accumulation memory, and the register is overwritten by the
channel's next dump before that dump is pending. Lane position 0 behaves this
way in the unmutated RTL at every start, since its discarded dump is always
written one cycle before the pop.

After the fix, the only reader of ``dump_done`` is ``dump_age`` in
``u_core.u_loop.u_latency``, which reloads only when its count is 4 or more.

* If a channel in lane position 0 dumped in the same sample, the count was
  reloaded a cycle earlier and the extra pulse is ignored.
* If a channel in position 2 or 3 dumped, the extra pulse reloads the count a
  cycle or two early, to the value that the count reaches anyway, so the two
  counts are equal from that channel's pulse on.
* If channel 1 was the only channel to dump, the two counts differ for up to
  five cycles and then both stand at 7. No eighth dump is then pending in any
  lane or in the accumulation manager, so no channel becomes ready in those
  cycles, and the next dump of any channel is more than 500 samples later.

In release 1.0 the counter followed the lowest channel that dumped, so the
extra pulse made it follow channel 1, and the start dropped it.

Lockstep runs
~~~~~~~~~~~~~

``scripts/mutant_lockstep.sh`` builds the testbench with a second chip
instance whose lane file carries the mutant, compares every output pin at
every clock edge, and counts the cycles in which ``dump_done`` or ``dump_age``
differ between the two. It runs release 1.1's twelve bench runs and
``saturate`` with two seeds each, and five variants of the ``restart`` case
(``scripts/mutant_lockstep_cases.py``) with channel 1 started alone or beside
other lane positions. Run at commit 3918753 with
``BUILD=/var/cache/plr/surv scripts/mutant_lockstep.sh WORK 103``, 5 min 26 s:

.. list-table::
   :header-rows: 1

   * - Runs (two seeds each)
     - Pin differences
     - ``dump_done`` differences
     - ``dump_age`` differing cycles
     - Channel ready in them
   * - the other 11 bench runs and ``saturate``
     - 0
     - 0
     - 0
     - 0
   * - ``restart`` (channels 1 and 5)
     - 0
     - 1
     - 0
     - 0
   * - channel 1 alone
     - 0
     - 1
     - 5
     - 0
   * - channels 1, 2 and 3
     - 0
     - 1
     - 1
     - 0
   * - channels 1 and 3
     - 0
     - 1
     - 2
     - 0
   * - channels 0 to 3, and channels 1 to 3 of three lanes
     - 0
     - 1
     - 0
     - 0

The variant with channel 1 alone ends ``BENCH FAIL`` because the ``restart``
run's own check expects channel 5's update. That check reads the first
instance only, and the pin comparison still holds. With the planted edit
(lane position 2's ``kill`` removed, ``WORK planted``) the script exits 1.
``spi_miso`` differed at 3,285 and 3,289 compared edges of ``settings`` and
at 81 of the three-lane variant, where a discarded dump reached the memory and
the host read different records.

Equivalence
~~~~~~~~~~~

``tools/mutant_equiv.sh`` asks the equivalence checker whether release 1.1's
RTL, and then the mutated RTL, behave like release 1.1's synthesized netlist
at every pin from the chip reset, with ``test_mode`` and ``scan_en`` held at 0
and registers free to differ. The unmutated RTL passed in 17.5 s, which shows
that the job itself can prove. The mutated RTL gave no answer twice. A first
run by hand, with the same job but registers that no reset sets held fixed,
stopped at 1,357 s of a 1,800 s budget. The script's run, which leaves those
registers free after the reset as the first run's diagnosis proposed, stopped
at 1,688 s of 2,400 s (28 min of wall time on four threads). Both ended with no
relation found between the registers and no run that tells the designs apart.

Because the two ``dump_age`` counts differ in reachable states, no pairing of
registers can prove it. The relation would have to tie the two counts to the
lanes' pipeline stages and the pending dumps, as in the reasoning above, and
we did not write it as a hint. Without it the result is undecided, which is no
proof.

Proof with Yosys and ABC
~~~~~~~~~~~~~~~~~~~~~~~~

``tools/mutant_proof.sh`` compares the two RTLs directly, without the netlist
between them. Yosys reads release 1.1's patched RTL and the mutated copy, each
flattened, and then pairs every named signal of the mutant
with the release's signal of the same name. The release's signal drives the
logic of both designs, and the pair becomes an assertion. Each pair of
registers is merged into one, with the assertion moved to the register's
inputs. The 25 signals that the mutant changes are left unpaired, so both
designs keep their own copies: lane 0's ``kill``, ``dump_write`` and
``dump_done``, channel 1's dump register, tag and clock gate, the dump buses
into the accumulation manager and the loop, and ``dump_age``, ``dump_position``
and ``ready_count`` of the latency counter. If every assertion holds in every
reachable state of this merged model, the two designs are equal at every
paired signal and at every pin.

The model is built as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Model
   * - ``clk``, ``smp_clk``, ``spi_sck``
     - free inputs, sampled in one global step, so any order of edges is
       covered
   * - ``rst_n``
     - held low from the start to the first rising ``clk`` edge, never again
   * - ``test_mode``, ``scan_en``
     - 0
   * - SRAM macros
     - cut out: outputs are inputs shared by both designs, and every input
       pin is a paired signal
   * - sample buffer (``u_sample_if.entry``, 8 by 12 bits, no reset)
     - cut out the same way: the stored word is a shared input, and the word
       and clock written to it are paired signals
   * - clock gate latches and the global step's own registers
     - start at 0; the latches are open before the core reset ends
   * - ``x`` in the RTL
     - 0 in both designs

After structural hashing in ABC, 255 assertions are left. Each is then proved
on its own by property-directed reachability, and the ones left over together
under gate-level abstraction.

The result is undecided, so mutant 103 is still not proved equivalent. Run
at commit d12cddb with ``BUILD=/var/cache/plr/main tools/mutant_proof.sh
/var/cache/plr/proof/final2 3 240 60`` (14 min 26 s on three threads, peak
1.1 GB, exit 2), 251 of the 255 assertions were proved, and the four left are
the next value of bits 0 to 3 of the latency counter's ``count``::

  undecided 166 $procmux$6572_Y_gold [0] $procmux$20535_Y_gate [0]
  undecided 167 $procmux$6572_Y_gold [1] $procmux$20535_Y_gate [1]
  undecided 168 $procmux$6572_Y_gold [2] $procmux$20535_Y_gate [2]
  undecided 169 $procmux$6572_Y_gold [3] $procmux$20535_Y_gate [3]
  GLA reached timeout 240 sec in frame 131 with a 3-stable abstraction.    Time =   240.76 sec
  Output 0 of miter "paired" was asserted in frame 184.  Time =   121.65 sec
  mutant_proof: a run of the abstraction breaks an assertion, not yet replayed on the designs
  mutant_proof: undecided

The pins and the macro input pins were equal by structure once the pairs were
merged, so none of them is among the 255. The 251 proved include the gated
clocks (99 assertions), two signals that Yosys named itself, the next value of
lane 0's ``dump_pending`` (assertions 0 and 1, bits 2 and 1) and the
accumulation manager's chosen dump data and tag (148 assertions). PDR proved
each of the 148 in 0.1 s to 43 s (median 0.6 s), so the relation between
channel 1's pending flag and its dump register needed no hint. The four left
are the value that ``count`` takes from ``ready_count`` when a channel's epoch
completes with the loop processor idle, so what stays open is exactly the
claim above that the two ``dump_age`` counts agree whenever a channel becomes
ready. On the AIGER file of an earlier run of the same flow, run by hand, PDR
alone on the first of the four ran 1,275 s to frame 24 with no answer before
it was stopped, and gate-level abstraction of the four together ran 135 steps
of the global clock with no failing run and an abstraction of 938 registers,
then stopped at its 900 s budget. A bounded search of 135 steps covers at most
67 cycles of ``clk``, far fewer than the 500 samples between dumps. PDR on the
abstraction taken at that point (529 registers, the others free) then found a
failing run at step 155 in 6 s. That run leans on freed registers and was not
replayed on the two designs, so it shows nothing either way. None of these
runs is a proof or a counterexample.

The script was not run on a planted edit, so its report of a failing
assertion was not seen on this design. A run of the same flow on a small
counter and a changed copy of it did report the change.

Bench
~~~~~

No test was added, so there is no second testbench patch. Release 1.2's
design list (``make eco2-rtl``, ``eco/eco2.mk``) holds release 1.1's patched
RTL and a testbench copy with ``eco/tb.patch`` alone, and release 1.1's twelve
runs. ``signoff run signoff/plr_chip_eco2.toml --only design,bench`` on that
list, at commit 0d9b4e7 with ``-D build=/var/cache/plr/surv``, passed: 12 runs
in 41.6 s with no time note, 4.0 cycles per sample, 16 channel updates per
sample and 46 cycles from dump to NCO update. The twelve runs' own wall times,
from the simulator's closing lines in their logs, add up to 23.1 s. The
check's 41.6 s also holds the bench's build.
The mutant check was not run again, since the bench is release 1.1's.

Still open
~~~~~~~~~~

* Mutant 103 is not proved equivalent and stays a survivor. The mutant check
  remains at 16 of 20 in control logic. Of the Yosys and ABC proof, four
  assertions stay open, all on the load of the latency counter's ``count``.
* At the pins both terms of lane position 1's ``kill`` are redundant after the
  fix, by the reasoning above. Removing them is an RTL change, which the ECO
  rules leave out of release 1.2.
* A proof would need an invariant over the lanes' pipeline stages, the
  accumulation manager's pending dumps and the two ``dump_age`` counts, given
  to the equivalence checker as a hint or to a model checker. The pending
  dumps' part is now proved, and the invariant left is that the two counts
  agree whenever ``epoch_done`` and ``loop_idle`` are both high.
* ``tools/mutant_proof.sh`` holds the pin reset low only at the start, so a
  later reset is not covered, and it has not been seen to fail on a planted
  edit.
