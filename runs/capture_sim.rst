Capture simulation of release 1.1's routed netlist
==================================================

The capture simulation checks the capture mode in four-state simulation with
the routed delays. ``make capture-sim`` writes an SDF of the routed DEF with
the fast-corner SPEF (``scripts/capture_sdf.tcl``), and
``scripts/capture_sim.py`` traces the four chains from their scan inputs to
their scan outputs in the netlist, loads each chain with a pseudorandom
pattern by shifting at 25 MHz with ``scan_en`` high, pulses ``clk`` once with
``scan_en`` low and unloads, while the next pattern shifts in. The RTL runs in
the same testbench. Each RTL register is deposited from the flops that carry
its name just before the capture edge, and it is clocked once with the same
inputs. Its next state is then compared with every flop's captured value.
Release 1.2 is this database with the capture mode signed off, so the run
was made on release 1.1's files. The release 1.2 run repeated it with the
same counts as one of its own checks (``runs/signoff_eco2.rst``).

How a pattern runs
------------------

The testbench follows the tester's protocol of the capture mode and asserts
it. ``scan_en`` falls 12 ns before the capture edge and rises 12 ns after it,
exactly at the margin, and an assertion fails the run if it moves closer than
12 ns to any rising edge of ``clk`` at the pad. ``smp_i``, ``smp_q``,
``spi_cs_n`` and ``spi_mosi`` take new pseudorandom values 12 ns after every
shift edge, so the values at the capture edge were set 28 ns before it.
``rst_n`` and ``test_mode`` are held high. ``smp_clk`` and ``spi_sck`` are not
part of a pattern and are driven unknown, so that anything reading them
shows.

Each pattern's figures come from three views of the same state:

- the flops after the load, checked against the bits shifted in (with the
  inversions of the scan path) and deposited into the RTL,
- the flops 18 ns after the capture edge, compared with the RTL's next state,
- the unloaded stream at ``scan_out``, checked against the captured flops.

A register that resets to 1 is built from a reset-to-0 flop that holds its
complement, so those flops (``$_DFF_PP1_``, ``$_DFFE_PP1P_``) are inverted
both ways. Without this, the first run read 1,442 false mismatches.

The two designs' SRAMs never hold the same data, so their read data is forced
unknown in both. A flop whose RTL next state is unknown in a pattern is not
comparable in that pattern, and its reason is taken from its cone in the
netlist (data input and clock gate enables): an SRAM output, a port that the
pattern does not drive, or otherwise an unknown in the RTL. A flop that
differs from a known RTL value is mismatched. An unknown in the netlist where
the RTL is known, or a timing-check violation at a flop within half a period
of a capture edge, makes the flop undecided. Mismatched and undecided flops,
a wrong load or unload, a timing-check violation at any other flop, latch or
clock gate, a crash, a time-out and an unparsed line each fail the check.

Results
-------

The run read the routed netlist and DEF from
``/var/cache/plr/rel2/eco1/final``, the chain report beside them, the fast
SPEF of that build's sign-off run
(``/var/cache/plr/rel2/signoff/eco1_full/parasitics/fast_1p32V_m40C.spef``)
and the design list ``/var/cache/plr/rel2/eco1/design.json``. That build's
sign-off run ended ``SIGNOFF PASS`` with 30 checks and a hold WNS of 0.062 ns,
the figures of the release 1.1 record. The build folder holds no commit
stamp. The check was at commit 76ebf2f, with the command::

  make capture-sim BUILD=/var/cache/plr/capsim CAPTURE_NETLIST=... CAPTURE_DEF=... CAPTURE_SPEF=... \
      CAPTURE_SCAN_REPORT=... CAPTURE_DESIGN=/var/cache/plr/rel2/eco1/design.json \
      CAPTURE_BUILD=/var/cache/plr/rel2 CAPTURE_UNCOMPARED=runs/capture_sim_uncompared.txt

(the elided paths are the files above). Two comments in the script changed
between the run and that commit. The simulator annotated every cell::

  [sdf] ... cells 65447/65447 matched (0 not found, 0 CELLTYPE mismatch); IOPATH 254761 (254761 applied);
  INTERCONNECT/PORT 181757 (181744 applied, 0 unresolved); TIMINGCHECK 241181 (234685 applied); ...

The 16 patterns ran as four runs of four patterns side by side (seeds 1000 to
1003), each 17,189 edges long. The run ended::

  capture sim: 13739 flops in 16 patterns, 219824 comparisons: 217691 matched, 0 mismatched, 0 undecided, 2133 not comparable
  capture sim: not comparable, SRAM read data: 0 flops in every pattern, 241 in some, 1975 comparisons
  capture sim: not comparable, unknown in the RTL: 0 flops in every pattern, 117 in some, 158 comparisons
  capture sim: RTL register bits without a flop 8, timing-check violations 0 at flops, latches and clock gates, 2423299 at SRAMs
  CAPTURE SIM PASS: 13739 flops matched the RTL in 16 patterns, 0 not comparable

.. list-table:: Flops and comparisons, 16 patterns
   :header-rows: 1

   * - Class
     - Flops
     - Comparisons
   * - matched
     - 13,739
     - 217,691
   * - mismatched
     - 0
     - 0
   * - undecided
     - 0
     - 0
   * - not comparable in every pattern
     - 0
     -
   * - not comparable in some patterns, SRAM read data
     - 241
     - 1,975
   * - not comparable in some patterns, unknown in the RTL
     - 117
     - 158
   * - not comparable, pin not driven by the pattern
     - 0
     - 0

Every flop was compared in at least one pattern, and each load and unload was
exact. The 241 SRAM flops are the read registers behind the SRAMs
(``u_accum_mgr.rd_data``, 144; ``u_loop.captured_a`` and ``captured_first``,
65; ``u_hop_sched.read_data``, 32), unknown in the patterns where the RTL
loads them. The 117 flops unknown in the RTL are ``u_accum_mgr.wbuf_data``,
``wbuf_addr``, ``wbuf_valid`` and ``dump_ack``. They follow from the 8 bits
of ``u_accum_mgr.dump_age`` that have no flop (channels 3, 7, 11 and 15,
whose compare with 0 is always true, so synthesis dropped them). Those bits
stay unknown after the deposit, and the RTL's compare of an unknown is
unknown. The 358 flops, with their counts and reasons, are in
``runs/capture_sim_uncompared.txt``, which ``scripts/capture_sim.py`` wrote in
this run.

No flop, latch or clock gate violated a timing check. The SRAMs reported
2,423,299 hold violations against their models' 1.0 ns defaults, because the
simulator did not apply the SDF's checks on them (``tools/README.rst``).
Their read data is not compared.

The run took 7 min 33 s of wall time and 28 min of CPU on four threads, with
the machine's load average at about 12 of its 15 cores. A single run on one
thread took 16.7 s for 2,001 edges under the same load, a rate that gives
about 2.5 minutes for a run of 17,189 edges, so four runs side by side were
slower each than one alone.

Faults
------

``make capture-sim-faults`` plants three faults in build copies and expects
each to fail, with one pattern in each of four runs:

::

  capture_link: CAPTURE SIM FAIL: run0: chain 2 loaded 1655 flop values wrong, first
  u_core.g_lane[2].u_lane.s3_product[4][6]$_DFF_PP0_ in pattern 0; run0: chain 2 unloaded 52 values unlike
  the captured flops, first u_core.g_lane[1].u_lane.g_channel[0].dump_data_q[130]$_DFF_PP0_ in pattern 0; ...
  capture_data: CAPTURE SIM FAIL: 1 flops mismatched, first u_core.g_lane[0].u_lane.s2_i[0]$_DFF_PP0_
  capture_protocol: CAPTURE SIM FAIL: simulation ended with run0 exit 1, run1 exit 1, run2 exit 1, run3 exit 1, ...

The link fault ties the scan input of chain 2's 101st flop low. The data
fault ties the functional input of ``u_core.g_lane[0].u_lane.s2_i[0]`` low,
which mismatched in 3 of 4 patterns (``netlist 0, RTL 1, pattern 0``). The
protocol fault moves ``scan_en`` to 8 ns from the edges around each capture,
and the assertion failed every run (paths shortened)::

  ERROR: .../tests/scan/capture_tb.sv:75: capture: scan_en changed 8.000 ns before a rising edge of clk
  ERROR: .../tests/scan/capture_tb.sv:81: capture: scan_en changed 8.000 ns after a rising edge of clk

The three took 7 min 46 s together.

Limits of the check
-------------------

- The delays are the fast corner's early values alone. The slow corner was
  not simulated, since static timing covers setup there.
- The SRAMs' timing checks run at their models' defaults and decide nothing,
  and their read data is never compared.
- RTL register bits without a flop are left unknown, not set to the value
  that synthesis found for them, so the flops behind them are compared only
  in the patterns where that value does not matter.
- Sixteen pseudorandom patterns show that the routed capture matches the RTL
  under the tester's protocol. They are not stuck-at patterns with fault
  coverage. At-speed (transition) patterns and ATPG with fault grading are not
  part of release 1.2.
- The run took longer than the few minutes aimed for, on a busy machine.
