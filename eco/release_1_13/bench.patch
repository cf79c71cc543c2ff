--- a/tb/dob_tests_pkg.sv
+++ b/tb/dob_tests_pkg.sv
@@ -25,7 +25,7 @@
     localparam bit [11:0] REG_RESYNC     = 12'h01C;
     localparam bit [11:0] REG_ERR_INJECT = 12'h020;
 
-    localparam bit [31:0] ID_VALUE       = 32'h5D0B_0106;
+    localparam bit [31:0] ID_VALUE       = 32'h5D0B_0107;
 
     // ------------------------------------------------------------
     // Waiting for the design
