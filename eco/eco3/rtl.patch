diff --git a/rtl/lsr_core.sv b/rtl/lsr_core.sv
--- a/rtl/lsr_core.sv
+++ b/rtl/lsr_core.sv
@@ -36,6 +36,7 @@
     logic        sck_clk;
     logic        core_rst_n;
     logic        datapath_rst_n;
+    logic        datapath_stop;
     logic        fifo_reset;
     logic        startup_busy;
     logic        clear_request;
@@ -154,6 +155,7 @@
         .clear_busy(clear_busy),
         .core_rst_n(core_rst_n),
         .datapath_rst_n(datapath_rst_n),
+        .datapath_stop(datapath_stop),
         .fifo_reset(fifo_reset),
         .startup_busy(startup_busy),
         .slot_phase(slot_phase),
@@ -400,6 +402,7 @@
         .clk(clk),
         .rst_n(core_rst_n),
         .datapath_rst_n(datapath_rst_n),
+        .datapath_stop(datapath_stop),
         .scan_en(scan_en),
         .start(readout_start),
         .start_buffer(readout_buffer),
diff --git a/rtl/readout.sv b/rtl/readout.sv
--- a/rtl/readout.sv
+++ b/rtl/readout.sv
@@ -4,6 +4,7 @@
     input  logic             clk,
     input  logic             rst_n,
     input  logic             datapath_rst_n,
+    input  logic             datapath_stop,
     input  logic             scan_en,
 
     // Frame control
@@ -221,15 +222,23 @@
     );
 
     // Load the pixel port as pix_clk falls
-    always_ff @(posedge clk or negedge datapath_rst_n) begin
-        if (!datapath_rst_n) begin
+    // Only rst_n resets the port at once. A soft reset idles it at the next edge at
+    // which pix_clk falls, so that the host keeps its hold time.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
             pix_data <= '0;
             pix_fv <= 1'b0;
             pix_lv <= 1'b0;
         end else if (step) begin
-            pix_data <= divided_token.line_valid ? divided_pixel : 10'd0;
-            pix_fv <= divided_token.frame_valid;
-            pix_lv <= divided_token.line_valid;
+            if (datapath_stop) begin
+                pix_data <= '0;
+                pix_fv <= 1'b0;
+                pix_lv <= 1'b0;
+            end else begin
+                pix_data <= divided_token.line_valid ? divided_pixel : 10'd0;
+                pix_fv <= divided_token.frame_valid;
+                pix_lv <= divided_token.line_valid;
+            end
         end
     end
 
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -67,7 +67,7 @@
     localparam logic [6:0] ADDRESS_ENERGY_HIGH = 7'h11;
 
     localparam logic [23:0] PART_CODE = 24'h4C5352;
-    localparam logic [7:0] CHIP_REVISION = 8'h03;
+    localparam logic [7:0] CHIP_REVISION = 8'h04;
 
     logic        request_sync;
     logic        late_sync;
diff --git a/rtl/reset_control.sv b/rtl/reset_control.sv
--- a/rtl/reset_control.sv
+++ b/rtl/reset_control.sv
@@ -17,6 +17,7 @@
     // resets
     output logic core_rst_n,       // rst_n synchronized, for the register file and clock dividers
     output logic datapath_rst_n,
+    output logic datapath_stop,    // datapath in reset, or entering it at the next edge
     output logic fifo_reset,
     output logic startup_busy,     // reset or start-up clear not yet finished
 
@@ -58,6 +59,9 @@
     // scanned flop resets another during shift or capture
     assign datapath_rst_n = test_mode ? core_rst_n : datapath_run;
 
+    // Flag the soft reset one edge ahead of the datapath reset
+    assign datapath_stop = ~datapath_rst_n | (soft_reset & ~test_mode);
+
     // Request the start-up clear as the datapath leaves reset
     always_ff @(posedge clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
diff --git a/rtl/sharpness.sv b/rtl/sharpness.sv
--- a/rtl/sharpness.sv
+++ b/rtl/sharpness.sv
@@ -90,6 +90,9 @@
     logic        compare_ready;
     logic        plus_sharper;
     logic        minus_sharper;
+    logic        readouts_odd;
+    logic        pair_plus_sharper;
+    logic        pair_minus_sharper;
     logic        x_plus;
     logic        x_minus;
     logic        y_plus;
@@ -267,17 +270,38 @@
     assign ox = x_offset + (x_plus ? dither_amplitude : 16'd0) - (x_minus ? dither_amplitude : 16'd0);
     assign oy = y_offset + (y_plus ? dither_amplitude : 16'd0) - (y_minus ? dither_amplitude : 16'd0);
 
-    // Step toward the sharper of the last two frames
-    // At the swap into frame f, energy holds E(f-2) and energy_previous holds E(f-3).
+    // Compare the last two frames read out
     // The sharper frame is the one with the lower energy, because an offset error
     // splits each edge into the two sweep directions' copies.
-    assign compare_ready = dither_enable & swap & (swaps_seen == 2'd2);
     assign plus_sharper = energy_previous < energy;
     assign minus_sharper = energy < energy_previous;
 
-    assign x_offset_update = compare_ready & (phase == 2'd2) & (plus_sharper | minus_sharper);
-    assign y_offset_update = compare_ready & (phase == 2'd0) & (plus_sharper | minus_sharper);
-    assign x_offset_next = plus_sharper ? x_offset + dither_step : x_offset - dither_step;
-    assign y_offset_next = plus_sharper ? y_offset + dither_step : y_offset - dither_step;
+    // Keep the outcome of each plus and minus pair
+    // A pair ends with an odd frame. Its outcome is held while the last frame read out
+    // is even, because the swap that applies it can come after that readout when the
+    // samples pause between frames.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            readouts_odd <= 1'b0;
+            pair_plus_sharper <= 1'b0;
+            pair_minus_sharper <= 1'b0;
+        end else begin
+            if (energy_load) begin
+                readouts_odd <= ~readouts_odd;
+            end
+            if (!readouts_odd) begin
+                pair_plus_sharper <= plus_sharper;
+                pair_minus_sharper <= minus_sharper;
+            end
+        end
+    end
+
+    // Step toward the sharper frame of the pair
+    assign compare_ready = dither_enable & swap & (swaps_seen == 2'd2);
+
+    assign x_offset_update = compare_ready & (phase == 2'd2) & (pair_plus_sharper | pair_minus_sharper);
+    assign y_offset_update = compare_ready & (phase == 2'd0) & (pair_plus_sharper | pair_minus_sharper);
+    assign x_offset_next = pair_plus_sharper ? x_offset + dither_step : x_offset - dither_step;
+    assign y_offset_next = pair_plus_sharper ? y_offset + dither_step : y_offset - dither_step;
 
 endmodule
