# Lensing-PLR chip, one flat level in the 64-pad ring: modes, corners, pads, SRAMs and crossings of every release
include = "signoff/plr_chip.limits.toml"
# A flat chip of 57,000 cells on a 2.5 mm die: every tool gets twice its time-out
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Corners, with the pads' Liberty at the core supply of each
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Power at the peak workload: steady all-slot tracking of every channel, between the workload run's marks
[power]
from_ns = "tracking_start_ns"
to_ns = "tracking_end_ns"

# Pad cells and bond pads, the kit's, which the layout's DEF instantiates
# Only the pad library at the core supply of each corner. Left to the kit, timing also read its 1.35 V
# core-side library, whose faster pads then set the port figures.
[[macro]]
name = "sg13g2_io"
lib = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

# The bond pad ships without Liberty or model: scripts/bondpad_views.py writes both
[[macro]]
name = "bondpad_70x70"
lib = { slow = "$build/views/bondpad_70x70.lib", typical = "$build/views/bondpad_70x70.lib", fast = "$build/views/bondpad_70x70.lib" }
model = ["$build/views/bondpad_70x70.v"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Output pads drive the 10 pF board
[[timing.macro_pin]]
name = ["u_pad_s_agc_gain*/pad", "u_pad_e_epoch/pad", "u_pad_n_spi_miso/pad", "u_pad_n_irq/pad", "u_pad_e_scan_out*/pad"]
reason = "each output pad drives a 10 pF board load, above its Liberty capacitance limit of 2.1 pF at the slow corner, while its delay tables reach 10 to 30 pF"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first placement, and scan_out is rewired from its test_mode gate to the chains' last flops"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, on scan paths only"

# Crossings. The shift mode has one clock and the reset held inactive, so only func is searched.
[[crossing]]
scheme = "static"
from = ["rst_n"]
to = ["u_core.u_spi.*", "u_core.u_meas_fifo.rd_*", "u_core.u_meas_fifo.u_clear_sync.*", "u_core.u_meas_fifo.u_wr_ptr_sync.*"]
modes = ["func"]
reason = "the SPI domain's reset is asserted through the clk reset synchronizer's asynchronous clear and released from clk while spi_sck is stopped, since the first frame after a reset starts only once spi_cs_n has been high for 100 ns"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, asserted asynchronously and released through the reset synchronizers in clk and smp_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_if.wr_gray", "u_core.u_sample_if.rd_gray"]
reason = "input FIFO Gray pointers, two-flop synchronizers each way"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_if.entry"]
reason = "input FIFO entries, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_if.epoch_toggle"]
reason = "epoch strobe as a toggle into smp_clk, then the output register"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_if.gain_toggle", "u_core.u_sample_if.gain_seen"]
reason = "AGC word request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_if.gain_held"]
reason = "AGC gain word held in clk and loaded in smp_clk behind the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_toggle", "u_core.u_regs.ack_toggle"]
reason = "register access request and acknowledge toggles between spi_sck and clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_write", "u_core.u_spi.req_next", "u_core.u_spi.req_step", "u_core.u_spi.req_addr", "u_core.u_spi.req_wdata", "u_core.u_regs.rdata"]
reason = "register address, write data and read data, held while their toggle crosses"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_meas_fifo.wr_gray"]
reason = "measurement FIFO write pointer in Gray code, one count a clk cycle, synchronized into the SPI domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clk_rst.core_clear"]
reason = "core reset seen in the SPI domain, where it flushes the measurement FIFO's read side"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
reason = "SPI select seen in clk, to release the SPI reset once it has been high"

[[crossing]]
scheme = "static"
from = ["u_core.u_clk_rst.spi_en", "u_core.u_clk_rst.spi_fresh", "u_core.u_clk_rst.u_clk_reset.stages[1]"]
reason = "SPI reset release from the clk reset synchronizer, its one-cycle pulse after rst_n and spi_en, which change only while spi_cs_n is high and spi_sck is stopped"
