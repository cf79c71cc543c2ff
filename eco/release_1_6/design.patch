diff --git a/rtl/dob_csr.sv b/rtl/dob_csr.sv
index 4d1d7fb..c469ca0 100644
--- a/rtl/dob_csr.sv
+++ b/rtl/dob_csr.sv
@@ -35,6 +35,7 @@ module dob_csr (
   // Hand-off from the event collector
   input  logic [6:0]  window_events,
   input  logic        window_info_valid,
+  input  logic        window_info_more,
   input  logic [3:0]  window_info_event,
   input  logic [4:0]  window_info_id,
   input  logic [2:0]  window_info_replica,
@@ -61,13 +62,14 @@ module dob_csr (
   localparam logic [9:0]  WORD_RESYNC_COUNT   = 10'd7;
   localparam logic [9:0]  WORD_ERR_INJECT     = 10'd8;
 
-  localparam logic [31:0] BLOCK_ID            = 32'h5D0B_0102;
+  localparam logic [31:0] BLOCK_ID            = 32'h5D0B_0103;
   localparam logic [1:0]  RESP_OKAY           = 2'b00;
   localparam logic [1:0]  RESP_SLVERR         = 2'b10;
 
   logic [7:0]  irq_status;
   logic [7:0]  irq_enable;
   logic        info_valid;
+  logic        info_overflow;
   logic [3:0]  info_event;
   logic [4:0]  info_id;
   logic [2:0]  info_replica;
@@ -239,6 +241,20 @@ module dob_csr (
     end
   end
 
+  // OVERFLOW: a logged event arrived while the log was valid. A clear and
+  // a window meet as a clear followed by the window's events, so after a
+  // clear only a second logged event of the same window sets the bit.
+  // COUNT_SAT and an owed corrected count are no logged events.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      info_overflow <= 1'b0;
+    end else if (info_clear) begin
+      info_overflow <= window_info_more;
+    end else begin
+      info_overflow <= info_overflow | (info_valid & window_info_valid) | window_info_more;
+    end
+  end
+
   // Resynchronization counts, one byte a replica
   for (genvar replica = 0; replica < 3; replica++) begin : g_resync
     logic [7:0] kept;
@@ -318,7 +334,7 @@ module dob_csr (
       WORD_STATUS:         read_value = {26'd0, status};
       WORD_IRQ_STATUS:     read_value = {24'd0, irq_status};
       WORD_IRQ_ENABLE:     read_value = {24'd0, irq_enable};
-      WORD_ERR_INFO:       read_value = {info_valid, 19'd0, info_replica, info_id, info_event};
+      WORD_ERR_INFO:       read_value = {info_valid, info_overflow, 18'd0, info_replica, info_id, info_event};
       WORD_ERR_CORR_COUNT: read_value = {16'd0, corr_count};
       WORD_ERR_UNC_COUNT:  read_value = {16'd0, unc_count};
       WORD_RESYNC_COUNT:   read_value = {8'd0, resync_count[2], resync_count[1], resync_count[0]};
diff --git a/rtl/dob_csr_events.sv b/rtl/dob_csr_events.sv
index 608f43e..58cc41a 100644
--- a/rtl/dob_csr_events.sv
+++ b/rtl/dob_csr_events.sv
@@ -25,6 +25,7 @@ module dob_csr_events (
   // Hand-off to the configuration registers
   output logic [6:0] window_events,
   output logic       window_info_valid,
+  output logic       window_info_more,
   output logic [3:0] window_info_event,
   output logic [4:0] window_info_id,
   output logic [2:0] window_info_replica,
@@ -98,6 +99,19 @@ module dob_csr_events (
     end
   end
 
+  // A second logged event of the window: a core cycle with events after
+  // one that already had some. The events of one core cycle are logged
+  // together, as one entry, so they count once. The window restarts on
+  // the clk_cfg edge with at most one such cycle, so the flag restarts
+  // low there.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_info_more <= 1'b0;
+    end else begin
+      window_info_more <= keep_window & (window_info_more | (window_info_valid & (|evt_pulse)));
+    end
+  end
+
   // First event of the window, held until the window is taken
   always_ff @(posedge clk) begin
     if ((|evt_pulse) && !(window_info_valid && keep_window)) begin
diff --git a/rtl/sense_dob.sv b/rtl/sense_dob.sv
index 50b5bf0..9ce1529 100644
--- a/rtl/sense_dob.sv
+++ b/rtl/sense_dob.sv
@@ -1043,6 +1043,7 @@ module sense_dob
   logic       front_event;
   logic [6:0] window_events;
   logic       window_info_valid;
+  logic       window_info_more;
   logic [3:0] window_info_event;
   logic [4:0] window_info_id;
   logic [2:0] window_info_replica;
@@ -1078,6 +1079,7 @@ module sense_dob
     .inject_done         (inject_done),
     .window_events       (window_events),
     .window_info_valid   (window_info_valid),
+    .window_info_more    (window_info_more),
     .window_info_event   (window_info_event),
     .window_info_id      (window_info_id),
     .window_info_replica (window_info_replica),
@@ -1114,6 +1116,7 @@ module sense_dob
     .csr_irq             (csr_irq),
     .window_events       (window_events),
     .window_info_valid   (window_info_valid),
+    .window_info_more    (window_info_more),
     .window_info_event   (window_info_event),
     .window_info_id      (window_info_id),
     .window_info_replica (window_info_replica),
