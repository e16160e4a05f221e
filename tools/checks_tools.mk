# Simulator command of the project's own checks
# The scripts fill in {files} (a file list), {top} (the testbench) and {args} (plusargs).
# Cell, pad and SRAM models run in four states without their timing.
check_simulator = $(SIM_TOOL) sim -f {files} --top {top} -nospecify -DFUNCTIONAL --threads $(NUM_THREADS) {args}

# Capture simulation: the routed netlist with its SDF, so the models keep their specify blocks
# The script splits the patterns over NUM_THREADS runs of one thread each, which ran faster than one run on
# four threads. Timing-check violations go to a report ({violations}) that the script reads, and leave the
# notifiers alone.
capture_simulator = $(SIM_TOOL) sim -f {files} --top {top} --threads 1 -sdf min:{scope}={sdf} -tchk_report {violations} {args}
