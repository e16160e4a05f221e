# Simulator command of the project's own checks
# The scripts fill in {files} (a file list), {top} (the testbench) and {args} (plusargs).
# Cell, pad and SRAM models run in four states without their timing.
check_simulator = $(SIM_TOOL) sim -f {files} --top {top} -nospecify -DFUNCTIONAL --threads $(NUM_THREADS) {args}
