# Lensing-PLR functional mode

# Clocks
create_clock -name clk -period 7.518 [get_ports clk]
create_clock -name smp_clk -period 30.075 [get_ports smp_clk]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]

set_clock_uncertainty -setup 0.226 [get_clocks clk]
set_clock_uncertainty -setup 0.903 [get_clocks smp_clk]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation, 5% each way on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test inputs held inactive
# Functional mode keeps scan and the test bypasses of clocks and resets off.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off outside the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Board
# Pad drive and board load are in the cell library's units (ns, pF).
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad [all_inputs]
set_load 10.0 [all_outputs]

# Budgets count from the clock's edge at its pin
# Every signal pin sits on a pad, and at pads the specification's budgets are held against the clock pin's
# edge, not the registers' mean arrival. The clock tree's latency is then timed on the register side.

# Sample interface, forwarded with smp_clk
set sample [list -clock smp_clk]
set_input_delay {*}$sample -max 13.5 [get_ports {smp_i[*] smp_q[*]}]
set_input_delay {*}$sample -min 0.0 [get_ports {smp_i[*] smp_q[*]}]
set_output_delay {*}$sample -max 12.0 [get_ports {agc_gain[*] epoch}]
set_output_delay {*}$sample -min 0.0 [get_ports {agc_gain[*] epoch}]

# SPI, both directions on the rising edge of spi_sck
set spi [list -clock spi_sck]
set_input_delay {*}$spi -max 20.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay {*}$spi -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay {*}$spi -max 25.0 [get_ports spi_miso]
set_output_delay {*}$spi -min 0.0 [get_ports spi_miso]

# Test, reset and interrupt pins, 30% of the core period each way
set core [list -clock clk]
set_input_delay {*}$core -max 2.256 [get_ports {test_mode scan_en scan_in[*] rst_n}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en scan_in[*] rst_n}]
set_output_delay {*}$core -max 2.256 [get_ports {scan_out[*] irq}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*] irq}]

# Asynchronous pins
# rst_n asserts at any time and is released through the reset synchronizers, so only its
# arrival at the synchronizers is bounded, to one core period after its board delay.
set_max_delay -ignore_clock_latency 7.518 -from [get_ports rst_n]
# The reset has no hold requirement against any clock.
set_false_path -hold -from [get_ports rst_n]
# irq is a level that the host samples with no clock, so its path to the pin is bounded to two core periods.
set_max_delay -ignore_clock_latency 15.0 -to [get_ports irq]
# The host reads irq at no fixed edge, so no hold check applies.
set_false_path -hold -to [get_ports irq]

# spi_cs_n also enters the core clock domain through the synchronizer that releases the SPI reset.
# Its bound is its 20 ns board budget plus one core period.
set_max_delay -ignore_clock_latency 27.518 -from [get_ports spi_cs_n] -to [get_clocks clk]

# Clock crossings
# The core and sample clocks are asynchronous. Gray pointers, toggles and held words cross
# between them, so the skew between their bits is bounded to one core period.
set_max_delay -ignore_clock_latency 7.518 -from [get_clocks smp_clk] -to [get_clocks clk]
# Synchronizers take care of hold on the core side.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]
# Epoch toggle, AGC word and its toggle, bounded to one core period.
set_max_delay -ignore_clock_latency 7.518 -from [get_clocks clk] -to [get_clocks smp_clk]
# Synchronizers take care of hold on the sample side.
set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]
# The SPI clock runs only during a transfer. Request toggles, held address and data, and the
# measurement FIFO's Gray pointer are bounded to one core period.
set_max_delay -ignore_clock_latency 7.518 -from [get_clocks spi_sck] -to [get_clocks clk]
# Synchronizers take care of hold on the core side.
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
# Acknowledge toggle, held read data, the FIFO's write pointer and the SPI reset release,
# bounded to one core period.
set_max_delay -ignore_clock_latency 7.518 -from [get_clocks clk] -to [get_clocks spi_sck]
# Synchronizers take care of hold on the SPI side, and the reset release is static while spi_cs_n is high.
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
