Lensing-PLR plan
================

Lensing-PLR is the baseband of an underground positioning receiver. Samples of
6-bit I and Q arrive from an external ADC at 33.25 MS/s on their own forwarded
clock and cross into the 133 MHz core through a small asynchronous FIFO. The
time base counts them into slots and frames. The hop scheduler regenerates
every transmitter's burst slot for the next frame from its seed, so that each
of the 16 channels accumulates only while its pseudolite is on the air. Four
correlator lanes each serve four channels in turn, one channel per core cycle,
and at every slot end a channel's six sums move into a dump register. The
accumulation manager drains the dump registers into SRAM, and once a channel
has eight dumps in an epoch the loop processor sums them, runs the code and
carrier loops and writes the new NCO words back to the lane. It also writes a
four-word measurement record into a two-port FIFO, which the host drains over
SPI.

The pins, registers and bit-exact behaviour are specified in the Lensing-PLR
interface, which this plan does not repeat. The chip is one flat level,
``plr_chip``, holding the 64-pad ring and ``plr_core``. No part of this plan
has been through synthesis or layout yet, so every size, delay and power figure
below is an estimate unless it names the run that made it.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Contents
   * - ``clk``
     - ``clk``
     - 7.518 ns (133 MHz)
     - everything not listed below
   * - ``smp_clk``
     - ``smp_clk``
     - 30.075 ns (33.25 MHz), forwarded with the data
     - write side of the input FIFO, ``agc_gain`` and ``epoch`` output
       registers
   * - ``spi_sck``
     - ``spi_sck``
     - 50 ns or more, runs only inside a transfer
     - SPI shift register and command, read port of the measurement FIFO
   * - ``scan_clk``
     - ``clk``
     - 40 ns (25 MHz), scan shift and capture only
     - every register

The three functional clocks are asynchronous to each other. The core clock is
four times the sample rate, but it comes from the ADC's reference along another
path, so we assume no phase relation.

There are three modes. In ``func`` both ``test_mode`` and ``scan_en`` are 0. In
``shift`` both are 1, and the clock muxes (``plr_clock_mux``) inside
``plr_clk_rst`` feed ``clk`` into the sample and SPI trees (``smp_clk_g`` and
``spi_sck_g``), so all four chains shift on ``scan_clk``. Every clock gate is a
``plr_clock_gate`` with its test enable on ``scan_en``. In ``shift``,
``test_mode`` also bypasses the reset synchronizers, masks every reset except
``rst_n`` and holds ``agc_gain``, ``epoch``, ``spi_miso`` and ``irq`` at their
reset values. Every chain starts and ends on registers of the core clock tree.
The four chains are stitched on the final placement, row by row in 40 um
strips that alternate direction, so a hop is about 16 um (median) and scan
wiring takes about 0.26 m. A lockup latch sits wherever a chain passes from
one clock tree to another, and the sample and SPI registers ride in the
middle of chains. In ``capture``, which release 1.2 adds, ``test_mode`` stays
at 1 and ``scan_en`` is 0 for the one clock pulse that captures a scan
pattern (Scan capture, below).

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - samples, ``smp_clk``
     - ``clk``
     - asynchronous FIFO of 8 entries by 12 bits, Gray pointers through
       ``plr_sync``
   * - epoch start, ``clk``
     - ``smp_clk``
     - toggle and ``plr_sync``, then the output register
   * - AGC gain word, ``clk``
     - ``smp_clk``
     - word held in ``clk``, qualified by a synchronized toggle
   * - register request, ``spi_sck``
     - ``clk``
     - ``req_toggle`` through ``plr_sync``, address and data held
   * - register response, ``clk``
     - ``spi_sck``
     - ``ack_toggle`` through ``plr_sync``, ``rdata`` held
   * - measurement FIFO, ``clk``
     - ``spi_sck``
     - two-port SRAM, Gray write pointer through ``plr_sync``
   * - measurement FIFO read pointer, ``spi_sck``
     - ``clk``
     - Gray pointer through ``plr_sync``, not taken while ``core_clear`` is
       set (from release 1.5)
   * - core reset, ``clk``
     - ``spi_sck``
     - ``core_clear`` through ``plr_sync`` in the FIFO's read side
   * - ``rst_n``
     - ``clk``, ``smp_clk``
     - ``plr_reset_sync``, asynchronous assertion, release after two flops
   * - SPI reset release, ``clk``
     - ``spi_sck``
     - static (``spi_en``), changes only while ``spi_cs_n`` is high

Because ``spi_sck`` runs only inside a transfer, anything synchronized into the
SPI domain moves only on SCK edges. This is why a read has eight turnaround
clocks after its command byte. Both ends of every crossing are reset by
``rst_n`` alone. A toggle receiver whose own domain is reset alone loads the
synchronized value instead of clearing, so it never reports a false event.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Signal
     - Clears
     - Keeps
   * - chip
     - ``rst_n``, giving ``clk_rst_n`` and ``smp_rst_n``
     - everything, and sets ``CTRL.CORE_RESET``
     - nothing
   * - core
     - ``CTRL.CORE_RESET``, giving ``core_clear``
     - lanes, time base, scheduler, accumulation manager, loop processor, the
       256 accumulation and 16 loop-state valid bits. Measurement writes stop
       and the FIFO's read side flushes itself.
     - registers, hop table, crossings, AGC
   * - sample path
     - ``CTRL.SAMPLE_RESET``, giving ``sample_clear``
     - AGC. Popped samples are dropped and counted.
     - time base, NCOs and loops, which run on zero samples with accumulation
       gated off
   * - SPI frame
     - ``spi_cs_n`` high, giving ``spi_frame_rst_n``
     - bit counter, command, shift register
     - everything else
   * - SPI domain
     - ``spi_rst_n`` (``spi_en``)
     - the whole SPI domain, FIFO read pointer included
     - nothing

The SPI domain has no free-running clock and so no synchronizer of its own.
Instead ``spi_en``, a ``clk`` register cleared by ``clk_rst_n``, is set once
the synchronized ``spi_cs_n`` has been seen high, and it is the SPI domain's
reset. A ``rst_n`` release in the middle of a SPI frame therefore takes effect
at the next frame, and bits of the current word are never decoded as a command.

The core reset flushes the measurement FIFO from the read side. In the first
SPI frame that sees the synchronized ``core_clear``, the read pointer is set to
the synchronized write pointer, so no stale word is sent. That jump changes
several Gray bits at once, which a two-flop synchronizer per bit may capture
half done. From release 1.5, the ``clk`` side therefore decodes its own Gray
write pointer in place of the synchronized read pointer while ``core_clear``
is set. The level reads 0, the empty status, within four core cycles of the
core reset, and the synchronized pointer is taken again only once the
reset is cleared, at least one SPI word after the flush. Release 1.4 and
earlier could show a wrong level and raise ``irq`` for one core cycle when
the pointer's bits reached the synchronizer apart. No result depends on
SRAM contents after a reset, because each loop-state entry and each
accumulation entry has a valid bit in flip-flops and a channel's first update
uses the host's initial values. The minimum length of each reset and the first
access after it are given in the Lensing-PLR interface.

Scan capture
~~~~~~~~~~~~

Releases 1.0 and 1.1 sign off ``func`` and ``shift`` only. Release 1.2 adds
``capture``, the capture pulse of a stuck-at scan pattern. ``test_mode`` and
``rst_n`` are held at 1 as in ``shift``, ``scan_en`` is 0, and the tester gives
one pulse of ``scan_clk`` on the ``clk`` pin. The sample and SPI domains are
clocked from ``clk`` through their clock muxes, so each path between the three
functional trees is an ordinary single-clock path, and the clock gates follow
their functional enables.

The pulse keeps the shift period of 40 ns, so a pattern runs on one tester
clock at one rate. The scan flops' functional data pins are already timed at
that period in ``shift``, because their setup and hold checks carry no
scan-enable condition. What ``capture`` adds is ``scan_en`` itself, the clock
gates' functional enables and the paths that the case value of ``scan_en``
switches off in ``shift``. Every port except ``scan_en`` keeps the budget of
``shift``, which is 30% of the period (12 ns) each way, with the
``sg13g2_IOPadOut16mA`` model as driver and 10 pF on every output.

``scan_en`` cannot keep a clocked budget. With a minimum input delay of 0 it
would need a hold delay of about the core tree's insertion delay at each of
the 13,739 scan enables and 101 clock-gate test enables. It would also make
every register a port register of one pad, to be held within the port skew
window across three clock trees that stay as release 1.1 built them. Instead
the tester moves ``scan_en`` only in a window that starts 12 ns after a rising
edge of ``clk`` at the pad and ends 12 ns before the next, 30% of the period
on each side. ``scan_en`` is then timed like ``rst_n`` in ``func``, as a bounded
input. Its input delay is the port budget of 12 ns, and a maximum delay of
24 ns from the clock edge, with the clock latency ignored, runs to every scan
enable and clock-gate test enable (the ``SCE`` pins). That leaves 12 ns from
the pad to the pin. There is no hold check, and the window gives both bounds:

- A change at 28 ns, the latest in the window, reaches every enable by 40 ns,
  the next edge at the pad. The clock's own insertion delay (mean 1.0 ns at
  the fast corner to 2.5 ns at the slow corner) adds margin on top.
- A change at 12 ns, the earliest, arrives long after the previous edge's
  insertion delay plus hold time, at most 2.7 ns together, so a hold check
  would add nothing.

The protocol is given to the test engineer in the Lensing-PLR integration
notes (Test mode and scan) and asserted in the capture simulation. In
``capture`` the sign-off's crossing search finds one crossing, from
``spi_cs_n``. It is a pattern input timed on ``scan_clk`` there, but it still
reaches the two-flop SPI select synchronizer in ``clk``, so it has a crossing
entry of its own.

Timed on release 1.1's routed database before any fix, ``capture`` met at
every corner and in every class of check (the run record of the first capture
timing). The worst hold was 0.062 ns at the fast corner, on a scan path and
the same as in ``shift``, and the worst setup 6.694 ns at the slow corner, on
the ``scan_en`` bound. No cell was changed, so release 1.2 is release 1.1's
layout with the third mode signed off.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module, instance
     - SRAM
     - Work
   * - clocks and resets
     - ``plr_clk_rst``, ``u_clk_rst``
     - none
     - reset synchronizers, ``spi_en``, test clock muxes
   * - sample interface
     - ``plr_sample_if``, ``u_sample_if``
     - none
     - input FIFO, sample cadence, AGC, ``epoch`` and ``agc_gain`` outputs
   * - hop scheduler
     - ``plr_hop_sched``, ``u_hop_sched``, holding ``plr_timebase``
       ``u_timebase``
     - one 256x32
     - time base, burst slots, per-channel strobes to the lanes
   * - correlator lanes
     - ``plr_lane``, ``g_lane[0..3].u_lane``
     - none
     - NCOs, code generators, early, prompt and late accumulation
   * - accumulation manager
     - ``plr_accum_mgr``, ``u_accum_mgr``
     - three 256x48
     - drains dump registers, serves the loop processor's reads
   * - loop processor
     - ``plr_loop``, ``u_loop``
     - two 64x64
     - discriminators, loop filters, NCO updates, records
   * - measurement FIFO
     - ``plr_meas_fifo``, ``u_meas_fifo``
     - one two-port 256x32
     - record storage from ``clk`` to ``spi_sck``
   * - SPI and registers
     - ``plr_spi``, ``u_spi`` and ``plr_regs``, ``u_regs``
     - none
     - SPI frames, register file, counters, ``irq``

Time base
~~~~~~~~~

``plr_sample_if`` pops a sample whenever the input FIFO holds one and the last
pop was at least four ``clk`` cycles earlier, and it marks the pop with
``tick``. Since 4 x 7.518 ns is 30.072 ns against a sample period of 30.075 ns,
pops follow the FIFO level rather than a fixed count, and the FIFO never fills.
``plr_timebase`` counts samples within a slot and slots within a frame, and a
32-bit frame number counts frames. Its counters hold the position of the next
sample. Every channel's gate is therefore registered before its sample
arrives, and the strobes to the lanes (``smp_valid``, ``gate``, ``dump``,
``meas`` and ``start``) leave registers in the cycle after ``tick``.

All settings (slot and frame length, all-slot mode, enables, ungated bits,
pending ``CH_START`` bits and a pending frame number) are latched together at
the start of the frame that precedes an epoch start. The scheduler computes the
next frame's burst slots with them, and they apply together at the epoch start.
``SAMPLE_CORR`` lengthens or shortens the last slot of a frame by -512 to 511
samples and returns to 0, which lets the host align the frame to the
transmitters and follow the drift between references. A 1 ppm offset moves the
gates by 33 samples a second, so without it a 1,024-sample slot is missed after
about 31 s.

Hop scheduler
~~~~~~~~~~~~~

During frame F the scheduler reads each enabled channel's seed from the hop
table and computes its burst slot for frame F+1 into a second bank, which
becomes current at the frame start. A channel needs five table reads (its seed
and one word per mixing round) and a modulo of the result, a few hundred
cycles for all 16 channels against the 32,768 cycles of the shortest frame. The
time base starts only after frame 0's burst slots are in. A host access to the
hop table goes first and delays a scheduler read by one cycle.

Lanes
~~~~~

A lane runs four stages. The phase counter names the channel in each stage,
so lane L serves channels 4L to 4L+3 in cycles 0 to 3 after ``smp_valid``, and
16 channels are updated per sample.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - L0
     - select the channel's state, registered slot gate
   * - L1
     - carrier NCO step and sine and cosine table, code NCO step, chip
       advance, early, prompt and late chips at half-chip spacing
   * - L2
     - carrier wipe-off, 6-bit samples by 3-bit table values
   * - L3
     - six 24-bit saturating accumulations. At a slot end the sums move into
       the channel's 144-bit dump register and the accumulators restart.

A channel comes back to its lane every fourth cycle, so a read-modify-write of
its state that spans at most four stages needs no bypass. On the sample that
ends a channel's eighth dump of an epoch (``meas``), the lane latches the code
and carrier phase into ``meas_code`` and ``meas_carr``. That sample is the
record's measurement time. Reading the running NCO when the record is written
instead would put 49 to 784 cycles between channels in all-slot operation,
which is 184 samples or about 1.7 km. A ``start`` bit clears the channel's
accumulators, its pending dump and any pending loop update.

Accumulation manager
~~~~~~~~~~~~~~~~~~~~

The manager drains ``dump_pending`` registers, lowest channel first, and raises
``epoch_done`` when an index-7 dump is written. The SRAMs are single-port. The
loop processor's reads have priority, since a dump register holds its sums
until the channel's next slot end, at least 4,096 cycles later. If all 16
channels dump at one slot end, draining them takes 16 cycles. ``rd_valid``
comes exactly two cycles after ``rd_req``, and a read clears the entry's valid
bit. A ``start`` clears the channel's valid bits in both buffers and drops a
dump of that channel in the same cycle.

Loop processor
~~~~~~~~~~~~~~

The loop processor takes one channel at a time, in the order of ``epoch_done``.
The budget below counts from the cycle in which the lane writes the channel's
eighth dump register (cycle 0) and assumes no other channel is queued.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - dump register to SRAM
     - 1 to 3
   * - eight entry reads, each captured at the macro, and the sum. Loop state
       read in parallel.
     - 4 to 14
   * - envelopes, early-minus-late and Costas discriminators, two 24-bit
       divisions side by side
     - 15 to 30
   * - carrier and code loop filters with carrier aiding, renormalization
     - 31 to 38
   * - frequency words and carrier step to the lane, taken at its next visit
       to the channel (``upd_applied``)
     - 39 to 45
   * - loop-state write and record write into the FIFO
     - 46 to 49

The lane applies the update by cycle 45, against the specification's limit of
56, which leaves 11 cycles for the wiring and capture stages that layout may
add. ``PERF_LOOP_LAT`` reports the measured figure. Sixteen channels take
16 x 49 = 784 cycles, under 3% of the shortest epoch (8 slots of 1,024 samples,
32,768 cycles).

Measurement FIFO and SPI
~~~~~~~~~~~~~~~~~~~~~~~~

Each reported epoch a channel writes a record of four words, and only when
``free4`` shows four free entries. Otherwise the whole record is dropped and
counted. The SPI side runs in mode 0 at up to 20 MHz. The FIFO's read pointer
advances on the SCK edge at which the host samples bit 0 of a word, and the
next word is prefetched for that edge. A frame cut before it leaves the word in
the FIFO, so the next frame sends it again.

The peak workload (16 channels, all-slot, 1,024-sample slots) gives 64 words
per epoch of 8,192 samples, which is 246.4 us. A frame of one command byte,
eight turnaround clocks and 64 words takes 8 + 8 + 64 x 32 = 2,064 SCK
periods, or 103.2 us at 20 MHz. The host keeps up at any SCK of
2,064 / 246.4 us = 8.4 MHz or more. The FIFO's 256 words hold four epochs of
records, so a host can leave it undrained for up to three epochs (739 us)
and lose nothing. Slower hosts set ``DECIM``.

Memory map
----------

Every macro sits behind a wrapper that ties its BIST inputs off and its
``A_DLY`` (and ``B_DLY``) to 1, and every SRAM output is captured in a register
of the owning unit with no logic ahead of it. Sizes are those of the kit's LEF.

.. list-table::
   :header-rows: 1

   * - Memory
     - Wrapper, instance
     - Macro
     - Size (um)
   * - hop table
     - ``plr_sram_256x32``, ``u_hop_sched.u_sram``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
   * - partial accumulations
     - ``plr_sram_256x48``, ``u_accum_mgr.u_sram0`` to ``u_sram2``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``, three
     - 596.48 x 118.78
   * - loop state
     - ``plr_sram_64x64``, ``u_loop.u_sram_a`` and ``u_sram_b``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``, two
     - 784.48 x 64.36
   * - measurement FIFO
     - ``plr_sram_2p_256x32``, ``u_meas_fifo.u_sram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97

.. list-table::
   :header-rows: 1

   * - Memory
     - Address
     - Layout
   * - hop table
     - 8-bit word
     - words 0 to 15 hold the seeds of channels 0 to 15, words 128 to 255
       hold the mixing table (``T[k]`` at 128 + k), words 16 to 127 are unused
   * - partial accumulations
     - ``{buf, ch[3:0], idx[2:0]}``
     - one 144-bit entry ``{IE, QE, IP, QP, IL, QL}`` across the three macros:
       ``u_sram0`` holds ``{IE, QE}`` (bits 143 to 96), ``u_sram1`` ``{IP, QP}``
       (95 to 48), ``u_sram2`` ``{IL, QL}`` (47 to 0)
   * - loop state
     - ``{ch[3:0], word[1:0]}``
     - four 128-bit words per channel, ``u_sram_a`` holding bits 127 to 64 and
       ``u_sram_b`` bits 63 to 0 at the same address
   * - measurement FIFO
     - 8-bit word, 9-bit Gray pointers
     - 256 words of records, written on ``clk`` and read on ``spi_sck_g``

Sizing
------

``LANES`` is 4. The throughput target is 16 channel updates per sample, and a
lane updates one channel per cycle in four cycles per sample, so 16 / 4 gives
four lanes. Three lanes would update only 12 channels and leave four channels
of the memories unserved under the peak workload. If synthesis comes out well
above the planned count, the planned size is corrected and the channel count
stays.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Planned cells
     - First synthesis
   * - correlator lanes with channel state
     - ``plr_lane`` x 4
     - 18,000
     - 23,907
   * - loop processor
     - ``plr_loop``
     - 5,000
     - 9,905
   * - hop scheduler and time base
     - ``plr_hop_sched``, ``plr_timebase``
     - 2,500
     - 3,039
   * - accumulation manager
     - ``plr_accum_mgr``
     - 2,500
     - 4,172
   * - sample path, SPI, registers, FIFO control, clocks and resets
     - ``plr_sample_if``, ``plr_spi``, ``plr_regs``, ``plr_meas_fifo``,
       ``plr_clk_rst``
     - 3,000
     - 9,509
   * - total
     -
     - 31,000
     - 50,548

The first synthesis (slow corner, registers kept by name, commit 6e9a16e)
gave 50,548 cells, 13,609 of them registers, and 1.215 mm2 of cell area, so the
planned size is corrected to 50,500 cells. The lanes hold about 590 bits per
channel (four 32-bit NCO words, 144 bits of accumulators, a 144-bit dump
register, the latched phases and a pending update), and the registers' 1,184
bits of per-channel settings with their load muxes make up most of the
peripheral units' 9,509 cells. The top, ``plr_chip``, adds 16 cells and the 64
pads. Synthesis settings alone move the count by a large share, which is why
the specification's limit is set at twice the first estimate. The function is
the one specified, with nothing added to reach a size and nothing cut.

Floorplan
---------

Die and core
~~~~~~~~~~~~

The core is square and sized for 53% utilization, counted as standard-cell
plus macro area over core area on the scan-inserted netlist. The macros take

  49,488 + 3 x 70,850 + 2 x 50,489 + 96,267 um2 = 0.459 mm2

and with an estimated 0.85 mm2 of cells the core area is
(0.85 + 0.459) / 0.53 = 2.47 mm2, a square of about 1,572 um. Around it sit
40 um for the core ring, 180 um of pad and 140 um of bond pad and seal ring
offset, 360 um a side. Both are rounded up to whole rows and sites (a
30.24 um grid), giving a core of 1,572.5 um, a margin of 362.9 um and a die of
2,298 um (estimate). Sixteen pads of 80 um and two corner cells of 180 um need
only 2 x 140 + 2 x 180 + 16 x 80 = 1,920 um, so the core sets the die and the
pads are spread at a pitch of about (2,298 - 640) / 16 = 104 um. The outline
is fixed at RTL freeze from the measured netlist.

The RTL is frozen at commit 890daa2. Its scan-inserted netlist has 1.228 mm2
of cells (51,412 at synthesis), and the floorplan script gives a core of
1,784.16 um and a die of 2,509.92 um, at 53.0% utilization. This is the frozen
outline. Any later RTL change needs a reason from a report, a review or a
failing test, and is recorded with it.

Pad ring
~~~~~~~~

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, since every
output drives a 10 pF board load. Slots are counted from the corner named.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
   * - west, from south
     - ``smp_i[0]`` to ``smp_i[5]``, ``smp_q[0]`` to ``smp_q[5]``, VDD, VSS,
       IOVDD, IOVSS
   * - south, from west
     - ``clk``, ``smp_clk``, IOVDD, IOVSS, ``agc_gain[0]`` to
       ``agc_gain[2]``, VDD, VSS, ``agc_gain[3]`` to ``agc_gain[5]``, IOVDD,
       IOVSS, VDD, VSS
   * - north, from west
     - IOVDD, IOVSS, VDD, ``rst_n``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``,
       ``spi_miso``, ``irq``, VSS, IOVDD, IOVSS, VDD, VSS, IOVDD, IOVSS
   * - east, from south
     - ``epoch``, IOVDD, IOVSS, ``test_mode``, ``scan_en``, ``scan_in[0]`` to
       ``scan_in[3]``, VDD, VSS, ``scan_out[0]`` to ``scan_out[3]``, IOVSS

That is 37 signal pads, six VDD and six VSS core supply pads and 15 I/O supply
pads. The sample data take the lower west slots, toward the input FIFO in the
southwest corner, and ``clk`` takes the south slot next to that corner. The
four SPI pads take north slots 5 to 8, about 420 to 735 um from the core's west
edge at the estimated outline, which is over the gap between the hop table and
loop state A. Their nets can then run straight down, since the vertical signal
layers (Metal2 and Metal4) are blocked over the SRAMs.

Macros
~~~~~~

Every SRAM is placed unrotated (R0, or MX for the south row) so that the
horizontal Metal5 straps cross its vertical Metal4 supply pins. Positions are
lower-left corners from the core's lower-left corner, for a core of side C,
and are snapped inward to the 0.48 um sites and 3.78 um rows.

.. list-table::
   :header-rows: 1

   * - Macro
     - x
     - y
     - Orientation, pins facing
     - At C = 1,572
   * - hop table
     - 0
     - C - 118.78
     - R0, south
     - 0, 1,453.2
   * - loop state A
     - C - 784.48
     - C - 64.36
     - R0, south
     - 787.5, 1,507.6
   * - loop state B
     - C - 784.48
     - C - 208.72
     - R0, south
     - 787.5, 1,363.3
   * - measurement FIFO
     - C - 702.83
     - C - 425.69
     - R0, south
     - 869.2, 1,146.8
   * - partial accumulation 0
     - C - 1,232.96
     - 0
     - MX, north
     - 339.0, 0
   * - partial accumulation 1
     - C - 596.48
     - 0
     - MX, north
     - 975.5, 0
   * - partial accumulation 2
     - C - 914.72
     - 278.78
     - R0, south
     - 657.3, 278.8

Accumulation 0 and 1 sit 40 um apart on the south edge, with accumulation 2
centred over their gap and 160 um above them. The south row spans 1,233 um from
the east edge and the southwest corner region needs 250 um, so these positions
hold for any core of 1,483 um or more. That is 53% utilization with 17% less
cell area than estimated. Between the hop table and loop state A the north
edge keeps C - 1,201 um free, 371 um at the estimated outline.

The measurement FIFO was first placed flush east with its bottom edge at 0.44
of the core height. At that height its 703 um closed Metal2 and Metal4 over
40% of the width of the band that carries all traffic between the northern
units (loop processor, registers, scheduler) and the southern ones (lanes,
accumulation manager), and global routing stayed 58,000 tracks over capacity.
It now stands under loop state B as B stands under A, with an 80 um channel
and B's south halo at 10 um, which left 2,580 tracks over at global route and
a clean detailed route (see the run record of the first routes). The FIFO's
position in the table above is the one now used, and the remaining figures
are for the first outline's estimate.

Channels and halos
~~~~~~~~~~~~~~~~~~

Two channels carry the pins of stacked macros. The 80 um channel between loop
state A and B holds A's capture and launch registers and opens west into the
north gap. The 160 um channel between the south row and accumulation 2 holds
the accumulation manager's SRAM registers for all three slices and opens at
both ends. In these channels the halo on a macro's pin side is 10 um, so
registers sit next to the pins, and every other halo is 40 um. Placement is
blocked in halos. The A and B channel keeps 30 um of rows (80 um less A's
10 um and B's 40 um halo), about 23,500 um2, where A's 137 registers and their
hold delay cells need about 12,000 um2. What does not fit goes west into the
north gap.

The channel between loop state B and the FIFO carries only B's pins, and B
holds one bit. Left open, it took 219 lane cells on the frozen netlist's
first route, and their wires had to leave through its west end: one lane
register's output ran 3.9 mm to loads 0.27 mm away and set the worst lane
path (-0.47 ns). The channel is therefore a soft blockage, which global
placement leaves empty and repair buffers may still use.

The SRAMs' slow-corner hold times reach 1.08 ns on data and 0.85 ns on
address. With a register clock-to-output of 0.39 ns, 50 ps of hold uncertainty
and up to 0.3 ns of SRAM clock lateness, a data input needs about 1.0 ns of
added delay and an address input 0.8 ns. That is two ``sg13g2_dlygate4sd3_1``
cells (about 0.66 ns each) on every input. The seven
macros have 418 driven inputs (43 on the hop table, 59 on each accumulation
slice, 73 on each loop-state macro and 52 on the FIFO's two ports), so about
840 delay cells and 14,000 um2, most of them in the two channels. We budget
1,000 cells (estimate).

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Reason
   * - southwest corner, west of the south row, up to about 600 um
     - ``u_clk_rst``, ``u_sample_if``, clock entry
     - beside the ``clk``, ``smp_clk`` and sample data pads
   * - centre and west
     - ``g_lane[0..3].u_lane``
     - fed by samples from the southwest and gates from the northwest
   * - south channel and around it
     - ``u_accum_mgr``
     - under the lanes, next to its three macros
   * - northwest, under the hop table
     - ``u_hop_sched``
     - beside its SRAM and the lanes that it gates
   * - northeast, west of and under the stacked loop state and FIFO macros
     - ``u_loop``
     - record writes go straight across into the FIFO
   * - under the FIFO
     - ``u_spi``, ``u_regs``, ``u_meas_fifo`` control
     - SPI nets come down from the north pads at 50 ns timing

Clock structure
---------------

The core clock enters at the first south pad, next to the southwest corner, and
runs to a root at the core centre on a trunk on Metal5 (horizontal) and
TopMetal1 (vertical) with double width and double spacing. From the pad to the
centre of a 1,572 um core the trunk is 826 um north and 774 um east, 1.6 mm of
route for 1.1 mm of diagonal. The root drives the lanes' tree and separate
branches to the seven SRAM clock pins on ``clk`` (six single-port macros and
the FIFO's write port). Each branch arrives within 0.3 ns of the registers that
capture that macro's outputs, because the slow-corner clock-to-output of
5.1 to 5.6 ns leaves about 1.5 ns of the period for the capture route, setup
and that skew. The targets are an insertion delay of at most 3.5 ns from the
pad and a skew of at most 0.6 ns at the slow corner.

The trunk's wire adds little delay. Double width is 3.28 um on TopMetal1
(0.0064 ohm/um) and 0.40 um on Metal5 (0.26 ohm/um). Taking the LEF's plate and
fringe capacitance and doubling it for coupling gives 0.24 and 0.18 fF/um, so
the trunk carries about 0.34 pF and its Elmore delay is about 20 ps. Its delay
is set by the drivers.

.. list-table::
   :header-rows: 1

   * - Stage, slow corner
     - Delay (ns, estimate)
   * - pad input cell into the trunk driver
     - 0.15 to 0.20
   * - trunk driver and 1.6 mm of trunk (0.36 pF)
     - 0.25 to 0.35
   * - root buffer
     - 0.20 to 0.30
   * - three tree levels to about 600 leaf drivers
     - 0.70 to 1.00
   * - clock gate (``sg13g2_slgcp_1``)
     - 0.35 to 0.45
   * - leaf driver and wire
     - 0.25 to 0.40
   * - total, with 5% OCV
     - 2.0 to 2.8

That leaves at least 0.7 ns against the 3.5 ns target. The insertion delay
script measures it on the routed tree. The ``smp_clk`` tree is confined to the
southwest corner and the output registers, and the ``spi_sck`` tree to the area
under the FIFO.

Power grid
----------

A core ring on TopMetal1 (vertical sides) and TopMetal2 (horizontal sides),
10 um per net, joins the twelve core supply pads. TopMetal1 vertical and
TopMetal2 horizontal straps, 4 um wide with one VDD and one VSS strap every
75.6 um, cover the core. Over the cells, horizontal Metal5 straps 2 um wide
carry each net every 37.8 um, with VDD and VSS alternating 18.9 um apart. Each
lies midway between two Metal1 rails, so Metal1 and Metal5 never meet, and
Metal1, which follows the rows, reaches the vertical TopMetal1 straps through
via stacks where they cross.

Each SRAM, extended by 2 um on every side, gets a Metal5 grid of its own, 2 um
straps with each net every 12.6 um and VDD and VSS 6.3 um apart, across the
macro's upright Metal4 supply pins. The pitch is set by the shortest of those
pins, the 18.9 um ``VDDARRAY!`` pins of the 64x64 macros. Since 12.6 + 2 um is less
than 18.9 um, every such pin has a strap of its net across it wherever the
grid falls. The first VSS strap lies 3.15 um and the first VDD strap 9.45 um
above the macro's lower edge, so each loop state macro (64.36 um high) has
five straps of each net across it, the hop table and each accumulation macro
(118.78 um) nine of VDD and ten of VSS, and the FIFO (136.97 um) eleven of
each.

We derive the straps from two limits at 1.25 times the peak power: 2% static
drop per rail and 60% of the technology LEF's DC current limit. The first
estimate of the peak power is 35 to 60 mW. Taking 60 mW, 1.25 times is 75 mW,
or I = 62.5 mA per rail at 1.2 V and 10.4 mA per supply pad. The drop limit is
2% of 1.2 V, 24 mV per rail.

For the drop, a TopMetal1 strap fed at both ends and loaded evenly along the
core's side L drops I x Rs x (p / w) / 8 at its middle, where p / w is the
pitch over the width. With Rs = 0.021 ohm/sq and 8 mV given to the mesh, p / w
may be at most 48.8. We use 75.6 / 4 = 18.9, which drops 3.1 mV on TopMetal1
alone, or 4.7 mV if the lanes draw 1.5 times the average density at the
centre. TopMetal2 in parallel lowers both. The wider strap also leaves room
for a 2 x 2 array of TopVia2 cuts at every crossing.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Share (mV)
     - Estimate (mV)
   * - core ring, pad to strap end, 400 um at 8 mA on 10 um TopMetal2
     - 4
     - 2.3
   * - TopMetal1 and TopMetal2 mesh
     - 8
     - 3.1 to 4.7
   * - via stacks and Metal1 rails (0.44 um, 0.135 ohm/sq, 75.6 um apart)
     - 2
     - 0.1
   * - margin for the power estimate
     - 10
     -
   * - total per rail
     - 24
     - 5.5 to 7.1

For current density the LEF gives 15 mA/um on TopMetal1, 16 mA/um on
TopMetal2, 2 mA/um on Metal2 to Metal5, 1 mA/um on Metal1, and 0.4 mA a cut on
Via1 to Via4. At 60% of these:

.. list-table::
   :header-rows: 1

   * - Element
     - Current
     - Allowed
   * - TopMetal1 strap, 4 um, fed from one end (J x p x L)
     - 3.0 mA
     - 36 mA
   * - core ring, 10 um TopMetal2, at a pad
     - 10.4 mA
     - 96 mA
   * - Metal1 rail at a strap, twice the average density
     - 0.009 mA
     - 0.26 mA
   * - via stack at a rail, one Via1 cut
     - 0.018 mA
     - 0.24 mA
   * - Metal5 strap over an SRAM, 2 um
     - under 1 mA
     - 2.4 mA

No SRAM is accessed in more than 1% of cycles at the peak workload, so the
Metal5 straps carry little. Current density is far from its limit everywhere,
so the pitch is set by the drop and by the tracks left for the clock trunk. A
double-width TopMetal1 trunk needs 3.28 um plus 3.28 um of spacing each side,
9.84 um, and adjacent TopMetal1 straps are 33.8 um apart. On Metal5 the trunk
needs 0.40 + 2 x 0.42 = 1.24 um, against 18.9 - 2 = 16.9 um between adjacent
straps over the cells and 4.3 um over the SRAMs. With a 0.24 um spacing to a
wide strap, each strap closes about six of the 0.42 um Metal5 tracks, so the
straps take about 13% of that layer's horizontal tracks over the cells and
40% over the SRAMs. The
sign-off limit is 1.6% at the peak workload's measured power, which is 2% at
1.25 times that power, since static drop scales with current.

Spare cells
-----------

Releases 1.0 to 1.2 hold no spare cells, so a fix after the base layers are
made would need every mask again. Release 1.3 is a base-layer revision that
adds groups of spare cells to release 1.2's routed layout, which is release
1.1's, and changes nothing else. It is an ECO (``eco/eco3.tcl``), so every
release cell keeps its name, place and connections, the clock tree stays as
built and no timing is closed again. The next fix can then be metal-only.

Group
~~~~~

Each group holds 18 cells with every input tied low by the group's own tie
cell and every output left open.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use in a later ECO
   * - ``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - logic at drive 2
   * - ``sg13g2_a21oi_2``, ``sg13g2_mux2_2``
     - 1 each
     - logic at drive 2
   * - ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``
     - 1 each
     - logic, at drive 1 because the library has no drive-2 cell
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a new state bit, the resettable scan flop that the design uses
   * - ``sg13g2_buf_2``
     - 1
     - a new branch of a full clock leaf
   * - ``sg13g2_buf_2``
     - 2
     - a new branch of a full reset or ``scan_en`` net
   * - ``sg13g2_antennanp``
     - 1
     - antenna repair, which a metal-only change cannot otherwise add
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - the tie net of the group, and a constant 1 for an ECO

A group takes 290.3 um2. Clock leaves, reset nets and ``scan_en`` nets are all
built to the fanout limit of 8, so a new flop on a full net needs a buffer,
which a metal-only change cannot add. Every clock leaf of the release is
driven by a ``buf_2``, so the spare clock buffer is the same cell and adds the
same delay to the sinks moved onto it. The reset and ``scan_en`` leaves are
driven mostly by ``buf_1``, and their spares are ``buf_2`` for the longer wire. The tie-low cell drives 35 inputs
(the diode included). The fanout limit does not apply to a tie net, and the
tie cell has no capacitance limit. The tie nets run on Metal2 and Metal3, the
flow's lowest signal layers.

Names start with ``spare_`` and give the group's grid position, for example
``spare_x05_y06_nand2_1`` and the tie net ``spare_x05_y06_tie0``.

Grid
~~~~

The core is 1,784.16 um square. Groups stand on a grid of 12 by 12 points at a
pitch of 148.68 um, 144 points, each at the centre of its square. The stage
reads the whitespace from the filler cells of release 1.2's database and packs
the group into the free runs of the rows within 30 um east and west of the
point and 8 um north and south, widest cells first, each cell as close to the
point as it fits. A row away from the point costs four times its distance, so
the group keeps to few rows. A point that falls into a macro, its halo, a
macro-pin channel or the soft channel, or where the group does not fit, moves
to the nearest place within 50 um (on a 5 um lattice) where it fits outside
every zone, or it is dropped.

.. list-table::
   :header-rows: 1

   * - Grid points
     - Count
   * - kept at the point
     - 46
   * - moved, the group did not fit at the point (up to 29 um)
     - 55
   * - moved out of a macro halo (up to 36 um)
     - 4
   * - dropped inside a macro (``accum_0``, ``accum_1``, ``accum_2`` 4 each, ``meas_fifo`` 5, ``hop_table`` 3)
     - 20
   * - dropped in a macro halo
     - 9
   * - dropped in the accumulation channel
     - 4
   * - groups
     - 111

The loop state channel and the soft channel hold no grid point on this grid,
since the nearest row of points (at 1,924.02 and 2,072.70 um from the die
edge) falls into the halos of loop state B and loop state A. Whitespace in the
release is fragmented (runs of 17 um, the length of a spare flop, make up half
of it), so a group spreads over three or four rows and 30 to 60 um rather than
one or two rows.

That gives 1,998 cells and 32,224 um2. Utilization, cells and macros over the
core, rises from 57.2% to 58.2% (floorplan check on releases 1.2 and 1.3).

Reach
~~~~~

The floorplan check measures, on release 1.3's DEF, the largest Manhattan
distance from any logic cell outside the channels to the nearest group and to
the nearest spare flop, and the largest distance by route from a logic cell
inside a channel, around the macros, since no signal layer crosses them.

.. list-table::
   :header-rows: 1

   * - Reach
     - Measured
     - Held to
   * - logic cell outside the channels to the nearest group
     - 162.4 um
     - 165 um
   * - logic cell outside the channels to the nearest spare flop
     - 170.9 um
     - 175 um
   * - logic cell inside a channel to the nearest group, by route
     - 874.0 um
     - 875 um

The farthest cell outside the channels is a read data register of the
accumulation manager just east of the accumulation channel, whose own grid
points and those over ``accum_2`` are dropped. The farthest by route stands
at the east end of the loop state channel, which opens only to the west, so
its route runs about 780 um west along the channel to pass the macros. Half the grid
pitch in each direction would give 149 um, so the dropped points cost about
14 um of reach. Distances run from cell centre to the centre of the group.

The check fails where a later layout exceeds these figures or holds fewer than
111 groups (``eco/spare_settings.tcl``).

ECO wire delay
~~~~~~~~~~~~~~

A spare put into a path costs the old driver the added wire and the spare's
input, then the spare's own delay driving the wire back to the old load. We
take both wires at the reach, with Metal2's resistance and Metal3's
capacitance from the kit's wire values, an old drive-1 driver (``nand2_1`` or
``buf_1`` at 0.1 to 0.2 ns input slew) and 5 fF of load, and interpolate the
slow corner's Liberty tables (``scripts/spare_budget.py``, worst case shown).

.. list-table::
   :header-rows: 1

   * - Spare
     - 150 um (ns)
     - 300 um (ns)
     - 800 um (ns)
   * - ``inv_2``
     - 0.495
     - 0.909
     - 2.371
   * - ``nand2_2``
     - 0.566
     - 1.012
     - 2.608
   * - ``nor2_2``
     - 0.607
     - 1.063
     - 2.725
   * - ``a21oi_2``
     - 0.620
     - 1.082
     - 2.747
   * - ``mux2_2``
     - 0.715
     - 1.053
     - 2.287
   * - ``xor2_1``
     - 0.804
     - 1.360
     - 3.403
   * - ``o21ai_1``
     - 0.831
     - 1.457
     - 3.699
   * - ``nand2_1``, for comparison
     - 0.676
     - 1.212
     - 3.147

About 0.25 ns of each figure is the old driver's, whatever the spare, so drive
2 saves only 0.1 ns a gate over drive 1. Against the worst setup slack of each
unit at the slow corner (release 1.2's routed layout with its sign-off
parasitics, ``scripts/unit_slack.tcl``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst setup slack (ns)
   * - accumulation manager
     - 0.802
   * - measurement FIFO
     - 0.931
   * - loop processor
     - 0.998
   * - lanes
     - 1.070
   * - registers
     - 1.090
   * - hop scheduler with the time base
     - 1.190
   * - sample interface, clocks and resets, SPI
     - 2.24 and more

One drive-2 spare at 150 um fits the worst path of every unit. Two in series
fit none but the hop scheduler's, and only as inverters or NAND2 gates. The
drive-1 ``o21ai_1`` and ``xor2_1`` do not fit the accumulation manager's worst
path. From inside a channel (300 um and more) a spare fits only where the path
has over 1 ns to spare. Most paths have far more slack than their unit's
worst, but a later ECO times its own path before it is taped out.

Using a spare
~~~~~~~~~~~~~

A metal-only ECO changes only wires and vias. To use a logic spare, its inputs
are cut from the tie net where the Metal2 or Metal3 branch reaches them and
wired to the new signals, and its output is wired to the load. The tie-high
cell's open output gives a constant 1. A spare flop needs five connections:

- ``CLK`` to the nearest clock leaf of its domain with a free load, which the
  ECO 3 report lists for every group (core clock at most 123 um, median 6 um),
  or one sink of a full leaf moves onto the group's ``buf_8`` together with
  the new flop, and that leaf is timed again
- ``RESET_B`` to the nearest reset net with a free load (at most 134 um) or
  through a spare ``buf_4``
- ``SCE`` to the nearest ``scan_en`` net with a free load (at most 156 um) or
  through the other ``buf_4``
- ``SCD`` and ``Q`` into a chain between two neighbouring flops, which changes
  the chain's length and the test patterns
- ``D`` from the new logic

The sample and SPI clocks reach few groups closely (medians of 506 and 926 um),
so a new flop in those domains usually needs the spare clock buffer on a
moved sink. A new wire longer than the antenna rule allows gets the group's
diode on the gate that it drives.

Spare flops are held in reset with a constant clock and stand on no chain. The
floorplan check and the capture simulation skip only flops whose clock pin is
tied to a constant and report how many, so a spare that an ECO brings into
use must join a chain or those checks fail.

Cost
~~~~

The spares switch never, so they add only leakage. At the slow corner (125 C)
a group leaks 17.0 nW by the Liberty's average over input states and the 111
groups 1.89 uW, 2.5% of the standard cells' 76.3 uW there. At typical
they add 0.43 uW to the sign-off power check's 17.7 uW (2.4%). With every
input low they leak less than the average. The supply current of the spares'
leakage is 1.7 uA at 1.08 V, 0.003% of the peak workload's core current of
52 mA, so the drop and current density figures do not change measurably.

The figures in this section come from ``make eco3-plan`` and ``make
spare-budget`` at commit bdb4c23, and the reach from the floorplan check on
that commit's ECO 3 layout.

Metal-only change (release 1.4)
-------------------------------

Release 1.4 fixes two faults at the register port with release 1.3's spare
cells alone. No cell is added, removed, moved or resized, fillers included,
and only connections and the wires of the changed nets differ from release
1.3, whose base layers are taken as final.

.. list-table::
   :header-rows: 1

   * - Fault in release 1.3
     - Rule from release 1.4
   * - A drop in the cycle of a ``DROPS`` write is lost, because the clear has
       priority over both increments
     - The drop is counted, so the field restarts at 1, also from 0xFFFF,
       the rule that ``STATUS.OVERFLOW`` already follows
   * - ``ID`` reads 0x504C5201 in every release, so software cannot tell a
       part with release 1.0's ``PERF_LOOP_LAT`` fault from one without it
     - The low byte is the revision, 0x02 from release 1.4

Bits 1 to 15 of a ``DROPS`` field already clear in the write's cycle, so only
bit 0 changes. Its flop takes a spare MUX2 selected by the ``DROPS`` write
decode, with the old data net on one input and the drop strobe on the other.
The flops have no clock gate, so nothing else is needed. Each changed ``ID``
bit takes a MUX2 on the ``rdata`` flop's input, selected by the ID read decode
(the ``SERVE`` state with address 0x00). For bit 0 its other input stays on
the group's tie-low net. For bit 1 the decode net takes that input too, since
a MUX2 that passes its own select reads 1 whenever it is selected. A tie-high
cell that drives a pin for the first time would count as a new cell in the
frozen netlist. The netlist holds both decodes as
single nets, so no spare stands in series with another.

Spare picks
~~~~~~~~~~~

``eco/spare_picks.py`` chooses the spares once and writes them by instance
name into ``eco/eco4_picks.txt``, which the stage replays. It finds the nets
by simulating the netlist's logic over every state of the port registers, in
three random fills of the other registers, so that a rare state such as a
saturated count cannot make two nets look equal. For each register input it
takes the nearest group with a free MUX2, and among the equal copies of each
source net it takes one whose wiring today keeps to Metal1 to Metal3, since
the router routes a net whose pins change in whole. It then checks each
path's slow-corner slack against the spare's cost, 0.72 ns for a drive-2
spare 150 um away and more in proportion beyond that.

.. list-table::
   :header-rows: 1

   * - Change
     - Spare
     - Distance
     - Slack before
     - Cost
   * - ``DROPS.SAMPLES`` bit 0
     - ``spare_x03_y08_mux2``
     - 87 um
     - 3.72 ns
     - 0.72 ns
   * - ``DROPS.RECORDS`` bit 0
     - ``spare_x03_y09_mux2``
     - 150 um
     - 2.42 ns
     - 0.72 ns
   * - ``ID`` bit 0 reads 0
     - ``spare_x02_y09_mux2``
     - 211 um
     - 1.47 ns
     - 1.01 ns
   * - ``ID`` bit 1 reads 1
     - ``spare_x04_y08_mux2``
     - 262 um
     - 1.42 ns
     - 1.26 ns

Slack is at the register input, from release 1.3's routed layout with its
sign-off parasitics. Two nearer MUX2 are left out (``eco/spare_blocked.txt``):
the output of ``spare_x04_y09_mux2`` lies under held Metal2 wires, and the
rerouted tie net of group ``x03_y10`` came within 0.2 um of a held wire.

Metal
~~~~~

The stage routes only the 16 changed nets: four spare outputs, eight nets
that gain or lose a pin, and the tie-low nets of the four groups. Every other net's wires are held as special wiring during that route
and stay as they were. The changed nets route on Metal1 to Metal3, so the
change costs five masks (Metal1, Via1, Metal2, Via2, Metal3), and metal fill
is made again on those layers only. TopVia1 to TopMetal2 hold the grid's
upper mesh and the clock trunk and no changed net. Before it edits anything
the stage compares release 1.3's rebuilt DEF with a committed digest of its
182,615 cells (``eco/release13_cells.digest``) and stops when they differ.

Metal-only change (release 1.5)
-------------------------------

Release 1.5 mends the measurement FIFO's read pointer crossing (Clocks, modes
and resets, above) on release 1.4's layout, again with release 1.3's spare
cells alone and no cell added, removed, moved or resized. Each of the nine
synchronized Gray read pointer bits takes a spare MUX2 between its
synchronizer and the decode to binary, with the Gray write pointer's bit on
the other input and a copy of ``core_clear`` on the select. The synchronizer's
output keeps its scan connection. Muxing ahead of the decode keeps the long
spare wires off the decode's ripple of eight XOR2 gates, whose every tap feeds
a register.

``eco/spare_picks.py --release 1.5`` wrote ``eco/eco5_picks.txt`` from release
1.4's netlist and layout, with slow-corner slack from ``eco/metal_timing.tcl``
on release 1.4's database, which extracts its own parasitics. It takes the top
bit first, since its path runs through the whole decode. The select path runs
through the decode too, so each MUX2 takes its select from the earliest copy
of ``core_clear`` that a cell of drive 4 or more drives: ``net8813``
(``sg13g2_buf_4`` right after the register) for bits 8 to 5, ``net8827``
(``sg13g2_buf_8``) for bits 4 to 1 and ``net12537`` (``sg13g2_inv_4``) for
bit 0. A copy is a net reached from the
register through buffers and inverters only, since a gate whose other input
is low only in rare states looks equal over random register states. The flag
resets to 1, so its register holds the complement on the library's
reset-to-0 flop, and a MUX2 on a complement copy takes its data inputs
swapped. Such a strong net takes up to four spares and any other net two,
within the fanout limit of 8. Slack is the worst through the synchronizer's
output.

.. list-table::
   :header-rows: 1

   * - Read pointer bit
     - Spare
     - Distance
     - Slack before
     - Cost
   * - 8
     - ``spare_x03_y11_mux2``
     - 63 um
     - 4.24 ns
     - 0.72 ns
   * - 7
     - ``spare_x04_y11_mux2``
     - 114 um
     - 4.38 ns
     - 0.72 ns
   * - 6
     - ``spare_x04_y10_mux2``
     - 221 um
     - 4.71 ns
     - 1.06 ns
   * - 5
     - ``spare_x05_y11_mux2``
     - 273 um
     - 5.00 ns
     - 1.31 ns
   * - 4
     - ``spare_x02_y10_mux2``
     - 297 um
     - 5.25 ns
     - 1.43 ns
   * - 3
     - ``spare_x05_y10_mux2``
     - 366 um
     - 5.53 ns
     - 1.76 ns
   * - 2
     - ``spare_x01_y10_mux2``
     - 439 um
     - 5.78 ns
     - 2.11 ns
   * - 1
     - ``spare_x06_y11_mux2``
     - 456 um
     - 6.07 ns
     - 2.19 ns
   * - 0
     - ``spare_x05_y09_mux2``
     - 528 um
     - 6.34 ns
     - 2.53 ns

The stage routes the 39 changed nets on Metal1 to Metal3: nine spare outputs,
nine synchronized and nine write pointer bits, three ``core_clear`` copies and
the nine groups' tie-low nets. Four of them ran on Metal4 and Metal5 before:
read pointer bits 2 and 8, which also reach scan flops far away, and the
``core_clear`` copies ``net8813`` and ``net8827``, which feed the flag's
buffer tree. A net whose pins change is routed in whole, so those wires go,
and the mask list is every layer from Metal1 to Metal5 with Via1 to Via4. TopVia1 to
TopMetal2 do not change. The stage checks release 1.4's rebuilt DEF against
``eco/release14_cells.digest``, whose cells equal release 1.3's.

Sign-off
--------

One level, ``plr_chip``, in modes ``func`` and ``shift``, and from release 1.2
also ``capture``, at the kit's slow
(1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, SRAM views at
-55 C) corners, with extracted parasitics and 5% OCV. Setup is met at the slow
corner and hold at every corner. Setup uncertainty is 3% of each period and
hold uncertainty 50 ps.

From release 1.3 the sign-off also holds ports, pins, pin order, outline,
placement, clock tree and logic to release 1.2's final layout, except the
spare flops, which it counts as added. The ECO's goals bound the cells added
and removed and the nets rerouted.
Release 1.4 is held to release 1.3's final layout in ports, pins, pin order,
outline, placement, clock tree, base layers and the layers TopVia1 to
TopMetal2, but not in logic, since its function changes. Its locked limits
hold cells added, removed, moved and resized at 0 and the capture setup slack
at 0 or more, and its goal holds the nets rerouted to the 16 changed nets.
Release 1.5 is held the same way to release 1.4's final layout, with release
1.4's limits, and its goal holds the nets rerouted to its 39 changed nets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, in ``func`` unless named
   * - ``smp_i*``, ``smp_q*``
     - ``smp_clk``
     - input delay 13.5 ns max, 0 min
   * - ``agc_gain*``, ``epoch``
     - ``smp_clk``
     - output delay 12 ns max, 0 min, 10 pF
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sck`` rising
     - input delay 20 ns max, 0 min
   * - ``spi_miso``
     - ``spi_sck`` rising
     - output delay 25 ns max, 0 min, 10 pF
   * - ``rst_n``, ``irq``
     - none
     - asynchronous, bounded by a maximum delay
   * - scan ports in ``shift``, any other port
     - its clock
     - 30% of the period each way, 10 pF
   * - ``scan_en`` in ``capture``
     - ``scan_clk``
     - input delay 12 ns, then 12 ns from the pad to every ``SCE`` pin, no
       hold check

The output pads' own capacitance limit (2.1 pF at the slow corner) is below any
board load, so their outside pins are held to the range of their Liberty tables
for the 10 pF load. The workload run drives the peak workload with the sample
period exactly four core periods and reports cycles per sample (at most 4.0),
channel updates per sample (at least 16) and the uncontended NCO update latency
(at most 56 cycles), with no sample dropped. Its activity sets the power for the
IR analysis. Bring-up, programming and the final drain are not the peak workload,
so the run also prints ``tracking_start_ns`` (at least 400 samples into epoch 1, once every
channel has taken its first loop update) and ``tracking_end_ns`` (the last sample
of the run, before the drain), and the power window should be set to that span.
Utilization and the floorplan rules are held by the floorplan
check, insertion delay and skew by the insertion delay script, and the scan
chains by the scan shift simulation. From release 1.2 the capture simulation
loads every chain with pseudorandom patterns, applies one capture pulse with
the routed delays (SDF at the fast corner) and compares every flop with the
RTL's next state from the same loaded state.
