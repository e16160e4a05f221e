Lensing-PLR hand-off views
==========================

The hand-off views describe the routed ``plr_chip`` exactly as the whole
sign-off read it. ``make handoff`` writes them into ``$(BUILD)/handoff`` from
the final database and from the sign-off run's outputs in
``$(SIGNOFF_OUT)/full``, so it runs after ``make signoff`` and needs nothing
else set. It rebuilds no layout stage. It first checks that the final DEF and
GDS have the hashes that the sign-off report lists for them, and it fails if
they differ. Each view is then read back once by an open tool, and what the
tool read is written to ``$(BUILD)/handoff/readback.txt``.

The figures below come from ``make handoff`` on the release run's build
(``runs/signoff_release.rst``, commit e36d0d6, verdict ``SIGNOFF PASS``),
with the scripts of commit 15eefee. From an empty hand-off folder it took
136 s on four threads. Writing the views takes about half a minute of that
(each corner's model about 8 s), and the read-back the rest, with three
OpenROAD sessions side by side, so the time moves with the machine's load. A
second run with nothing changed takes 5 s, most of it hashing the inputs.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners
     - Written by
     - Read back by, and what it showed
   * - GDS
     - ``plr_chip.gds``
     - none
     - the final GDS with seal ring and fill that sign-off's DRC and LVS
       read, linked
     - KLayout: one top cell ``plr_chip``, 2,509.92 um square as the DEF's
       die, 64 bond pads, the seal ring, and fill on Metal1 to TopMetal2
   * - LEF
     - ``plr_chip.lef``
     - none
     - ``flow/handoff_lef.tcl``
     - OpenROAD: 41 pins on the 64 bond pads at the DEF's positions, each
       70 um square on TopMetal2, and obstructions on Metal1 to TopMetal2
       that cover no pin
   * - Liberty
     - ``plr_chip_slow_1p08V_125C.lib``, ``plr_chip_typ_1p20V_25C.lib``,
       ``plr_chip_fast_1p32V_m40C.lib``
     - slow, typical, fast
     - ``flow/handoff_liberty.tcl``, one session a corner
     - OpenROAD, in a wrapper placed by the LEF: port timing as in the
       table below
   * - netlist
     - ``plr_chip.v``
     - none
     - ``flow/handoff_netlist.tcl``
     - OpenROAD: 66,791 cells and 37 ports. With each corner's SPEF and
       the SDC of each mode, the worst hold slack and the worst setup slack
       between registers equal sign-off's to 0.1 ps at every corner and mode
   * - LVS netlist
     - ``plr_chip.pg.v``
     - none
     - ``flow/handoff_netlist.tcl``
     - OpenROAD: 66,855 cells linked, 133,696 supply pin connections
   * - SPEF
     - ``plr_chip_slow_1p08V_125C.spef`` and the same for ``typ_1p20V_25C``
       and ``fast_1p32V_m40C``
     - slow, typical, fast
     - sign-off's own extraction of each corner, linked
     - OpenROAD, with the netlist: every net annotated but those of 132
       drivers that have no wire (24 input ports, 13 output pad pins whose
       port sits on the bond pad itself, 95 unused SRAM outputs)
   * - SDC
     - ``plr_chip_func.sdc``, ``plr_chip_shift.sdc``
     - all
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` with the
       clocks propagated, as sign-off applies them
     - OpenROAD, with the netlist: no unmatched name and no error at any
       corner

Netlists
--------

``plr_chip.v`` is the logic netlist, for simulation and timing. It leaves out
the cells that hold no device, which are the core fill cells, the pad ring's
fillers and its four corners (115,911 instances), and the 64 bond pads. The
bond pads are metal only and the kit ships no Liberty or model for them, so
each port lands directly on its pad cell's ``pad`` pin, which is the same
node. The SPEF still names the bond pads' pins, and a reader drops them with
no effect, since their capacitance is part of the port net. The 20 antenna
diodes (``sg13g2_antennanp``) stay, because they load their nets and the SPEF
names them. Tie cells are logic and stay. The layout holds no tap or decap
cells.

``plr_chip.pg.v`` is the netlist for LVS. It keeps the bond pads and writes
every supply connection, and it leaves out only the cells without devices.

Liberty model
-------------

Each corner's model is written with ``write_timing_model`` from the routed
database, sign-off's SPEF of that corner and the functional SDC, in a session
that loads that corner's Liberty alone. The SDC's ``set_driving_cell`` line is
taken out first, because the model's tables take the input transition, and a
driving cell kept there would be counted again wherever the model is used. The models hold the functional mode only (``test_mode`` and
``scan_en`` at 0).

The read-back places the model in a wrapper, applies ``plr_chip_func.sdc``
with its board drivers and loads, and takes each port's worst slack. It
compares that with sign-off's slack at the same port and with the routed
netlist's slack, read back above. The range of the differences, model minus
the other figure, is given below in ns. A negative difference means that the
model's setup or hold time at the pin, or its clock to output, is longer.

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Against the routed netlist
     - Against sign-off
   * - input setup
     - slow, typical, fast
     - -0.0004 to +0.0016, +0.0074 to +0.0084, -0.0012 to +0.0001
     - the same
   * - input hold
     - slow, typical, fast
     - -0.0094 to -0.0011, -0.0056 to -0.0002, -0.0034 to +0.0003
     - the same
   * - clock to output
     - slow, typical, fast
     - -0.0053 to -0.0013, -0.0026 to +0.0026, -0.0010 to +0.0010
     - the same
   * - output hold
     - slow, typical, fast
     - -0.0028 to -0.0008, -0.0005 to +0.0009, 0 to +0.0015
     - the same

The model follows the routed netlist to within 10 ps at every port, and the
read-back fails if it is more than 10 ps more optimistic anywhere. Sign-off's
port slacks equal the routed netlist's. On the third whole sign-off's build
they did not, by up to 0.96 ns, because that run also read the kit's pad
library for a 1.35 V core side, whose faster pads set the port figures. The
sign-off configuration now names the pad library of each corner's own core
supply. The smallest port slacks are 2.075 ns for setup (``scan_in[2]``,
slow), 0.190 ns for hold (``scan_in[0]``, fast), 8.695 ns for clock to output
(``epoch``, slow) and 2.279 ns for output hold (``spi_miso``, fast).

Known weaknesses
----------------

- The model leaves out path exceptions. ``rst_n``, ``spi_cs_n`` and ``irq``
  are bounded by ``set_max_delay`` in the functional SDC, and their model
  figures differ from sign-off's by up to 2.4 ns. These ports are marked in
  ``readback.txt`` and held to no bound. Their own constraints must be applied
  at the next level.
- At the typical corner the model is up to 8.4 ps more optimistic than the
  routed netlist for input setup, close to the 10 ps bound.
- The LVS netlist was linked, not run through LVS. The GDS was read back, not
  run through DRC again. Both are the files that sign-off checked.
- The SPEF files are sign-off's extraction and carry its capacitance scale in
  their headers (``*C_UNIT`` of 1.12, 1 and 0.88 pF at the slow, typical and
  fast corners). A reader that ignores the unit line would lose that scale.

Each read-back was seen to fail on a planted fault (``make handoff-faults``,
with the read-back of commit 2772802, which links the undamaged views by
absolute path so that each fault fails on its own damage):
a LEF pin removed, a port removed from the models, one port's clock to output
made 1 ns shorter in the models, a port removed from the netlist, the SPEF
cut in half, an SDC line naming a port that does not exist, a GDS with the
wrong die, and a DEF changed after sign-off.

Release 1.1
-----------

``make handoff`` writes release 1.1's views into ``$(BUILD)/handoff_eco1``
beside release 1.0's, from the ECO's final database and its own sign-off run
(``$(SIGNOFF_OUT)/eco1_full``), with the same files, corners and read-back.
``make handoff-release RELEASE=1.1`` makes that release's alone.
In the release 1.1 run ``make handoff`` wrote and read back both releases'
views in 3 minutes on four threads, and both read-backs passed. Release 1.1's
model, flat netlist and sign-off agree as release 1.0's do, and its port
slacks differ from release 1.0's by up to 63 ps (``agc_gain[1]`` clock to
output at the slow corner), as the router rerouted some neighbouring wires.

Release 1.2
-----------

Release 1.2 is release 1.1's layout with the capture mode signed off, so its
GDS, LEF, netlists, Liberty models and SPEF are written from the same final
database as release 1.1's, with the SPEF of release 1.2's own sign-off run
(``$(SIGNOFF_OUT)/eco2_full``). ``make handoff`` writes them into
``$(BUILD)/handoff_eco2`` with a third SDC, ``plr_chip_capture.sdc``, and the
read-back times the netlist in all three modes at every corner against that
run. ``make handoff-release RELEASE=1.2`` makes that release's alone.
After the release 1.2 run, ``make handoff-release RELEASE=1.2`` wrote and
read back release 1.2's views, and the read-back passed. The netlist with the
run's SPEF gave the sign-off slacks of all three modes at every corner to
0.1 ps, for example capture setup 6.6938 ns and hold 0.2287 ns at the slow
corner.

Release 1.3
-----------

Release 1.3 is the spare ECO's layout, so its views are written from
``$(BUILD)/eco3/final`` with the SPEF of its own sign-off run
(``$(SIGNOFF_OUT)/eco3_full``) into ``$(BUILD)/handoff_eco3``, with the same
three SDC files as release 1.2. ``make handoff-release RELEASE=1.3`` makes that
release's alone. The read-back finds 1,908 drivers without parasitics, where
release 1.2 had 132. The other 1,776 are the spares' open outputs, which have
no wire to extract. After the release 1.3 run the read-back passed, with the
netlist and the run's SPEF giving the sign-off slacks of all three modes at
every corner to 0.1 ps, for example ``func`` setup 0.8027 ns and capture setup
6.6920 ns at the slow corner.

Release 1.4
-----------

Release 1.4 is the metal-only change on release 1.3's layout, so its views
are written from ``$(BUILD)/eco4/final`` with the SPEF of its own sign-off run
(``$(SIGNOFF_OUT)/eco4_full``) into ``$(BUILD)/handoff_eco4``, with the same
three SDC files. ``make handoff-release RELEASE=1.4`` makes that release's
alone. The read-back finds 1,904 drivers without parasitics, four fewer than
release 1.3, since four spare outputs now drive wires. After the release 1.4
run the read-back passed, with the netlist and the run's SPEF giving the
sign-off slacks of all three modes at every corner to 0.1 ps, for example
``func`` setup 0.4306 ns and capture setup 6.6841 ns at the slow corner. The
GDS carries release 1.3's fill on Metal4 to TopMetal2, shape for shape, and
new fill on Metal1 to Metal3.

Release 1.5
-----------

Release 1.5 is the metal-only change on release 1.4's layout, so its views
are written from ``$(BUILD)/eco5/final`` with the SPEF of its own sign-off run
(``$(SIGNOFF_OUT)/eco5_full``) into ``$(BUILD)/handoff_eco5``, with the same
three SDC files. ``make handoff-release RELEASE=1.5`` makes that release's
alone. The read-back finds 1,895 drivers without parasitics, nine fewer than
release 1.4, since nine more spare outputs drive wires. After the release 1.5
run the read-back passed, with the netlist and the run's SPEF giving the
sign-off slacks of all three modes at every corner to 0.1 ps, for example
``func`` setup 0.3024 ns and capture setup 6.6839 ns at the slow corner. The
GDS takes release 1.4's fill on every layer that the change leaves alone and
new fill on Metal1 to Metal5 (``scripts/eco_fill.py``).
