Lensing-PLR design review
=========================

Before design work the plan was taken through concrete cases: area and pin
counts against the floorplan, timing budgets across clock boundaries and
corners, the clock and power plans, and the design's own hazards. Each row
below is a case that failed, with the fix now in the plan or the Lensing-PLR
interface and the run that covers it. Rows 23 to 27 come from a second reading
of the plan, and row 28 from the first routes. A row marked open has no covering run yet.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With the lane count chosen to land nearest 31,000 cells, four lanes
       that synthesize 7% over (33,500 cells) become three. That gives 12
       channel updates per sample against 16, and four of the 16 channels that
       the memories hold are never served.
     - serious
     - ``LANES`` is fixed at 4. An overrun corrects the planned size, never the
       channel count.
     - workload (channel updates per sample at least 16)
   * - 2
     - In all-slot operation with a 16-slot frame a channel dumps 16 times a
       frame. The 3-bit dump index wraps, slot 8 overwrites slot 0 and the
       loop sums the wrong eight slots. A four-frame epoch in hopping
       operation sums four stale entries.
     - serious
     - An epoch is exactly eight dumps of every channel, eight frames when
       hopping and eight slots in all-slot operation. The dump index and
       buffer bit come from the time base.
     - workload, hop
   * - 3
     - With 512-sample slots in all-slot operation, 64 words arrive every
       123 us and need 16.8 MHz of sustained SCK. At 10 MHz the FIFO
       overflows within 1.2 ms.
     - serious
     - Slots are at least 1,024 samples (64 words every 246 us, drained at
       8.4 MHz or more), and ``DECIM`` thins the records for slower hosts.
     - workload
   * - 4
     - A FIFO with two free entries stores half a record, and every later
       record is read two words out of step. A word cut off by ``spi_cs_n``
       after 20 bits is lost.
     - serious
     - A record is written only when four entries are free, otherwise it is
       dropped whole and counted. A cut word stays in the FIFO and is sent
       again. Word 0 carries a marker, the channel, the epoch count and a
       start flag.
     - fifo
   * - 5
     - SRAMs start with random contents in gate-level runs, so the first
       update after ``rst_n`` reads random loop integrators. After a core
       reset the loop carries on from old state while the lanes restart.
     - serious
     - Valid bits in flip-flops for every loop-state and accumulation entry,
       cleared by ``rst_n`` and the core reset. A channel's first update uses
       the host's initial values.
     - resets, core_reset
   * - 6
     - A core reset that clears only the measurement FIFO's write pointer
       (read side idle, no SCK) shows the reader 475 words after two SCK edges,
       all stale. A cleared epoch toggle sends a false ``epoch`` pulse.
     - serious
     - Both ends of every crossing are reset by ``rst_n`` alone. The core
       reset stops measurement writes and the read side flushes itself in its
       next frame. A toggle receiver reset alone loads the synchronized value.
     - core_reset
   * - 7
     - ``rst_n`` released while ``spi_cs_n`` is low lets the SPI logic leave
       reset between SCK edges. The rest of the current word is decoded as a
       new command, possibly a write to ``CTRL``.
     - serious
     - ``spi_en``, set once the synchronized ``spi_cs_n`` has been seen high,
       releases the SPI domain's reset. The minimum ``spi_cs_n`` high time is
       specified.
     - registers, resets
   * - 8
     - With dumps served before reads, the first channel of an all-slot epoch
       waits behind 15 dumps and its NCO update lands 55 to 58 cycles after its
       dump.
     - serious
     - Loop reads go first, since a dump register holds its sums for at least
       4,096 cycles. The limit of 56 applies to updates that waited for no
       other channel, and the planned pipeline takes 49.
     - workload (NCO update latency at most 56)
   * - 9
     - At 53% utilization the core is about 1,572 um, not 1,600. The FIFO and
       loop state A on the north edge left 5 um between their halos, and a
       south row with a 40 um gap needed 1,597 um.
     - serious
     - A new arrangement, stated from the core edges, that fits any core of
       1,480 um or more: loop state B under A with an 80 um register channel,
       the FIFO on the east edge at mid height, accumulation 2 over the south
       row with a 160 um channel.
     - floorplan check (scripts/check_floorplan.py)
   * - 10
     - Two SRAMs rotated to face west would have their Metal4 supply stripes
       parallel to the horizontal Metal5 straps, so two of the seven macros
       would reach no grid.
     - serious
     - Every SRAM is placed R0 or MX.
     - floorplan check (scripts/check_floorplan.py), sign-off grid and ir
   * - 11
     - A scheduler that reads seeds at the frame start mis-gates the first
       five samples of slot 0. A frame count that wraps every epoch repeats the
       hop sequence.
     - minor
     - Frame F+1 is computed during frame F into a second bank, from a 32-bit
       frame number that the host can load.
     - hop
   * - 12
     - In the first frame after a reset no burst slots exist yet, so every
       channel accumulates slot 0.
     - minor
     - The time base starts only once frame 0's burst slots are computed.
     - core_reset, hop
   * - 13
     - A slot length changed from 2,048 to 512 while the count stands at
       1,000 runs the compare past its end.
     - minor
     - Settings are shadowed, taken at a frame boundary and compared with
       greater-or-equal.
     - settings
   * - 14
     - A 65,535-sample slot with a strong signal reaches 65,535 x 192, beyond
       2^23, and wraps a 24-bit accumulator.
     - minor
     - Saturating accumulators.
     - saturate (extra bench run). A wiped-off sample is at most 128, since
       the sine and cosine magnitudes add to 4, so a plain 65,535-sample slot
       stays below 2^23. The run saturates the prompt I sum over the 69,120
       samples between two dumps of an ungated channel in hopping operation.
   * - 15
     - 4 x 7.518 ns is 30.072 ns, not the 30.075 ns sample period, so a core
       that pops exactly every fourth cycle either starves or overflows.
     - minor
     - Pop on the FIFO level, at most once in four cycles. The workload run
       uses a sample period of exactly four core periods and counts cycles
       only while a sample waits.
     - workload
   * - 16
     - A sample path reset that stops the time base makes every channel lose
       code lock once it lasts 66 samples or more.
     - minor
     - The core keeps its cadence on zero samples with accumulation gated
       off, so the time base and NCOs run on.
     - track
   * - 17
     - In scan shift, the control-register resets and ``spi_cs_n`` clear or
       toggle registers, and functional outputs on the sample and SPI trees
       lie far from the scan port registers.
     - minor
     - ``test_mode`` masks every reset except ``rst_n`` and holds the
       functional outputs. Chains start and end on the core clock tree.
     - scan shift simulation, sign-off timing (shift)
   * - 18
     - SRAM clock-to-output is about 5.4 ns at the slow corner, so any logic
       before the first register, or a 1.3 mm route, misses the 7.5 ns period.
     - minor
     - Every SRAM output is captured within about 300 um with no logic ahead,
       and each SRAM clock branch arrives within 0.3 ns of those registers.
     - sign-off timing
   * - 19
     - SRAM hold at the slow corner (1.08 ns on data, 0.85 ns on address)
       needs about 1,000 delay cells, many of them in the register channels.
     - minor
     - Room for them is kept in the channels and in the area estimate.
     - sign-off timing (hold at every corner)
   * - 20
     - The output pads' capacitance limit (2.1 pF at the slow corner) is below
       the 10 pF board load, so all 13 outputs fail the electrical check.
     - minor
     - The pads' outside pins are held to the range of their Liberty tables
       (about 4.4 ns of delay at 10 pF).
     - sign-off timing (electrical limits)
   * - 21
     - The delay from a sample to the ``epoch`` pin varies with the input
       FIFO's occupancy.
     - minor
     - The interface states the range, the fourth or fifth ``smp_clk`` edge
       after the sample, no wider than two clocks.
     - workload, hop, core_reset (every marker checked)
   * - 22
     - The clock trunk is about 1.6 mm of Manhattan route, not 1 mm.
     - minor
     - Length stated, insertion still estimated at 2.0 to 2.8 ns against
       3.5 ns.
     - insertion delay script
   * - 23
     - Nothing aligns the time base to the transmitters' frames or follows
       drift. At 1 ppm of reference offset the gates slide 33 samples a second
       and miss a 1,024-sample slot after about 31 s.
     - serious
     - ``SAMPLE_CORR``, a signed one-shot correction of -512 to 511 samples
       applied to the last slot of a frame.
     - hop (seed 2), fifo
   * - 24
     - No code phase is captured at a defined instant. Reading the running NCO
       when the record is written spreads channels by 49 to 784 cycles in
       all-slot operation, 184 samples or about 1.7 km.
     - serious
     - Each lane latches the channel's code and carrier phase on the sample
       that ends its eighth dump, and that sample is the measurement time.
     - workload, hop, track
   * - 25
     - A channel retasked to another transmitter resumes the old loop state,
       because only resets clear the valid bits.
     - serious
     - ``CH_START`` per channel, taken at an epoch start, clears the channel's
       loop-state and accumulation valid bits and loads its initial values.
     - settings
   * - 26
     - A new setting takes effect after the next frame's burst slots were
       computed, and in mid-epoch. A frame length cut from 64 to 8 leaves a
       burst in slot 40, which never comes, so the epoch lacks its eighth dump.
     - serious
     - All settings are latched together at the start of the frame before an
       epoch start. The next frame's slots are computed with them, and they
       apply at the epoch start.
     - settings
   * - 27
     - A measurement word cut off after 31 bits is lost, because the read
       pointer moved on the edge that shifted out bit 0, one edge before the
       host sampled it.
     - serious
     - The read pointer advances on the edge at which the host samples bit 0,
       with the next word prefetched for that edge.
     - fifo
   * - 28
     - With the measurement FIFO flush east at 0.44 of the core height, its
       703 um close Metal2 and Metal4 over 40% of the band that carries the
       traffic between the northern and southern units, and global routing
       stays 58,000 tracks over capacity.
     - serious
     - The FIFO stands under loop state B with an 80 um channel, so no macro
       lies across the middle band. Global routing then had 2,580 tracks
       over and detailed routing closed with no violation.
     - floorplan check (scripts/check_floorplan.py), first routes record

Several parts of the plan were worked through and held: the pad ring (16 pads
a side need a 1,920 um die against about 2,290 um), the pad counts (37 signal,
12 core supply and 15 I/O supply pads), the port budgets with 10 pF loads
(smallest slack about 11 ns), the SPI read turnaround (read data loaded by SCK
edge 13 at the latest), the lane's four-stage read-modify-write without a
bypass, and the grid's current density (about 3 mA in a TopMetal1 strap
against at least 19.8 mA allowed).

Scan capture (release 1.2)
--------------------------

Release 1.2 adds the scan capture mode (Lensing-PLR plan, Scan capture) on
release 1.1's routed database. Its plan was reviewed in the same way, from the
requirements, the plan's scan capture section, the locked limits and the
signed-off chip's constraints, scan scripts and run records. Four cases
failed, two of them serious.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - The planned capture check aimed at hold between the three clock trees,
       which ``shift`` already times, because the scan flops' data-pin checks
       carry no scan-enable condition (release 1.1 has 0.062 ns of hold slack
       at the fast corner in ``shift``). The new risk, ``scan_en`` into 13,739
       scan enables and 101 clock-gate test enables, was missed. The flow
       leaves the hold of ``scan_en`` untimed, and timed at a pin-edge budget
       it once drew 612 hold buffers.
       A clocked ``scan_en`` with a minimum input delay of 0 would need a
       delay of about the core tree's insertion at each of those pins, and
       would make every register a port register of one pad, across three
       clock trees that can no longer change.
     - serious
     - In ``capture``, ``scan_en`` is a bounded test input. Its path from the
       pad to every scan enable and clock-gate test enable is held to 12 ns,
       with clock latency ignored and no hold check, because the tester
       changes it only between 12 ns after one edge of ``clk`` and 12 ns
       before the next. The protocol is in the Lensing-PLR integration notes
       (Test mode and scan) and asserted in the capture simulation. A repair
       would load all three modes, and none was needed.
     - first capture timing (runs/capture_first.rst, by class), sign-off of
       ``plr_chip_eco2`` in ``capture``
   * - 30
     - A capture simulation without delays races. A register clocked through
       the sample or SPI clock mux takes the new or the old value of a
       core-tree launch depending on how many cells each side passes, so a
       comparison with the RTL can fail falsely or pass without meaning.
     - serious
     - The capture pulse runs with the routed delays (SDF at the fast corner).
       A flop whose timing check fires at the capture edge, or that is left
       unknown, counts as undecided and fails the run.
     - capture simulation (runs/capture_sim.rst), with its run that fails on
       a broken netlist
   * - 31
     - ``shift`` has no crossing to search, since it only shifts chains, so
       the crossing entries were written for ``func``. With ``scan_en`` free,
       ``capture`` is searched too, and every entry without a mode list would
       apply to it with a reason written for another mode.
     - minor
     - ``capture`` gets crossing entries of its own, each with its reason.
       The search finds one crossing, ``spi_cs_n`` into the SPI select
       synchronizer in ``clk``, which has a ``capture`` entry.
     - sign-off of ``plr_chip_eco2``, crossings check
   * - 32
     - The capture limits are optional, so that releases 1.0 and 1.1 are
       unaffected. A release 1.2 configuration that left the capture mode out
       would pass with ``func`` and ``shift`` alone.
     - minor
     - Release 1.2 has its own locked limits with a goal on the capture
       mode's setup slack at the slow corner
       (``setup_slack_capture_slow_1p08V_125C_ns`` at least 0), which fails
       where no capture mode is timed.
     - sign-off of ``plr_chip_eco2``, goals check

Spare cells (release 1.3)
-------------------------

Release 1.3 adds spare cell groups by ECO to release 1.2's layout (Lensing-PLR
plan, Spare cells). Its plan was reviewed from the requirements, the plan's
spare cell section, the locked limits and the signed-off chip's floorplan,
clock tree, ECO scripts, own checks and run records. Nine cases failed, five of them serious.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - The spare flops stand on no chain. The floorplan check failed when any
       scan flop was on no chain, and the capture simulation stopped before it
       simulated, so release 1.3 would fail both although no release figure
       changes.
     - serious
     - Both checks skip only flops whose clock pin is tied to a constant, and
       report the count, never by name. A spare that an ECO brings into use
       must join a chain.
     - floorplan check and capture simulation on release 1.3, each seen
       failing on a spare flop that is clocked but on no chain
   * - 34
     - A listing that matches nothing fails the sign-off run. Tied spares'
       constant outputs are no structure finding, and the frozen check does
       not count fill cells (release 1.1 took out 317 and listed none), so an
       allowance for the spares or an exception for fillers would fail.
     - serious
     - Neither is listed. The frozen table excepts only what the command
       reports as changed, the 222 spare flops, which it counts as added to
       the logic and the clock tree.
     - sign-off of ``plr_chip_eco3``, structure and frozen checks
   * - 35
     - Routing the tie nets moves other wires. The spares stand where release
       wires pass over filled whitespace, and each group has 36 pins to reach,
       so a goal on rerouted nets from the tie nets alone would fail.
     - serious
     - The goal is derived from release 1.1's ratio of rerouted nets, taken
       per new pin, since a tie net joins ten times as many pins as release
       1.1's new nets did.
     - goals of ``plr_chip_eco3``
   * - 36
     - A spare flop cannot join a full net by metal alone. Clock leaves,
       reset nets and ``scan_en`` nets carry the fanout limit of 8, and a
       metal-only change cannot add a buffer.
     - serious
     - Each group holds a spare clock buffer and two spare buffers, and the
       ECO 3 report lists for each group the nearest clock leaf of each
       domain, reset net and ``scan_en`` net with a free load, with its
       distance.
     - ECO 3 report, and its table in the integration notes
   * - 37
     - Drive-1 logic spares do not carry the planned wire. A drive-1 NAND2
       150 um away on the worst path costs about 0.6 ns against 0.802 ns of
       slack, so two cannot be taken.
     - serious
     - Logic spares are drive 2 where the library has it, and the ECO wire
       delay is derived from the slow-corner Liberty tables against each
       unit's worst slack. Drive 2 saves only about 0.1 ns a gate, so one
       spare, not two, fits the worst path.
     - plan (Spare cells, ECO wire delay), from ``make spare-budget``
   * - 38
     - The plan's counts assumed every grid point. On the real floorplan part
       of the 144 points fall into macros, halos and channels.
     - minor
     - The plan counts from the real floorplan: 33 points dropped, 111 groups,
       1,998 cells, each drop with its reason in the ECO 3 report.
     - ``make eco3-plan``, floorplan check's group count on release 1.3
   * - 39
     - Points in the soft channel between loop state B and the FIFO would put
       a group where the floorplan keeps logic out.
     - minor
     - The soft channel is a zone like the macro-pin channels, and a point in
       it moves out or drops. This grid puts no point there.
     - ``make eco3-plan``
   * - 40
     - Within 150 um of a group does not hold by route inside the macro
       channels, where no signal layer crosses the macros.
     - minor
     - The plan gives the distance by route from the channels, and the
       floorplan check measures it on every release 1.3 layout.
     - floorplan check on release 1.3
   * - 41
     - The tie nets were planned on Metal1, which the flow does not route, and
       a metal-only change cannot add an antenna diode.
     - minor
     - Tie nets run on Metal2 and Metal3, the lowest signal layers, and each
       group holds a diode cell.
     - ECO 3 report (router and antenna violations), sign-off of
       ``plr_chip_eco3``, antenna check

Metal-only change (release 1.4)
-------------------------------

Release 1.4 fixes two faults at the register port with release 1.3's spares
(Lensing-PLR plan, Metal-only change). The first two findings below come from
reading release 1.3 as it landed, the register block's RTL and the
specification's register and conflict tables, and they are the reason for the
change. The plan for the change was then reviewed from the requirements, the
whole plan and the locked limits.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 42
     - A drop in the cycle of a ``DROPS`` write is lost, because the clear has
       priority over both increments. With ``CTRL.CORE_RESET`` set a sample
       is dropped every fourth core cycle, so one clear in four leaves
       ``DROPS.SAMPLES`` one short, and a record dropped in the clear's cycle
       leaves ``STATUS.OVERFLOW`` set with ``DROPS.RECORDS`` at 0. The
       conflict table gave no outcome for this meeting.
     - serious
     - The drop is counted, so the field restarts at 1, the rule that
       ``OVERFLOW`` already follows, and the conflict table has the row. Bit
       0 of each field takes a spare MUX2 selected by the ``DROPS`` write.
     - bench run ``drops_clear``, failing on release 1.3's RTL and passing on
       release 1.4's (``runs/eco4_bench.txt``), equivalence of the final
       netlist with the patched RTL's synthesis
   * - 43
     - ``ID`` reads 0x504C5201 in every release, release 1.0 included, whose
       ``PERF_LOOP_LAT`` misses an update after a five-cycle sample gap.
       Software cannot tell a part with that fault from one without it, and
       parts of releases 1.1 to 1.3 read the same value.
     - serious
     - The low byte is the revision, 0x02 from release 1.4. The interface
       document lists each release's ``ID``, and software treats every part
       that reads revision 0x01 as one that may have the fault.
     - ``ID`` check of the release 1.4 bench copy and of the four-state
       check, equivalence
   * - 44
     - The incremental route moves wires that the plan means to keep. About
       20 changed nets at release 1.3's ratio of three rerouted neighbours
       each move about 60 more, on any layer up to TopMetal2, and lowering the
       router's top layer on a routed database does not confine it. Each
       moved layer is a mask.
     - serious
     - Only the changed nets route, with every other net's wires held as
       special wiring and put back unchanged. The change aims at Metal1 to
       Metal3, the stage reports every changed layer as the mask list, fill
       is made again only there, and the frozen table keeps TopVia1 to
       TopMetal2. The goal on rerouted nets is the count of changed nets.
     - ``plr_chip_eco4`` frozen and goals checks, ECO 4 report's layer list
   * - 45
     - A rebuild does not make the same metal. Picks taken from the spare
       table, which then marks them used, come out different at the next
       ``make signoff``, and nothing compares the rebuilt release 1.3 with the
       base layers that the metal was drawn for.
     - serious
     - The picks are written once by instance name into
       ``eco/eco4_picks.txt`` and replayed. The spare table records each
       spare's release, and the picks leave out only other releases' spares.
       The stage first compares release 1.3's rebuilt DEF with a committed
       digest of its cells, fillers included, and stops when they differ.
     - the release run's picks and DEF against a second run of the stage
       (``make eco4-repeat``), ``make eco4-digest-fault``
   * - 46
     - A clear at saturation is never tested. A natural patch, the cleared or
       held count plus the drop unless the count is 0xFFFF, gives 0 at 0xFFFF
       where the rule gives 1. The netlist matches that RTL, so equivalence
       passes, and a run that clears only from low counts passes too.
     - serious
     - The run also clears in a drop's cycle from 0xFFFF in each field, the
       sample count reached through 65,535 drops under the core reset and the
       record count from a deposited value, and the conflict table gives 1 at
       saturation.
     - bench run ``drops_clear``, both fields, both starts
   * - 47
     - A route from Metal2 and Metal3 down to Metal1 pins changes Via1 and
       Via2, and the tie-net edits touch Metal1 or Metal2, so the change is
       five masks, not two.
     - minor
     - The plan counts five masks: Metal1, Via1, Metal2, Via2 and Metal3.
     - ECO 4 report's layer list
   * - 48
     - Fill made again on every layer would change masks that no wire
       changed, since the density decks check each layer.
     - minor
     - Fill is made again only on the changed layers, and every other layer
       takes release 1.3's fill back.
     - ECO 4 GDS (``scripts/eco_fill.py``), sign-off DRC, frozen layers
   * - 49
     - Building the ID decode from seven address bits would put three spares
       in series on the read path.
     - minor
     - The pick script first looks for the decode as one net and stops if the
       netlist has none. It has one.
     - ``make eco4-picks``

The review found the spare mix enough for both fixes: one MUX2 on bit 0 of
each ``DROPS`` field, since bits 1 to 15 already clear in the write's cycle,
and one gate for each changed ``ID`` bit on the decode. The ``DROPS`` flops in
the netlist have no clock gate, so the write's cycle reaches bit 0 without
one. The first trial of the stage showed a cost that the review had not
named: the router routes a net whose pins change in whole, so five source
nets that ran on Metal4 and Metal5 would have changed those masks too. The
picks now take copies of those nets that run on Metal1 to Metal3 only.
