diff --git a/tests/latency/latency_tb.sv b/tests/latency/latency_tb.sv
--- a/tests/latency/latency_tb.sv
+++ b/tests/latency/latency_tb.sv
@@ -565,7 +565,7 @@
         rst_n = 1'b1;
         dco_running = 1'b1;
         spi_read(7'h00, status);
-        if (status !== 32'h4C53_5203) begin
+        if (status !== 32'h4C53_5204) begin
             $display("ERROR ID read %h", status);
             errors++;
         end
diff --git a/tests/xcheck/xcheck_tb.sv b/tests/xcheck/xcheck_tb.sv
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -368,6 +368,9 @@
         `KNOWN(dut.u_core.u_sharpness.x_offset_update);
         `KNOWN(dut.u_core.u_sharpness.y_offset_update);
         `KNOWN(dut.u_core.u_sharpness.energy);
+        `KNOWN(dut.u_core.u_sharpness.readouts_odd);
+        `KNOWN(dut.u_core.u_sharpness.pair_plus_sharper);
+        `KNOWN(dut.u_core.u_sharpness.pair_minus_sharper);
     endtask
 
     // Check mid-cycle, after the rising edge has settled
@@ -465,7 +468,7 @@
 
         // Read ID, enable capture and read STATUS back
         spi_read(7'h00, identifier);
-        if (identifier !== 32'h4C53_5203) begin
+        if (identifier !== 32'h4C53_5204) begin
             finish_run($sformatf("ID reads %h over SPI", identifier));
         end
         if (frame_length != 0) begin
