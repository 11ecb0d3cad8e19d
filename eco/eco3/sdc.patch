diff -u a/flow/sdc/func.sdc b/flow/sdc/func.sdc
--- a/flow/sdc/func.sdc
+++ b/flow/sdc/func.sdc
@@ -21,6 +21,8 @@
   -divide_by 2 [get_ports pix_clk]
 
 # ADC data clock
+# Its phase to clk may drift by up to 11.7 ns, which the FIFO absorbs, but from one
+# edge to the next it moves by 0.5 ns at most.
 create_clock -name adc_dco -period 23.53 [get_ports adc_dco]
 
 # SPI clock
@@ -32,6 +34,9 @@
 set_timing_derate -early 0.95
 set_timing_derate -late 1.05
 
+# Shorten the adc_dco capture window by its cycle-to-cycle jitter
+set_clock_uncertainty -setup 0.85 [get_clocks adc_dco]
+
 # Hold the chip in functional mode
 # test_mode selects adc_dco and spi_sck at the clock muxes, and scan_en keeps the
 # flip-flops on their functional inputs.
@@ -69,8 +74,10 @@
 set_multicycle_path -hold 1 -start -from [get_clocks clk] -to $pixel_bus
 
 # SPI host, mode 0
-set_input_delay -clock spi_sck -max 40.0 [get_ports {spi_mosi spi_cs_n}]
-set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_mosi spi_cs_n}]
+# The host changes spi_mosi and spi_cs_n after the falling edge of spi_sck, and the chip
+# samples them at the next rising edge, half a period later.
+set_input_delay -clock spi_sck -clock_fall -max 40.0 [get_ports {spi_mosi spi_cs_n}]
+set_input_delay -clock spi_sck -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
 set_output_delay -clock spi_sck -max 40.0 [get_ports spi_miso]
 set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]
 
