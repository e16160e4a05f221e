# Lensing-PLR scan capture mode

# Clock
# The capture pulse comes on the core clock pin, so the sample and SPI domains follow it through their clock muxes.
create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# On-chip variation, 5% each way on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test inputs
# Test mode selects the core clock in the muxes and bypasses every reset synchronizer.
set_case_analysis 1 [get_ports test_mode]
# The chip reset is held inactive through the whole pattern.
set_case_analysis 1 [get_ports rst_n]

# Board
# Pad drive and board load are in the cell library's units (ns, pF).
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad [all_inputs]
set_load 10.0 [all_outputs]

# Budgets count from the clock's edge at its pin
# Every signal pin sits on a pad, and at pads the specification's budgets are held against the clock pin's
# edge, not the registers' mean arrival. The clock tree's latency is then timed on the register side.

# Every port, 30% of the scan period each way
set scan [list -clock scan_clk]
set inputs [get_ports {smp_i[*] smp_q[*] spi_cs_n spi_mosi test_mode scan_en scan_in[*]}]
set_input_delay {*}$scan -max 12.0 $inputs
set_input_delay {*}$scan -min 0.0 $inputs
set_output_delay {*}$scan -max 12.0 [all_outputs]
set_output_delay {*}$scan -min 0.0 [all_outputs]

# Scan enable
# The tester moves scan_en only between pulses, at least 12 ns after a rising edge of clk at the pad and at
# least 12 ns before the next. Its path from the pad to every scan enable and clock-gate test enable is
# therefore bounded to 12 ns after the 12 ns input delay, with clock latency ignored, and has no hold check.
set enables [get_pins {*/SCE}]
set_max_delay -ignore_clock_latency 24.0 -from [get_ports scan_en] -to $enables
set_false_path -hold -from [get_ports scan_en] -to $enables
