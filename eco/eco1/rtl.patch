diff --git a/rtl/lsr_core.sv b/rtl/lsr_core.sv
--- a/rtl/lsr_core.sv
+++ b/rtl/lsr_core.sv
@@ -73,6 +73,7 @@ module lsr_core #(
     logic        y_offset_update;
     logic [15:0] y_offset_next;
     logic [35:0] energy;
+    logic        energy_load;
     logic [15:0] applied_x_offset;
     logic [15:0] applied_y_offset;
 
@@ -193,6 +194,7 @@ module lsr_core #(
         .frame_samples(frame_samples),
         .frame_count(frame_count),
         .energy(energy),
+        .energy_load(energy_load),
         .x_offset_update(x_offset_update),
         .x_offset_next(x_offset_next),
         .y_offset_update(y_offset_update),
@@ -439,6 +441,7 @@ module lsr_core #(
         .y_offset_update(y_offset_update),
         .y_offset_next(y_offset_next),
         .energy(energy),
+        .energy_load(energy_load),
         .ox(applied_x_offset),
         .oy(applied_y_offset)
     );
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -21,6 +21,7 @@ module register_file (
     input  logic        [23:0] frame_samples,
     input  logic        [15:0] frame_count,
     input  logic        [35:0] energy,
+    input  logic               energy_load,
 
     // offset updates from the dither
     input  logic               x_offset_update,
@@ -65,7 +66,7 @@ module register_file (
     localparam logic [6:0] ADDRESS_ENERGY_LOW = 7'h10;
     localparam logic [6:0] ADDRESS_ENERGY_HIGH = 7'h11;
 
-    localparam logic [31:0] CHIP_ID = 32'h4C53_5201;
+    localparam logic [31:0] CHIP_ID = 32'h4C53_5202;
 
     logic        request_sync;
     logic        late_sync;
@@ -77,7 +78,8 @@ module register_file (
     logic        status_frame_done;
     logic        status_overrun;
     logic        status_spi_late;
-    logic [1:0]  irq_enable;
+    logic        status_readout_done;
+    logic [2:0]  irq_enable;
     logic [31:0] register_value;
 
     // Synchronize the request and late toggles
@@ -125,8 +127,8 @@ module register_file (
         case (request_address)
             ADDRESS_ID: register_value = CHIP_ID;
             ADDRESS_CONTROL: register_value = {29'd0, dither_enable, 1'b0, capture_enable};
-            ADDRESS_STATUS: register_value = {22'd0, filling_buffer, clear_busy, 5'd0, status_spi_late, status_overrun, status_frame_done};
-            ADDRESS_IRQ_ENABLE: register_value = {30'd0, irq_enable};
+            ADDRESS_STATUS: register_value = {22'd0, filling_buffer, clear_busy, 4'd0, status_readout_done, status_spi_late, status_overrun, status_frame_done};
+            ADDRESS_IRQ_ENABLE: register_value = {29'd0, irq_enable};
             ADDRESS_FRAME_LENGTH: register_value = {8'd0, frame_length};
             ADDRESS_FRAME_SAMPLES: register_value = {8'd0, frame_samples};
             ADDRESS_FRAME_COUNT: register_value = {16'd0, frame_count};
@@ -166,7 +168,7 @@ module register_file (
                     capture_enable <= write_data[0];
                     dither_enable <= write_data[2];
                 end
-                ADDRESS_IRQ_ENABLE: irq_enable <= write_data[1:0];
+                ADDRESS_IRQ_ENABLE: irq_enable <= write_data[2:0];
                 ADDRESS_FRAME_LENGTH: frame_length <= write_data[23:0];
                 ADDRESS_X_INCREMENT: x_increment <= write_data;
                 ADDRESS_Y_INCREMENT: y_increment <= write_data;
@@ -235,10 +237,12 @@ module register_file (
             status_frame_done <= 1'b0;
             status_overrun <= 1'b0;
             status_spi_late <= 1'b0;
+            status_readout_done <= 1'b0;
         end else begin
             status_frame_done <= frame_done | (status_frame_done & ~(host_write & (request_address == ADDRESS_STATUS) & write_data[0]));
             status_overrun <= overrun | (status_overrun & ~(host_write & (request_address == ADDRESS_STATUS) & write_data[1]));
             status_spi_late <= (late_sync != late_seen) | (status_spi_late & ~(host_write & (request_address == ADDRESS_STATUS) & write_data[2]));
+            status_readout_done <= energy_load | (status_readout_done & ~(host_write & (request_address == ADDRESS_STATUS) & write_data[3]));
         end
     end
 
@@ -247,7 +251,7 @@ module register_file (
         if (!rst_n) begin
             irq <= 1'b0;
         end else begin
-            irq <= (status_frame_done & irq_enable[0]) | (status_overrun & irq_enable[1]);
+            irq <= (status_frame_done & irq_enable[0]) | (status_overrun & irq_enable[1]) | (status_readout_done & irq_enable[2]);
         end
     end
 
diff --git a/rtl/sharpness.sv b/rtl/sharpness.sv
--- a/rtl/sharpness.sv
+++ b/rtl/sharpness.sv
@@ -26,6 +26,7 @@ module sharpness (
     output logic               y_offset_update,
     output logic signed [15:0] y_offset_next,
     output logic        [35:0] energy,
+    output logic               energy_load,
 
     // Address generator
     output logic signed [15:0] ox,
@@ -226,6 +227,8 @@ module sharpness (
     end
 
     // Sum the frame and latch it after the last pixel
+    // energy_load is high in the cycle that ends at the edge at which energy takes the sum.
+    assign energy_load = accumulate_strobe & accumulate_last;
     assign accumulator_next = (accumulate_first ? 36'd0 : accumulator) + 36'(accumulate_term);
 
     always_ff @(posedge clk or negedge rst_n) begin
