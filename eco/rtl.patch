diff -ru a/rtl/fbc_pkg.sv b/rtl/fbc_pkg.sv
--- a/rtl/fbc_pkg.sv
+++ b/rtl/fbc_pkg.sv
@@ -24,7 +24,7 @@
 
   // Frame geometry
   localparam int MAX_WIDTH       = 1080;
-  localparam int MAX_HEIGHT      = 2400;
+  localparam int MAX_HEIGHT      = 2520;
   localparam int WORDS_PER_RP    = 135;
   localparam int WIDTH_BITS      = 11;
   localparam int HEIGHT_BITS     = 12;
