# nefyn_lsr constraints for the flow

# Leave scan_en and test_mode free
# Timing repair then sees the shift and capture paths of the test mode as well as the
# functional ones. Sign-off holds each mode by case analysis.
set flow_test_pins_free 1
source $::env(FLOW_DIR)/sdc/func.sdc

# Bound the scan paths between the adc_dco and spi_sck logic
# The two parts exchange no data, but with scan_en free a chain can pass from one to
# the other. In test mode both run on clk, which the clock muxes carry here as well.
set_max_delay 11.765 -ignore_clock_latency -from [get_clocks adc_dco] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks adc_dco] -to [get_clocks spi_sck]
set_max_delay 11.765 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks adc_dco]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks adc_dco]

# Leave the test-mode SPI paths to the shift mode
# With test_mode free, clk also reaches the SPI logic through its clock mux, and the
# crossing bounds between clk and spi_sck would then be set against the 40 ns SPI port
# delays. The shift mode times these ports against clk on its own.
set_false_path -from [get_clocks clk] -to [get_ports spi_miso]
set_false_path -from [get_ports {spi_cs_n spi_mosi}] -to [get_clocks clk]
