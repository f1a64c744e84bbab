--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -99,7 +99,7 @@
   // ID: device code, base-layer revision, metal revision
   localparam logic [23:0] DEVICE_CODE = 24'h53_5352;
   localparam logic [3:0] BASE_REVISION = 4'h1;
-  localparam logic [3:0] METAL_REVISION = 4'h0;
+  localparam logic [3:0] METAL_REVISION = 4'h1;
   localparam logic [31:0] TIMEOUT_RESET = 32'h0020_0000;
   localparam int IRQ_BITS = 10;
 
--- a/tb/ssr_chip_tb.sv
+++ b/tb/ssr_chip_tb.sv
@@ -33,7 +33,7 @@
 
   localparam logic [23:0] DEVICE_CODE    = 24'h53_5352;
   localparam logic [3:0]  BASE_REVISION  = 4'h1;
-  localparam logic [3:0]  METAL_REVISION = 4'h0;
+  localparam logic [3:0]  METAL_REVISION = 4'h1;
   localparam logic [31:0] CHIP_ID        = {DEVICE_CODE, BASE_REVISION, METAL_REVISION};
 
   // commands and results
