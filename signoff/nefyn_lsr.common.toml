# nefyn_lsr sign-off settings shared by release 1.0 and the ECOs
# Macros, modes, corners, board loads, tester budgets, scan and clock-domain crossings,
# included by every sign-off configuration of the chip so that they cannot drift apart.
# Each configuration names the folder of its constraints in the variable constraints.

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Modes, from the configuration's constraint folder
[[mode]]
name = "func"
sdc = ["$constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/shift.sdc"]

# Pad cells by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Board loads of the outputs that the specification leaves open, taken as the
# pixel bus's 10 pF so that the pad drive is judged at the same load
[[timing.port]]
name = "adc_clk"
modes = ["func", "shift"]
load_ff = 10000
[[timing.port]]
name = "irq"
modes = ["func", "shift"]
load_ff = 10000
[[timing.port]]
name = "spi_miso"
modes = ["func", "shift"]
load_ff = 10000

# Output pads at the board load
# The 10 pF board load lies above the output pads' own capacitance and slew limits,
# but inside the range of their delay tables.
[[timing.macro_pin]]
name = ["u_pad_pix_*/u_cell/pad", "u_pad_adc_clk/u_cell/pad", "u_pad_irq/u_cell/pad", "u_pad_spi_miso/u_cell/pad"]
reason = "a pad's outside pin drives the 10 pF board load, which its delay tables cover"

# Tester budgets in scan shift at 20 MHz, against clk at the pins
# Inputs change 5 to 15 ns after the clk edge, later than the clk insertion delay.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 15.0]
output_ns = [0.0, 10.0]

# Scan, stitched in layout on the functional pins
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "the scan flip-flops and their chains are inserted after synthesis, and scan_en = 0 keeps every flip-flop on its functional input"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.write_gray", "u_core.u_regs.acknowledge", "u_core.u_spi.late", "u_core.u_spi.request"]
reason = "the FIFO's Gray write pointer, and the SPI request, late and acknowledge toggles, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.entry"]
to = ["u_core.u_capture.sample"]
reason = "FIFO words, selected by the read pointer only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.request_address", "u_core.u_spi.request_data", "u_core.u_spi.request_write"]
reason = "SPI holding registers, loaded before the request toggle and taken in clk only after the toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.read_data"]
to = ["u_core.u_spi.shift_out"]
reason = "the read holding register, loaded before the acknowledge toggle and shifted out only after the toggle has passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
reason = "the SPI target takes the pad rst_n without a synchronizer, because spi_sck runs only during a transfer; the host keeps spi_cs_n high and spi_sck low while rst_n is released"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_reset.fifo_run"]
modes = ["func"]
reason = "rst_n is released through the clk reset synchronizer, and the FIFO reset through its adc_dco synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so that the tester controls reset directly"
