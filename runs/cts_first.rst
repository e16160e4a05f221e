First clock tree
================

The first clock tree was built on the first placement (50,548 cells,
placed slow-corner setup WNS -0.024 ns) by ``flow/cts.tcl``, with the slow
and fast corners loaded.

The script inserts the trunk itself. A ``sg13g2_buf_16`` sits in the row
nearest the ``clk`` pad and drives the trunk to a second ``sg13g2_buf_16`` at
the core centre (the root). The root drives exactly eight loads: the register
tree's own ``sg13g2_buf_16`` and one ``sg13g2_buf_8`` beside each of the seven
SRAM clock pins. The trunk and the root net get a rule of double width and
double spacing and keep to Metal5 and TopMetal1. The tree builder then builds
the register trees from the clock ports, stopping at these nets (dont_touch),
so it balances the gated branches against the free ones.

The first try handed the tree builder the list of clock nets
(``-clk_nets``). Every gated net then got a tree of its own and the gated
registers came about 1.8 ns after the free ones. The tree builder put the
registers of ``clk`` 2,948.7 ps apart by the timer.

Without the list the tree builder balances through the 100 clock gates. At
the slow corner, midway between early and late arrival, the 13,347 registers
on ``clk`` lie between 2.169 and 2.430 ns from the clock pin (mean 2.290 ns),
a spread of 0.26 ns.

Each SRAM branch then gets ``sg13g2_buf_2`` delay buffers next to its pin
until the SRAM clock lies at most 0.15 ns before the mean of the registers that
capture its read data (up to four cells behind its outputs). The FIFO's
``clk`` port only writes, so its branch follows the mean of all registers.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Capture registers
     - Their mean (ns)
     - SRAM clock (ns)
     - Buffers added
   * - accumulation 0
     - 48
     - 2.338
     - 2.280
     - 13
   * - accumulation 1
     - 48
     - 2.314
     - 2.204
     - 12
   * - accumulation 2
     - 48
     - 2.305
     - 2.194
     - 12
   * - hop table
     - 32
     - 2.242
     - 2.106
     - 11
   * - loop state A
     - 64
     - 2.304
     - 2.204
     - 12
   * - loop state B
     - 1
     - 2.280
     - 2.206
     - 12
   * - measurement FIFO
     - all 13,347
     - 2.290
     - 2.171
     - 12

Loop state B's read data pass through the loop processor's word select, so
only one register lies within four cells of it. Its branch is balanced against
that one register and should be checked against the others once routed.

Timing after the tree and repair (``repair_timing -setup``, then ``-hold`` with
a 0.1 ns margin), estimated from placement:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - slow, before repair
     - -1.608
     - -0.467
   * - fast, before repair
     - 2.232
     - -0.240
   * - slow, after repair
     - 0.243
     - 0.186
   * - fast, after repair
     - 2.862
     - 0.100

Insertion delay and skew are from the flow's estimate only. The project's
own insertion and skew script, and sign-off, judge them on the routed tree.
