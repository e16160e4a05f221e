First capture timing
====================

The capture mode (``constraints/capture.sdc`` of commit 0d3ff43) was timed on
release 1.1's routed database before any fix, at the three corners, with the
sign-off command's timing groups::

    signoff run signoff/plr_chip_eco2.toml --only timing --out .../first

The layout and its parasitics were those of the release 1.1 run from a clean
checkout of 085e24c (``runs/signoff_eco1.rst``). The configuration then
pointed at release 1.1's final DEF through a variable, which the committed one
names directly. Every timing check passed in every mode, and ``capture``
added no failure in any class.

Sign-off lines
--------------

::

    pass setup/capture/slow_1p08V_125C: 6.6938 ns (at least 0), scan_en to u_core.u_regs.code_init[36]$_DFFE_PP0P_/SCE
    pass hold/capture/slow_1p08V_125C: 0.22869 ns (at least 0), u_core.g_lane[2].u_lane.g_channel[2].g1_q[5]$_DFF_PP0_/Q to u_core.u_loop.u_latency.dump_age[1]$_DFFE_PP1P_/SCD
    pass setup/capture/typ_1p20V_25C: 8.6347 ns (at least 0), scan_en to u_core.u_regs.code_init[36]$_DFFE_PP0P_/SCE
    pass hold/capture/typ_1p20V_25C: 0.12708 ns (at least 0), u_core.g_lane[2].u_lane.g_channel[2].g1_q[5]$_DFF_PP0_/Q to u_core.u_loop.u_latency.dump_age[1]$_DFFE_PP1P_/SCD
    pass setup/capture/fast_1p32V_m40C: 9.7594 ns (at least 0), scan_en to u_core.u_regs.code_init[36]$_DFFE_PP0P_/SCE
    pass hold/capture/fast_1p32V_m40C: 0.06222 ns (at least 0), u_core.g_lane[2].u_lane.g_channel[2].g1_q[5]$_DFF_PP0_/Q to u_core.u_loop.u_latency.dump_age[1]$_DFFE_PP1P_/SCD
    pass port_skew/capture/slow_1p08V_125C/scan_clk: 0.1839 ns (at most 1.2), u_core.u_sample_if.entry[0][7]$_DFFE_PP_/CLK at 2.208, mean 2.392; 0 of 126 port registers over
    pass slew/capture/typ_1p20V_25C: 87.556 ps (at most 150), u_core.u_loop.u_latency.dump_age[1]$_DFFE_PP1P_/CLK; 0 of 13743 pins over
    pass crossings/capture: every path between clocks is timed or bounded
    note: timed by set_max_delay alone, with no port budget: irq, rst_n, scan_en

The worst hold path is a scan path, and it is the same path and slack as in
``shift``. Its launch leaf sits behind the clock gate of lane 2's NCO
(``u_gate_nco``), 0.895 ns from the pin, and its capture leaf 1.051 ns from
the pin, so the capture clock is 156 ps later than the launch at the fast
corner, against 134 ps of clock-to-output.

By class
--------

``scripts/capture_classes.tcl`` read the same DEF, SDC and sign-off SPEF, one
corner a session, and sorted the endpoints by the pin that they check. Each
register is listed under the tree that clocks it, found by tracing from the
``clk`` pad and from the two clock muxes through buffers and clock gates.
Slacks are in ns, and no endpoint failed in any class, so every total is 0.

.. list-table::
   :header-rows: 1

   * - Class (pin)
     - Endpoints timed
     - Setup slow / typ / fast
     - Hold slow / typ / fast
   * - functional data (D)
     - 13,732 of 13,739
     - 22.985 / 24.424 / 25.236
     - 0.353 / 0.189 / 0.084
   * - scan data (SCD)
     - 13,739
     - 17.331 / 17.828 / 18.119
     - 0.229 / 0.127 / 0.062
   * - scan enable (SCE), bounded
     - 13,739
     - 6.694 / 8.635 / 9.759
     - not timed
   * - clock-gate enable (GATE)
     - 101
     - 32.555 / 35.018 / 36.410
     - 0.893 / 0.521 / 0.309
   * - clock-gate test enable (SCE), bounded
     - 101
     - 7.447 / 9.090 / 10.050
     - not timed
   * - lockup latch (D)
     - 4
     - 18.337 / 18.581 / 18.700
     - 0.898 / 0.490 / 0.279
   * - SRAM inputs
     - 351 of 1,656
     - 33.278 / 35.478 / 36.733
     - 0.454 / 0.256 / 0.121

The worst functional setup slacks are input paths (``spi_mosi`` with its 12 ns
input delay). Between registers, the worst setup at slow is 32.310 ns
(``u_timebase.start[4]`` to ``u_accum_mgr.wbuf_data[73]``, the worst path of
``func`` at 7.518 ns). The timer finds no clocked path to seven data pins:
the first stages of the two reset synchronizers, three reset-control
registers of ``u_clk_rst`` (``core_clear``, ``sample_clear``, ``spi_fresh``)
and two bits of the loop discriminator (``dll_num[27]``,
``u_ratio_pll.partial[27]``). The untimed SRAM pins are the
test and delay pins, which are tied. No recovery or removal check exists in
``capture``, because ``rst_n`` is held high and ``test_mode`` masks every
other reset, as in ``shift``.

Worst hold of functional data between trees, at the fast corner:

.. list-table::
   :header-rows: 1

   * - Launch to capture tree
     - Endpoints
     - Worst hold (ns)
   * - core to core
     - 13,410
     - 0.146
   * - core to SPI
     - 43
     - 0.084
   * - core to sample
     - 7
     - 0.158
   * - SPI to core
     - 47
     - 0.159
   * - sample to core
     - 13
     - 0.120
   * - ports to sample / SPI / core
     - 58 / 3 / 1
     - 0.181 / 0.156 / 0.520

Clock trees
-----------

Register clock arrivals in ``capture`` (ns, from the ``clk`` pin):

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers
     - Slow min / mean / max
     - Fast min / mean / max
   * - core
     - 13,477
     - 2.352 / 2.518 / 2.675
     - 0.976 / 1.052 / 1.130
   * - sample, through its mux
     - 128
     - 2.266 / 2.423 / 2.488
     - 0.966 / 1.023 / 1.040
   * - SPI, through its mux
     - 134
     - 2.348 / 2.493 / 2.514
     - 1.030 / 1.064 / 1.072

The three trees' means lie within 95 ps of each other at slow and 41 ps at
fast. The port skew of
``capture`` is that of ``shift``: 0.184, 0.103 and 0.057 ns at slow, typical
and fast over the 126 port registers, against 1.2 ns.

Outcome
-------

``capture`` meets at every corner on release 1.1's database, so no ECO stage
was built and release 1.2's layout is release 1.1's. The cross-tree
functional paths had already been timed by ``shift``, whose data-pin checks
carry no scan-enable condition. What ``capture`` adds is the bound on
``scan_en`` (6.694 ns to spare at slow) and the functional clock-gate enables
(0.309 ns of hold at fast).
