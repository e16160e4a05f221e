Release 1.5 run
===============

Release 1.5 mends the measurement FIFO's read pointer crossing as a
metal-only change on release 1.4's layout, with release 1.3's spare cells
(``eco/metal_eco.tcl`` with ``eco/eco5_picks.txt``). While ``core_clear`` is
set, the ``clk`` side decodes its own Gray write pointer in place of the
synchronized read pointer. No cell changes, and only the 39 changed nets were
routed. The plan is in the Lensing-PLR plan (Metal-only change, release 1.5).

Cause
-----

A flush in a core reset sets the SPI side's read pointer to the write pointer
in one SCK edge, so several Gray bits change at once, and each bit crosses to
``clk`` through its own two-flop synchronizer with only a maximum delay. A
``clk`` edge between the bits' arrivals captures a pointer that is neither the
old nor the new one. ``make eco5-bench`` shows it on release 1.4's RTL, with
one Gray bit forced 0.8 ns ahead of the others and the flushing frame swept
over a ``clk`` period in 64 steps::

    eco5-bench: release 1.4: BENCH FAIL phases=384 (fill 200 bits 7 2 3 5, fill 256 bits 8 7, led by 0.8 ns, 0.117 ns steps),
      433 failures: out_of_range=14 between=28 full=7 level_reached=7 irq=7 ...
    eco5-bench: release 1.5: BENCH PASS phases=384 ... 0 failures

With 200 unread words and bit 7 ahead, 7 phases in 64 read level 457 for one
core cycle, with full and level reached set and ``irq`` high in the next.

How it was run
--------------

The release run is one uninterrupted ``make -j3 signoff NUM_THREADS=4`` from
a clean clone of commit a9d83c3 into an empty build folder. It built release
1.0's layout from the RTL, applied ECO 1, made release 1.2's copies, applied
ECO 3, ECO 4 and ECO 5 and built their filled GDS, and ran the
``plr_chip_eco5`` sign-off configuration, followed by release 1.5's own
checks. The make call ended with exit 0 after 233 minutes. The
sign-off run took 144 minutes, most of it in DRC (8,216 s, against 3,789 s in
the release 1.4 run). One of the DRC deck's six slices ran alone for most of
that time, and the run left no figure that says why.

``plr_chip_eco5`` ended ``SIGNOFF PASS`` with 30 checks, its frozen check and
goals among them (``runs/signoff/eco5_run_release_1.5.txt``). The verdict and
own checks, from the summary::

    release 1.5
    signoff: SIGNOFF PASS plr_chip_eco5: 30 passed; not applicable: rebuilt, levels, faults, record
    check-floorplan: PASS
    scan-shift: PASS
    four-state: PASS
    clock-tree: PASS
    supply-current: PASS
    capture-sim: PASS
    capture-sim-faults: PASS
    spare-check-faults: PASS
    eco5-digest-fault: PASS
    eco4-bench: PASS
    eco5-bench: PASS

Release 1.4 was not signed off again. Its ECO 4 DEF in this run is byte for
byte the release 1.4 run's (sha256 f27fd6520ae9828d), with the metal-only
scripts under their new names, and its cells passed the committed digest
before the stage edited anything::

    cell digest: PASS, 182615 cells with 113469 fillers match

Picks and the same metal
------------------------

``make eco5-picks`` wrote ``eco/eco5_picks.txt`` once, from release 1.4's
netlist and layout on the development build, with slow-corner slack from
``eco/metal_timing.tcl``. Running the generator again on that build wrote the
same file (``cmp``). The ECO 5 DEF of this run is byte for byte the
development build's (sha256 b99026c27ccdbf3f), and ``make eco5-repeat`` on
that build wrote the same DEF again.

The picks took three tries on the development build, each stopped before a
release run:

.. list-table::
   :header-rows: 1

   * - Try
     - What failed
     - Fix
   * - muxes on the decoded bits, ahead of each ``rd_bin_clk_q`` flop
     - setup at the slow corner, -0.90 ns, since every tap of the decode's
       XOR2 ripple took a long wire
     - muxes on the synchronizer outputs, ahead of the decode
   * - select copies of ``core_clear`` found by random simulation
     - equivalence on the nine registers: one copy was an AND with a term
       that is low only in rare states, and the flag's register holds its
       complement (it resets to 1 on a reset-to-0 flop)
     - copies through buffers and inverters only, either polarity, data
       inputs swapped on a complement
   * - select copies from buffers deep in the flag's tree
     - setup at the slow corner, -0.08 ns at sign-off (+0.20 ns in the
       stage's own timing), since three chained weak buffers each took two
       long wires
     - the earliest copies from a drive of 4 or more, up to four spares each

.. list-table::
   :header-rows: 1

   * - Spare
     - A0, A1, S
     - Drives
   * - ``spare_x03_y11_mux2``
     - ``wr_gray[8]``, ``_018_`` (read pointer bit 8), ``net8813``
     - the decode and ``rd_bin_clk_q[8]``
   * - ``spare_x04_y11_mux2``, ``spare_x04_y10_mux2``, ``spare_x05_y11_mux2``
     - ``wr_gray[b]``, read pointer bit b, ``net8813``
     - the decode, bits 7 to 5
   * - ``spare_x02_y10_mux2``, ``spare_x05_y10_mux2``, ``spare_x01_y10_mux2``, ``spare_x06_y11_mux2``
     - ``wr_gray[b]``, read pointer bit b, ``net8827``
     - the decode, bits 4 to 1
   * - ``spare_x05_y09_mux2``
     - ``_010_`` (read pointer bit 0), ``wr_gray[0]``, ``net12537``
     - the decode, bit 0

``net8813`` and ``net8827`` carry the flag's complement, so those MUX2 take
the write pointer on A0. ``net12537`` carries the flag itself.

Before and after
----------------

Release 1.4's figures are its release run's (``runs/signoff_eco4.rst``), and
release 1.5's this run's report, clock-tree, supply-current and floorplan
logs and ECO 5 report. Figures not shown here are equal in both, in every
mode at every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - setup WNS, func, slow
     - 0.431 ns
     - 0.302 ns (``core_clear`` to ``free4``)
   * - setup WNS, func, typical
     - 3.159 ns
     - 3.045 ns
   * - setup WNS, func, fast
     - 3.433 ns
     - 3.433 ns
   * - hold WNS, func, fast
     - 0.062 ns
     - 0.062 ns
   * - setup WNS, shift, slow
     - 17.331 ns
     - 17.331 ns
   * - setup WNS, capture, slow
     - 6.684 ns
     - 6.684 ns
   * - power, typical corner, peak window
     - 62.59 mW
     - 62.60 mW
   * - static drop VDD, VSS
     - 0.413%, 0.384%
     - 0.413%, 0.384%
   * - worst supply wire VDD, VSS, 1.25 times the load
     - 24.61%, 29.83% (Metal1)
     - 24.62%, 29.83% (Metal1)
   * - clock insertion delay, skew (slow)
     - 2.675 ns, 0.350 ns
     - 2.675 ns, 0.350 ns
   * - utilization
     - 58.2%
     - 58.2%
   * - synthesized cells
     - 50,680
     - 50,736
   * - wire length
     - 4,542,537 um
     - 4,553,187 um
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (goal)
     - 16 (16)
     - 39 (39)
   * - mask list
     - Metal1 to Metal3, Via1, Via2
     - Metal1 to Metal5, Via1 to Via4
   * - mutants, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20

The changed paths' worst slack in the stage's own timing (``eco5.rpt``) is
3.06 ns setup at the slow corner and 0.18 ns hold at the fast one. The new
worst path runs from ``core_clear`` to ``free4`` through ``net8813``, the
flag's first buffer, which now drives four spare selects as well.

Mutants
-------

The draw changes with the RTL, so its numbers differ from release 1.4's.
Survivors 0, 2, 21 and 24 are release 1.4's; 98 is the class of release
1.4's 99 (a lane's ``s1_start`` in the core reset, when no channel is
selected), 100 is release 1.4's 101 (SPI ``req_write`` stuck at 1), 103 the
survivor that lockstep runs never separated, and 107 the record count's bit
15, which needs 32,768 dropped records.

What was not run
----------------

- The flush bench runs only on RTL (``make eco5-bench``). It reaches inside
  the design, which the sign-off bench may not.
- Release 1.4 was not signed off again in this build. Its figures above are
  from its own release run.
