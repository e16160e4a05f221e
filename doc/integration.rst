Lensing-PLR integration notes
=============================

``plr_chip`` is a complete chip: the correlator core with its seven SRAMs
inside a ring of 64 pads, on a square die of 2,509.92 um with a core of
1,784.16 um. It has one core supply at 1.2 V and one I/O supply for the pads,
three functional clocks that are asynchronous to each other, one chip reset and
full scan. These notes give what a board or package designer needs. The
behaviour at the pins is specified in the Lensing-PLR interface, and the
clocking and floorplan in the Lensing-PLR plan. Figures come from the release
run of release 1.0 (commit e36d0d6, ``runs/signoff_release.rst``). Release 1.1
changes one performance counter by an ECO and nothing at the pins. Its figures
are under Release 1.1 below. Release 1.2 is release 1.1's layout with the scan
capture pulse signed off as a third mode. Its figures are under Test mode and
scan, and the lists of what was and was not checked are release 1.0's.

Pads and supplies
-----------------

Each side holds 16 pads, counted from the south end (west and east sides) or
the west end (south and north sides). Every pad has a 70 um bond pad
(``bondpad_70x70``) outside it. The bond pad of slot n is centred
394 + 114 (n - 1) um from that end of the die and about 105 um in from the die
edge, so the pitch is 114 um.

.. list-table::
   :header-rows: 1

   * - Side
     - Slots 1 to 16
   * - west
     - ``smp_i[0]`` to ``smp_i[5]``, ``smp_q[0]`` to ``smp_q[5]``, VDD, VSS,
       IOVDD, IOVSS
   * - south
     - ``clk``, ``smp_clk``, IOVDD, IOVSS, ``agc_gain[0]`` to ``agc_gain[2]``,
       VDD, VSS, ``agc_gain[3]`` to ``agc_gain[5]``, IOVDD, IOVSS, VDD, VSS
   * - north
     - IOVDD, IOVSS, VDD, ``rst_n``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``,
       ``spi_miso``, ``irq``, VSS, IOVDD, IOVSS, VDD, VSS, IOVDD, IOVSS
   * - east
     - ``epoch``, IOVDD, IOVSS, ``test_mode``, ``scan_en``, ``scan_in[0]`` to
       ``scan_in[3]``, VDD, VSS, ``scan_out[0]`` to ``scan_out[3]``, IOVSS

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Pad cell
     - Voltage (slow, typical, fast corner)
   * - VDD, core
     - 6
     - ``sg13g2_IOPadVdd``
     - 1.08, 1.20, 1.32 V
   * - VSS, core
     - 6
     - ``sg13g2_IOPadVss``
     - 0 V
   * - IOVDD, pads
     - 7
     - ``sg13g2_IOPadIOVdd``
     - 3.0, 3.3, 3.6 V (the pad library's corners)
   * - IOVSS, pads
     - 8
     - ``sg13g2_IOPadIOVss``
     - 0 V

The 24 inputs use ``sg13g2_IOPadIn`` and the 13 outputs
``sg13g2_IOPadOut16mA``. There are no power switches, no second core domain
and no power-on reset, so ``rst_n`` must be held low while the supplies come
up. The core supply pads feed a TopMetal1 and TopMetal2 core ring. The
static drop was solved with ideal sources at the six VDD and six VSS pad pins,
so the package and board drop add to the figures below.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - own
     - core clock, 133 MHz, and the scan clock in shift
   * - ``smp_clk``
     - in
     - own
     - sample clock, 33.25 MHz, forwarded with the samples
   * - ``smp_i[5:0]``, ``smp_q[5:0]``
     - in
     - ``smp_clk``
     - samples, two's complement
   * - ``agc_gain[5:0]``, ``epoch``
     - out
     - ``smp_clk``
     - front end gain, epoch marker
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - in, in, in, out
     - ``spi_sck``
     - SPI mode 0, up to 20 MHz, ``spi_sck`` low while idle
   * - ``irq``
     - out
     - none
     - interrupt, active high level
   * - ``rst_n``
     - in
     - none
     - chip reset, active low, asserted asynchronously
   * - ``test_mode``, ``scan_en``
     - in
     - static, ``clk``
     - 0 in functional operation. In test, ``test_mode`` 1, and ``scan_en`` 1 to
       shift and 0 for the capture pulse
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - ``clk``
     - scan chains. ``scan_out`` is 0 while ``test_mode`` is 0.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Source
     - Insertion delay, slow corner
   * - ``clk``
     - south slot 1
     - 7.518 ns (133 MHz)
     - four times the sample rate, from the ADC's reference
     - 2.324 to 2.672 ns, skew 0.347 ns
   * - ``smp_clk``
     - south slot 2
     - 30.075 ns (33.25 MHz)
     - forwarded by the ADC with the samples
     - 1.410 ns mean
   * - ``spi_sck``
     - north slot 5
     - 50 ns or more
     - host, runs only inside a frame
     - 1.505 ns mean
   * - ``scan_clk``
     - ``clk``
     - 40 ns (25 MHz)
     - tester, scan shift and capture
     - 2.389 ns mean

We assume no phase relation between the three functional clocks, even though
``clk`` is four times the sample rate, and every crossing is synchronized
(Lensing-PLR plan, Crossings). The core takes a sample only once four ``clk``
cycles have passed since the last one, so ``smp_clk`` must never be faster than
a quarter of ``clk``. The ``clk`` figures come from the project's insertion
delay script on the routed tree, the others from the sign-off run's mean
register arrival.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - First access after it
   * - ``rst_n`` low
     - 150 ns, with ``clk`` and ``smp_clk`` running
     - everything, and sets ``CTRL.CORE_RESET``
     - a SPI frame that starts after ``spi_cs_n`` has been high for 100 ns
       since the release
   * - ``CTRL.CORE_RESET``
     - one SPI frame
     - lanes, scheduler, time base, accumulation and loop state
     - ``MEAS_DATA`` reads 0 until a new record
   * - ``CTRL.SAMPLE_RESET``
     - one sample
     - AGC, samples are dropped and counted
     - the next sample after the clear enters the correlators
   * - ``spi_cs_n`` high
     - 100 ns
     - SPI bit counter, command and shift register
     - a new command at the first rising edge

The full definition is in the Lensing-PLR interface, Resets. A normal start is:

#. Hold ``rst_n`` low while the supplies come up and for at least 150 ns
   with ``clk`` and ``smp_clk`` running.
#. Release ``rst_n``. It is synchronized into ``clk`` and ``smp_clk``, and the
   SPI logic leaves reset once ``spi_cs_n`` has been seen high, so a release
   in the middle of a frame takes effect at the next frame.
#. Keep ``spi_cs_n`` high for at least 100 ns, then write the hop table, the
   channel settings and the initial values over SPI. ``CTRL.CORE_RESET``
   reads 1 and the core is idle.
#. Clear ``CTRL.CORE_RESET``. The time base starts with the next sample, and
   ``epoch`` pulses at the first epoch start.

Port timing and board loads
---------------------------

Input delays are the board's share, from the clock's rising edge at its pin
to the data at the data pin. Output delays are what the board needs after the
pin, so an output is valid at its pin by the period less the output delay.
Every input is driven in the constraints by a model of ``sg13g2_IOPadOut16mA``
with a sharp edge, and every output drives 10 pF.

.. list-table::
   :header-rows: 1

   * - Pins
     - Mode
     - Against
     - Input delay, max and min
     - Output delay, max and min
   * - ``smp_i*``, ``smp_q*``
     - func
     - ``smp_clk`` rising
     - 13.5, 0 ns
     -
   * - ``agc_gain*``, ``epoch``
     - func
     - ``smp_clk`` rising
     -
     - 12.0, 0 ns
   * - ``spi_cs_n``, ``spi_mosi``
     - func
     - ``spi_sck`` rising
     - 20.0, 0 ns
     -
   * - ``spi_miso``
     - func
     - ``spi_sck`` rising
     -
     - 25.0, 0 ns
   * - ``rst_n``
     - func
     - none
     - pad to the reset synchronizers within 7.518 ns, no hold check
     -
   * - ``irq``
     - func
     - none
     -
     - register to pad within 15.0 ns, no hold check
   * - ``scan_in*``
     - shift
     - ``clk`` rising
     - 12.0, 0 ns
     -
   * - ``scan_out*``, every other output
     - shift
     - ``clk`` rising
     -
     - 12.0, 0 ns

Every budget was met at every corner in both modes. ``spi_cs_n`` also reaches
the ``clk`` domain, where it releases the SPI reset, within 27.518 ns. The
output pads' own capacitance limit is 2.1 pF at the slow corner, below the
board load, so their outside pins were held to the range of their Liberty
delay tables instead (``signoff/plr_chip.toml``, output pad entry). A board with
more than 10 pF on an output needs its own check against those tables.

Test mode and scan
------------------

Every register is a scan flop on one of four chains, 13,739 flops in all.
With ``test_mode`` at 1 the clock muxes feed ``clk`` into the sample and SPI
trees, every reset synchronizer is bypassed, every reset except ``rst_n`` is
masked, and ``agc_gain``, ``epoch``, ``spi_miso`` and ``irq`` hold their reset
values. The chains start and end on the ``clk`` tree, and a lockup latch
(``sg13g2_dllrq_1``) sits wherever a chain passes from one clock tree to
another. Chains neither invert nor add a shift at a lockup latch, so a bit
comes out at ``scan_out`` exactly as many edges after it went in as the chain
has flops.

A stuck-at pattern is a load, one capture pulse and an unload, all at 25 MHz
on ``clk``. Releases 1.0 and 1.1 sign off the shift alone. Release 1.2 also
signs off the capture pulse as the mode ``capture``, on release 1.1's layout
with no cell changed.

.. list-table:: Pins during a pattern
   :header-rows: 1

   * - Pins
     - Load and unload
     - Capture pulse
   * - ``test_mode``, ``rst_n``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk``
     - 40 ns period
     - one rising edge, 40 ns after the last load edge
   * - ``scan_in[3:0]``
     - chain data
     - any value
   * - ``smp_i``, ``smp_q``, ``spi_cs_n``, ``spi_mosi``
     - any value
     - the pattern's values
   * - ``smp_clk``, ``spi_sck``
     - not used, held low
     - not used, held low
   * - ``scan_out[3:0]``
     - chain data
     - each chain's last flop, once the edge has passed
   * - ``agc_gain``, ``epoch``, ``spi_miso``, ``irq``
     - reset values
     - reset values

Every input except ``scan_en`` may change from a rising edge of ``clk`` at its
pad until 12 ns after it, and must then stay until the next rising edge.
``scan_out`` is valid in the last 12 ns before each rising edge and holds until
that edge. These are the budgets of ``shift`` (Port timing and board loads),
and ``capture`` keeps them.

``scan_en`` has a window of its own. It may change only between 12 ns and
28 ns after a rising edge of ``clk`` at the pad. Sign-off holds its path from
the pad to every scan enable and clock-gate test enable within 12 ns and makes
no hold check, so a change outside the window could be taken at the nearer
edge by some flops and not by others. The capture simulation asserts this
window at the pads.

One pattern runs as follows:

#. Set ``test_mode``, ``rst_n`` and ``scan_en`` to 1 before the first edge of
   ``clk``. ``test_mode`` and ``rst_n`` stay at 1 for the whole test.
#. Load with 3,437 rising edges of ``clk``, one bit per chain at each edge.
   Chain 2 is the longest, so chains 0 and 1 take two filler bits first and
   chain 3 takes five. The first bit after the filler ends in the chain's
   last flop.
#. After the last load edge, set the functional inputs to the pattern's values
   within 12 ns of that edge and take ``scan_en`` to 0 in its window.
#. Give the capture edge 40 ns after the last load edge. Every flop takes its
   functional input. A clock gate passes the edge only when its functional
   enable is set, so a flop behind a closed gate keeps its loaded value.
#. Take ``scan_en`` back to 1 in its window after the capture edge, and strobe
   ``scan_out``, which now shows each chain's last flop, before the next edge.
#. Unload with 3,437 rising edges, strobing ``scan_out`` before each of them.
   The next pattern's load goes in at the same time.

A pattern thus takes 3,438 clocks, 137.5 us. The capture mode was timed on
release 1.1's routed database, which release 1.2 keeps, and met at every
corner (``runs/capture_first.rst``):

.. list-table:: Capture mode, worst slack (ns)
   :header-rows: 1

   * - Check
     - Slow
     - Typical
     - Fast
   * - setup, on the ``scan_en`` bound
     - 6.694
     - 8.635
     - 9.759
   * - hold, on a scan path as in ``shift``
     - 0.229
     - 0.127
     - 0.062
   * - hold, functional data
     - 0.353
     - 0.189
     - 0.084
   * - port skew over 126 port registers, against 1.2 ns
     - 0.184
     - 0.103
     - 0.057

The chains of release 1.2 are those of release 1.1, from the final layout's
chain report. The first flop is the one that ``scan_in`` drives, and the last
drives ``scan_out``. Names are under ``u_core``, without the cell suffix.

.. list-table::
   :header-rows: 1

   * - Chain
     - In, out
     - Flops
     - Lockup latches
     - First flop
     - Last flop
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 3,435
     - 2
     - ``g_lane[2].u_lane.g_channel[1].accumulator_q[71]``
     - ``g_lane[2].u_lane.g_channel[3].accumulator_q[106]``
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 3,435
     - 2
     - ``g_lane[2].u_lane.g_channel[2].accumulator_q[106]``
     - ``g_lane[1].u_lane.g_channel[1].dump_data_q[129]``
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 3,437
     - 0
     - ``g_lane[1].u_lane.g_channel[0].dump_data_q[129]``
     - ``g_lane[2].u_lane.g_channel[1].carrier_freq_q[7]``
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 3,432
     - 0
     - ``g_lane[2].u_lane.g_channel[0].carrier_freq_q[7]``
     - ``g_lane[3].u_lane.g_channel[3].carrier_freq_q[29]``

Chain 2 has two flops more than in release 1.0, from release 1.1's ECO. The
scan shift simulation shifted a walking one and a pseudorandom
sequence through each chain of release 1.1 and found each chain's length as
listed (``runs/signoff_eco1.rst``, with the release 1.1 run's own checks).

What a pattern cannot show
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every flop can be loaded and unloaded, but some logic is never exercised or
observed by a pattern:

- The SRAMs. They are on no chain, their BIST ports are tied off (SRAM test
  pins, below), and a capture pulse may write them with pattern data.
- ``agc_gain``, ``epoch``, ``spi_miso`` and ``irq``, which ``test_mode`` holds
  at their reset values. Their output registers are on chains, but the gating
  and the pads behind it are tested only in functional operation.
- The resets. ``rst_n`` is held at 1 and every other reset is masked, so the
  reset synchronizers, the asynchronous clears and the masking itself are not
  exercised.
- ``smp_clk`` and ``spi_sck``, whose clock mux inputs ``test_mode``
  deselects.

Some flops capture a value that no pattern can predict, and a tester must mask
them at unload. The capture simulation counts and names them
(``runs/capture_sim.rst``):

.. list-table::
   :header-rows: 1

   * - Next state depends on
     - Flops
   * - SRAM read data
     - 241
   * - a pin that the pattern does not drive
     - 0
   * - a value that is unknown in the RTL
     - 117
   * - total, not comparable in some patterns
     - 358

The capture simulation loads every chain of the routed netlist with
pseudorandom patterns, applies one capture pulse with ``scan_en`` at 0 and the
routed delays (SDF at the fast corner), unloads, and compares every flop with
the RTL's next state from the same loaded state. A flop whose timing check
fires at the capture edge, or that the netlist leaves unknown, counts as
undecided and fails the run, as does any mismatch. In the 16 patterns of the
release 1.2 run, every one of the 13,739 flops matched the RTL wherever its
next state was known, none mismatched and none was undecided. The 358 flops
above were not comparable in some patterns and matched in the others
(``runs/capture_sim_uncompared.txt`` names them).

No ATPG, fault grading or at-speed pattern was run:

- The flow has no ATPG tool for a design of this size, so there is no pattern
  set and no fault coverage figure. A test program needs its patterns
  generated from the hand-off netlist, with the flops above masked.
- The capture simulation's pseudorandom patterns check the logic and timing of
  the capture pulse. They do not grade faults.
- At-speed (transition) patterns need a launch and capture pair at the
  functional period of 7.518 ns, from the tester or from an on-chip clock
  controller, and the design has no such controller. The capture mode is timed
  at 40 ns only, and a faster capture pulse is not covered by sign-off.

SRAM test pins
--------------

The SRAMs' BIST ports are not brought out. Each wrapper ties them off as
below, so a memory is reached from outside only through its function: the hop
table through ``HOP_DATA`` and the measurement FIFO through its records. The
accumulation and loop-state memories have no test access.

.. list-table::
   :header-rows: 1

   * - Macro pins
     - Tied to
     - Wrappers
   * - ``A_BIST_CLK``, ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0
     - all four
   * - ``B_BIST_*``, the same pins of port B
     - 0
     - ``plr_sram_2p_256x32``
   * - ``A_BM``, ``B_BM``, bit write mask
     - all ones
     - all four
   * - ``A_DLY``, ``B_DLY``
     - 1
     - all four

Power
-----

The sign-off run computed power at the typical corner (1.20 V, 25 C) from the
activity of the testbench's workload run between its marks of steady
tracking (495,751 to 875,301 ns), which is the peak workload: 16 channels,
ungated, every slot. Bring-up, programming and the final drain are left out.
The IR and electromigration record (``runs/ir_em.rst``) gives the same
figures by unit, with drop maps of both rails.

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - sequential
     - 40.11
   * - clock
     - 11.18
   * - combinational
     - 11.12
   * - pad cells
     - 0.13
   * - SRAMs
     - 0.01
   * - total
     - 62.55

That is 52.1 mA from VDD, about 9 mA a pad. At 1.25 times this load, the
specification's case, the static drop is 0.516% on VDD and 0.479% on VSS
against 2%, and the worst supply wire carries 29.9% of the technology LEF's DC
limit (a Metal1 rail on VSS) against 60%. Leakage is 17.7 uW at 25 C. No
figure is given at the slow corner or for IOVDD.

The SRAMs' row is the power check's, whose Liberty state conditions miss
most of their access energy. Their accesses in the same window, priced at the
Liberty access energies, bound them at 0.16 mW (``runs/sram_power.rst``).
That is 0.14 mA more, and scaled with the load it raises the drop and current
figures above by 0.26%, an estimate that leaves them as given.

Hand-off views
--------------

``make handoff`` writes the views of the signed-off layout into
``build/handoff`` after ``make signoff``, and reads each one back with an open
tool. ``doc/handoff_views.rst`` gives how each is written and what the
read-back showed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corners
   * - GDS with seal ring and fill
     - ``plr_chip.gds``
     -
   * - LEF abstract, bond pad pins on TopMetal2
     - ``plr_chip.lef``
     -
   * - Liberty model, ``func``
     - ``plr_chip_slow_1p08V_125C.lib``, ``plr_chip_typ_1p20V_25C.lib``,
       ``plr_chip_fast_1p32V_m40C.lib``
     - slow, typical, fast
   * - netlist without fill, corner and bond pad cells
     - ``plr_chip.v``
     -
   * - netlist with supply pins, for LVS
     - ``plr_chip.pg.v``
     -
   * - SPEF, sign-off's extraction
     - ``plr_chip_slow_1p08V_125C.spef`` and the same for the typical and
       fast corners
     - slow, typical, fast
   * - SDC
     - ``plr_chip_func.sdc``, ``plr_chip_shift.sdc``
     - every corner

The pin positions of every pad are in ``doc/pinout.rst``.

What was checked
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result, release run
   * - setup, slow corner
     - 0.997 ns in ``func``, 17.32 ns in ``shift``
   * - hold, every corner
     - 0.055 ns at the fast corner, both modes
   * - testbench, RTL and netlists
     - 11 runs pass on the RTL and on the synthesized and final netlists,
       these from four start states
   * - line and branch coverage
     - 99.5%, 98.2% with the ``saturate`` run (99.1%, 97.4% without)
   * - mutants caught
     - 26 of 30, 17 of 20 in control logic
   * - equivalence
     - final netlist against the synthesized one, and that against the RTL,
       with ``scan_en`` at 0
   * - clock crossings
     - 749, each with a listed scheme
   * - DRC, with extra rules and density
     - 0
   * - LVS
     - clean, 182,766 instances
   * - antenna
     - 0 nets over
   * - static drop, supply current
     - as under Power
   * - insertion delay and skew, scan shift, four-state reset
     - pass (project scripts)

What was not checked
--------------------

- Inside the SRAMs, the pad cells and the bond pads. They are the kit's, and
  DRC and LVS take them as black boxes.
- 877 DRC markers of the ``Pad.fR`` rules (Metal2 to TopMetal2) stand inside
  the pad cells where each bond pad meets its I/O cell. They lie in black
  boxes and are not counted.
- Antennas on the inputs of ``bondpad_70x70`` and ``sg13g2_IOPadOut16mA``,
  whose LEF has no gate area.
- Glitch power, since the activity comes from a simulation without cell
  delays, dynamic drop, the pads' own current and the I/O supplies.
- The SRAMs' power, which rests on the kit's Liberty tables. Their state
  conditions give almost nothing (7.5 uW for all seven).
- Crossings inside the two-port SRAM, and the two crossings listed as static
  (``rst_n`` and ``spi_en``), which rest on their written reasons.
- The slow and fast parasitics, which are the kit's nominal extraction scaled
  by 1.12 and 0.88.
- Scan capture, ``scan_en`` transitions and the ``scan_out`` pins in the
  equivalence proof.
- ESD, latch-up and the package.

Release 1.1
-----------

Release 1.1 fixes ``PERF_LOOP_LAT``. In release 1.0 the counter followed one
channel at a time, from the lowest channel that dumped. If two samples lay
five core cycles apart at an epoch end where a channel was restarted, the
counter followed the restarted channel, gave up at its start, and missed the
uncontended update of another channel, so the register could read 0. At the
specified sample period such a gap comes about once in 2,500 samples. The
register now follows the channel whose epoch completes while the loop
processor is idle, which is the only update that its definition counts, and
takes that channel's dump time from a 3-bit count started by lane position 0's
dump. The definition in the Lensing-PLR interface is unchanged.

The change was made as a functional ECO on release 1.0's routed database, so
every other cell, wire and pin stayed where it was. Only
``u_core.u_loop.u_latency`` changed:

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.0
     - Release 1.1
   * - ``qualified``
     - followed channel found the loop processor idle
     - removed
   * - ``dump_age[2:0]``
     -
     - cycles since lane position 0 dumped, three scan flops on the loop's
       clock leaf, in scan chain 2
   * - ``tracking``, ``channel[3:0]``, ``count[15:0]``
     - one channel from its dump
     - the channel that finds the loop processor idle, from its ready
   * - ``latency_max[15:0]``
     - register value
     - register value, unchanged

Ports, pin shapes, pin order, outline, placement and the clock tree are held
to release 1.0's by the sign-off command's frozen check. Scan chain 2 is two
flops longer (3,437), so a tester's shift count for that chain changes.
The timing, power and drop figures moved as below (release 1.1 run, ``runs/signoff_eco1.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup WNS, ``func``, slow, typical, fast
     - 0.997, 3.156, 3.433 ns
     - 0.802, 3.158, 3.433 ns
   * - hold WNS, ``func``, slow, typical, fast
     - 0.280, 0.153, 0.055 ns
     - 0.229, 0.127, 0.062 ns
   * - power, typical corner, peak workload
     - 62.55 mW
     - 62.58 mW
   * - static drop VDD, VSS
     - 0.412%, 0.383%
     - 0.413%, 0.384%
   * - worst supply wire at 1.25 times the load, VDD, VSS
     - 24.62%, 29.86%
     - 24.63%, 29.89%
   * - clock insertion delay, skew
     - 2.672, 0.347 ns
     - 2.675, 0.350 ns
   * - placed cells, wire length
     - 66,720, 4.506 m
     - 66,741, 4.527 m

Port slacks moved by up to 63 ps (``agc_gain[1]`` clock to output at the slow
corner, from 9.509 to 9.446 ns), because the router also rerouted some
neighbouring wires while it routed the ECO's nets. A board designer should
take the port figures from release 1.1's own views.

``make handoff`` writes release 1.1's views into ``build/handoff_eco1`` beside
release 1.0's in ``build/handoff``, the same set of files, each read back.
The read-back passed for both releases, with the model, the flat netlist and
sign-off within 10 ps at every port that no path exception governs.

Spare cells (release 1.3)
-------------------------

Release 1.3 is release 1.2 with 111 groups of spare cells added to its layout,
so that a later fix can be made in the metal layers alone. Nothing else
changed: every release cell keeps its name, place and connections, and ports,
pins, pin order, outline, placement, clock tree and logic are held to release
1.2's by the sign-off command's frozen check. The timing, power and drop
figures are in the before-and-after table of the release 1.3 run record
(``runs/signoff_eco3.rst``).

Each group holds these cells, all named ``spare_xII_yJJ_`` after the group's
grid position (for example ``spare_x05_y06_nand2_1``):

.. list-table::
   :header-rows: 1

   * - Cell
     - Names
     - Count
   * - ``sg13g2_inv_2``
     - ``inv_0``, ``inv_1``
     - 2
   * - ``sg13g2_nand2_2``
     - ``nand2_0``, ``nand2_1``
     - 2
   * - ``sg13g2_nor2_2``
     - ``nor2_0``, ``nor2_1``
     - 2
   * - ``sg13g2_a21oi_2``
     - ``aoi21``
     - 1
   * - ``sg13g2_o21ai_1``
     - ``oai21``
     - 1
   * - ``sg13g2_mux2_2``
     - ``mux2``
     - 1
   * - ``sg13g2_xor2_1``
     - ``xor2``
     - 1
   * - ``sg13g2_sdfrbpq_1``
     - ``flop_0``, ``flop_1``
     - 2
   * - ``sg13g2_buf_2``, clock branch
     - ``clkbuf``
     - 1
   * - ``sg13g2_buf_2``, reset or ``scan_en`` branch
     - ``buf_0``, ``buf_1``
     - 2
   * - ``sg13g2_antennanp``
     - ``diode``
     - 1
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - ``tielo``, ``tiehi``
     - 1 each

Every input, the diode's included, is tied to the group's tie-low cell on the
net ``spare_xII_yJJ_tie0``, routed on Metal2 and Metal3 inside the group.
Outputs, and the tie-high cell's, are open. ``doc/spare_groups.csv`` lists
every group with its place, its two flops, and the nearest clock leaf of each
domain, reset net and ``scan_en`` net that still has a free load, with the
Manhattan distance (``make spare-table`` writes it from the ECO 3 report).
Groups stand about 149 um apart. Inside the loop state channel and the
accumulation channel the distance by route is longer, and the plan gives it
(Lensing-PLR plan, Spare cells).

To bring a logic spare into use, cut its inputs from the tie net and wire them
and its output in Metal2 and above. The spare flops are held in reset with a
constant clock and stand on no scan chain. A flop brought into use needs its
clock from a leaf of its domain with a free load, or from the group's
``clkbuf`` with one sink of a full leaf moved onto it, and that leaf timed
again. Its reset and scan enable come from the nets listed, or through a spare
``buf``. It must join a scan chain between two neighbouring flops, because the
floorplan check and the capture simulation skip only flops whose clock is
tied, and fail on any other flop that is on no chain. The chain then grows by
one flop, and the tester's shift count for it changes. A long new wire can
take the group's diode on the gate that it drives.

One spare at drive 2 costs 0.50 to 0.72 ns at the slow corner when it stands
150 um from its path, against a worst setup slack of 0.802 ns in the
accumulation manager and about 1 ns in the other control units, so a path
near its unit's worst takes one spare, not two. A later ECO times its paths
before it is taped out.

``make handoff`` writes release 1.3's views into ``build/handoff_eco3``, in
``func``, ``shift`` and ``capture``, each read back.

Metal-only change (release 1.4)
-------------------------------

Release 1.4 is release 1.3's layout with new metal on five masks and no other
change: every cell, filler included, keeps its master, place and orientation.
It changes two things that software sees.

.. list-table::
   :header-rows: 1

   * - Register
     - Releases 1.0 to 1.3
     - Release 1.4
   * - ``ID``
     - 0x504C5201
     - 0x504C5202
   * - ``DROPS`` write in the cycle of a drop
     - the field clears to 0 and the drop is lost
     - the field restarts at 1, also from 0xFFFF

Bits 31 to 8 of ``ID`` stay 0x504C52, and bits 7 to 0 are the revision.
Software must treat every part that reads revision 0x01 as one that may have
release 1.0's ``PERF_LOOP_LAT`` fault (an update missed after a five-cycle
sample gap), since parts of releases 1.1 to 1.3 read the same value. A
``DROPS`` write now follows the rule that ``STATUS.OVERFLOW`` already
followed: a drop in the write's cycle is counted. The interface document
gives both in its register and conflict tables.

Spares used
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Drives
   * - ``spare_x03_y08_mux2``
     - old data, sample drop, ``DROPS`` write
     - ``drops_samples[0]``
   * - ``spare_x03_y09_mux2``
     - old data, record drop, ``DROPS`` write
     - ``drops_records[0]``
   * - ``spare_x02_y09_mux2``
     - old data, tie-low, ID read decode
     - ``rdata[0]``
   * - ``spare_x04_y08_mux2``
     - old data, ID read decode on both other inputs
     - ``rdata[1]``

Every other spare is still free. ``doc/spare_groups.csv`` marks each used
spare with its release in the ``used`` column, so the next change skips them.
Of the 111 MUX2 cells 107 are left. Every other kind is untouched, the 222
spare flops included. Two free MUX2 did not route here (``eco/spare_blocked.txt``) and are
best left out of the next change too.

How the change was made
~~~~~~~~~~~~~~~~~~~~~~~

The RTL change is ``eco/rtl4.patch``, applied after release 1.1's patch to
copies, and synthesized as release 1.1's copy was, so that equivalence has its
reference. The bench copy takes ``eco/tb.patch`` and ``eco/tb4.patch``.

``make eco4-picks`` runs once, by hand, and writes ``eco/eco4_picks.txt``. It
finds the nets that the change needs by simulating the release 1.3 netlist's
logic, not by name, since synthesis names nets by number. For each register
input it takes the nearest group with a free MUX2 and, among equal copies of
each source net, one that runs on Metal1 to Metal3 today. A spare that the
trial route could not reach goes into ``eco/spare_blocked.txt`` with its
reason, and the picks are made again. The committed pick file is then final.

``make eco4`` first checks release 1.3's DEF against
``eco/release13_cells.digest``. ``eco/metal_eco.tcl`` replays the picks, strips
the wires of every changed net, holds every other net's wires as special
wiring and routes the changed nets. ``eco/metal_finish.tcl`` puts those routes
into the edited database, checks wiring, spacing and antennas, and compares
each net's shapes with release 1.3 for the rerouted nets and the mask list.
Timing runs before and after give each changed path's slack in every mode at
three corners. All of it lands in ``build/eco4/final/eco4.rpt``. The GDS
takes the new metal fill on the changed layers only and release 1.3's fill on
every other layer.

For the next change: a net that gains or loses a pin routes anew in whole, so
a source net that runs above Metal3 adds masks. Pick a copy on the low
layers, or budget the masks. Tie-low nets of a group whose spares are used
route anew too, and can come close to held wires in a dense group.

``make handoff`` writes release 1.4's views into ``build/handoff_eco4``, in
``func``, ``shift`` and ``capture``, each read back.

Release 1.5
-----------

Release 1.5 is release 1.4's layout with new metal and no other change: every
cell, filler included, keeps its master, place and orientation. It changes
one thing that software sees.

.. list-table::
   :header-rows: 1

   * - While ``CTRL.CORE_RESET`` is set
     - Releases 1.0 to 1.4
     - Release 1.5
   * - ``STATUS`` level, full, level reached
     - the old level until the flush crosses, then 0, and for one core cycle
       a wrong level when the read pointer's bits reach their synchronizer
       apart
     - 0 within four core cycles
   * - ``irq`` from the level
     - as the level, so it can rise for one core cycle with nothing to read
     - low

``ID`` still reads 0x504C5202. Software that ignores ``irq`` and ``STATUS``
while it holds ``CTRL.CORE_RESET`` set works with every release.

Spares used
~~~~~~~~~~~

Each of the nine synchronized read pointer bits
(``u_core.u_meas_fifo.u_rd_ptr_sync.q[b]``) takes a MUX2 between its
synchronizer and the Gray decode, with the write pointer's Gray bit and a
copy of ``core_clear`` on its other inputs. The synchronizer's output keeps
its scan connection.

.. list-table::
   :header-rows: 1

   * - Bit
     - Spare
   * - 8 to 4
     - ``spare_x03_y11_mux2``, ``spare_x04_y11_mux2``, ``spare_x04_y10_mux2``,
       ``spare_x05_y11_mux2``, ``spare_x02_y10_mux2``
   * - 3 to 0
     - ``spare_x05_y10_mux2``, ``spare_x01_y10_mux2``, ``spare_x06_y11_mux2``,
       ``spare_x05_y09_mux2``

Of the 111 MUX2 cells 98 are left, and every other kind is untouched, the
222 spare flops included. ``doc/spare_groups.csv`` marks the spares of both
releases.

How the change was made
~~~~~~~~~~~~~~~~~~~~~~~

The RTL change is ``eco/rtl5.patch``, applied after releases 1.1's and 1.4's
patches. ``make eco5-picks`` ran once and wrote ``eco/eco5_picks.txt``, with
slack from ``eco/metal_timing.tcl`` on release 1.4's database. ``make eco5``
checks release 1.4's DEF against ``eco/release14_cells.digest`` and runs
``eco/metal_eco.tcl`` and ``eco/metal_finish.tcl`` as release 1.4 did, into
``build/eco5/final/eco5.rpt``. Four changed nets ran on Metal4 and Metal5
before (read pointer bits 2 and 8, which also reach scan flops far away, and
two ``core_clear`` copies), so the mask list is every layer from Metal1 to
Metal5. Each MUX2 takes its select from an early ``core_clear`` copy that a
cell of drive 4 or more drives, since the select path runs through the whole
Gray decode. ``make eco5-bench`` runs the flush
sweep on release 1.4's RTL, which fails, and on release 1.5's, which passes.
``make handoff`` writes release 1.5's views into ``build/handoff_eco5``.

Known weaknesses
----------------

Seven mutants survive, each a gap in the tests rather than in the design
(``runs/signoff_third.rst``, Mutants):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no test catches it
   * - 0
     - a lane's ``carrier_step_q`` never reset
     - read only after a write on the same edge
   * - 2
     - ``rd_addr[4]`` stuck at 1 in the accumulation valid clear
     - every epoch rewrites all eight dumps before they are read
   * - 21
     - sample reset synchronizer bypass stuck off
     - acts only in ``shift``
   * - 24
     - sample clock mux input inverted
     - selected only in ``shift``
   * - 99
     - lane ``s1_start`` set during the core reset
     - no channel is selected then
   * - 101
     - SPI ``req_write`` stuck at 1
     - shows only with ``clk`` below about 60 MHz
   * - 108
     - record drop counter bit 15 stuck at 0
     - needs 32,768 dropped records

The ``restart`` run catches survivor 104 of the third whole sign-off. The
extra bench run ``saturate`` clips a prompt sum of an ungated hopping channel
over 69,120 full-scale samples and compares the record with the reference
model (``runs/tests_gaps.rst``). It clips upward only, so the negative limit
of an accumulator is not reached at chip level.
