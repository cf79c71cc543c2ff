--- a/rtl/dob_csr.sv
+++ b/rtl/dob_csr.sv
@@ -62,7 +62,7 @@
   localparam logic [9:0]  WORD_RESYNC_COUNT   = 10'd7;
   localparam logic [9:0]  WORD_ERR_INJECT     = 10'd8;
 
-  localparam logic [31:0] BLOCK_ID            = 32'h5D0B_0105;
+  localparam logic [31:0] BLOCK_ID            = 32'h5D0B_0106;
   localparam logic [1:0]  RESP_OKAY           = 2'b00;
   localparam logic [1:0]  RESP_SLVERR         = 2'b10;
 
--- a/rtl/dob_voter.sv
+++ b/rtl/dob_voter.sv
@@ -91,6 +91,23 @@
 
   assign all_admitted = &admitted;
 
+  // A wait is judged only against the replicas admitted when it began.
+  // Where one leaves during a wait, the wait starts again with the
+  // replicas that remain, so a flagged replica's own beat or AR never
+  // turns into a disagreement of the others.
+  logic [2:0] admitted_previous;
+  logic       admitted_same;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      admitted_previous <= 3'b111;
+    end else begin
+      admitted_previous <= admitted;
+    end
+  end
+
+  assign admitted_same = admitted == admitted_previous;
+
   // --------------------------------------------------------------------------
   // Bitwise vote
   // --------------------------------------------------------------------------
@@ -150,7 +167,7 @@
   assign all_present    = any_present & (present == admitted);
   assign any_present    = |present;
   assign partial        = any_present & ~all_present;
-  assign timeout        = partial & lag;
+  assign timeout        = partial & lag & admitted_same;
   assign present_count  = 2'(present[0]) + 2'(present[1]) + 2'(present[2]);
   assign go             = all_present | (timeout & all_admitted & (present_count == 2'd2));
   assign mismatch       = differs & present;
@@ -160,7 +177,7 @@
     if (!rst_n) begin
       lag <= 1'b0;
     end else begin
-      lag <= partial & ~lag;
+      lag <= partial & ~timeout;
     end
   end
 
@@ -183,7 +200,7 @@
 
   assign burst_present = burst_valid & admitted;
   assign burst_partial = (burst_present != 3'b000) & (burst_present != admitted);
-  assign burst_timeout = burst_partial & burst_lag & (burst_present == burst_previous);
+  assign burst_timeout = burst_partial & burst_lag & admitted_same & (burst_present == burst_previous);
   assign burst_count   = 2'(burst_present[0]) + 2'(burst_present[1]) + 2'(burst_present[2]);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -223,7 +240,7 @@
 
   assign ar_start   = (ar_held & ar_accepted & admitted) != 3'b000;
   assign ar_found   = (ar_seen | (ar_late & ar_taken)) & admitted;
-  assign ar_timeout = ar_lag & ar_open & (ar_found != admitted);
+  assign ar_timeout = ar_lag & ar_open & admitted_same & (ar_found != admitted);
   assign ar_count   = 2'(ar_found[0]) + 2'(ar_found[1]) + 2'(ar_found[2]);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -234,7 +251,7 @@
       ar_lag      <= 1'b0;
     end else begin
       ar_accepted <= ar_taken;
-      ar_lag      <= ar_start | (ar_lag & ~ar_open & all_admitted);
+      ar_lag      <= ar_start | (ar_lag & ~ar_open & all_admitted & admitted_same);
       if (ar_start) begin
         ar_seen <= ar_accepted & admitted;
         ar_late <= arvalid & ~ar_accepted & admitted;
