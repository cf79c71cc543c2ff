--- a/tb/dob_tests_pkg.sv
+++ b/tb/dob_tests_pkg.sv
@@ -28,1 +28,1 @@
-    localparam bit [31:0] ID_VALUE       = 32'h5D0B_0105;
+    localparam bit [31:0] ID_VALUE       = 32'h5D0B_0106;
