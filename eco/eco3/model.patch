diff --git a/model/lsr_model_pkg.sv b/model/lsr_model_pkg.sv
--- a/model/lsr_model_pkg.sv
+++ b/model/lsr_model_pkg.sv
@@ -27,7 +27,7 @@ package lsr_model_pkg;
   localparam bit [6:0] ADDR_ENERGY_LOW = 7'h10;
   localparam bit [6:0] ADDR_ENERGY_HIGH = 7'h11;
 
-  localparam bit [31:0] ID_VALUE = 32'h4C53_5203;
+  localparam bit [31:0] ID_VALUE = 32'h4C53_5204;
 
   // register file fields that the datapath uses
   typedef struct {
