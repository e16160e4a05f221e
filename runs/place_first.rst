First placements
================

The first placements of the full netlist (50,548 cells, commit 6e9a16e) were
timed at the slow corner with 5% OCV derates, the SDC's uncertainty and
ideal clocks, after global placement, repair_design and detailed placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Setup TNS
     - Utilization
     - Worst path
   * - first placement
     - -0.179 ns
     - -0.302 ns
     - 57.0%
     - adder in ``u_loop`` straight into ``u_sram_a`` ``A_DIN[26:31]``
   * - same netlist, chains restitched
     - -0.024 ns
     - -0.024 ns
     - 57.0%
     - ``dump_pending`` of lane 0 through the 16-to-1 dump select into
       ``u_accum_mgr.wbuf_data``

Both runs are inside the placement target of -0.38 ns. The difference
between them comes only from the scan stitch order, which moves flops
between the two global placements, so we read the two figures as the
spread of one netlist rather than as an improvement.

Two paths are worth fixing before RTL freeze. The loop state write data
leaves an adder and enters the SRAM with no register between, which leaves
the macro's setup time on a long path. The dump select in the accumulation
manager is a 16-to-1 AND-OR over 144 bits behind the age compare. Unit
slacks in the second run: accumulation -0.024, lanes +0.287, loop +0.164,
scheduler +0.840, registers +0.876, measurement FIFO +1.235, sample path
+1.948 ns.

The reset recovery paths run from the synchronizer through about 30
buffers, because the reset net reaches 13,609 reset pins. They meet
recovery at placement, and the clock tree stage builds the reset tree.

Not checked here: hold, clock insertion and skew, routing, and every
sign-off check after placement.
