diff --git a/rtl/dob_csr.sv b/rtl/dob_csr.sv
index 925453e..acbebad 100644
--- a/rtl/dob_csr.sv
+++ b/rtl/dob_csr.sv
@@ -12,7 +12,7 @@ module dob_csr (
   // AXI4-Lite subordinate
   input  logic        csr_awvalid,
   output logic        csr_awready,
-  // Address bits [1:0] and data bits [30:7] are not read
+  // Address bits [1:0] and data bits [30:8] are not read
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [11:0] csr_awaddr,
   input  logic        csr_wvalid,
@@ -61,12 +61,12 @@ module dob_csr (
   localparam logic [9:0]  WORD_RESYNC_COUNT   = 10'd7;
   localparam logic [9:0]  WORD_ERR_INJECT     = 10'd8;
 
-  localparam logic [31:0] BLOCK_ID            = 32'h5D0B_0100;
+  localparam logic [31:0] BLOCK_ID            = 32'h5D0B_0101;
   localparam logic [1:0]  RESP_OKAY           = 2'b00;
   localparam logic [1:0]  RESP_SLVERR         = 2'b10;
 
-  logic [6:0]  irq_status;
-  logic [6:0]  irq_enable;
+  logic [7:0]  irq_status;
+  logic [7:0]  irq_enable;
   logic        info_valid;
   logic [3:0]  info_event;
   logic [4:0]  info_id;
@@ -82,7 +82,7 @@ module dob_csr (
   logic        aw_held;
   logic [9:0]  aw_word;
   logic        w_held;
-  logic [6:0]  w_bits;
+  logic [7:0]  w_bits;
   logic        w_top_bit;
   logic [3:0]  w_strb;
   logic        write_fire;
@@ -123,7 +123,7 @@ module dob_csr (
       aw_word <= csr_awaddr[11:2];
     end
     if (w_take) begin
-      w_bits    <= csr_wdata[6:0];
+      w_bits    <= csr_wdata[7:0];
       w_top_bit <= csr_wdata[31];
       w_strb    <= csr_wstrb;
     end
@@ -183,18 +183,20 @@ module dob_csr (
   // Writes and the collector window meet on the same edge. Events of the
   // window are treated as arriving after the write, so a clear never hides
   // an event that software has not seen.
-  logic [6:0]  irq_status_next;
-  logic [6:0]  irq_enable_next;
+  logic [7:0]  irq_status_next;
+  logic [7:0]  irq_enable_next;
   logic [16:0] corr_sum;
   logic [16:0] unc_sum;
   logic [15:0] corr_kept;
   logic [15:0] unc_kept;
   logic        info_clear;
+  logic [2:0]  resync_lost;
+  logic        count_lost;
 
   assign info_clear = write_err_info & w_strb[3] & w_top_bit;
 
-  assign irq_status_next = (irq_status & ~(w_bits & byte_mask[6:0] & {7{write_irq_status}})) | window_events;
-  assign irq_enable_next = write_irq_enable ? (((w_bits & byte_mask[6:0]) | (irq_enable & ~byte_mask[6:0])) | 7'd1) : irq_enable;
+  assign irq_status_next = (irq_status & ~(w_bits & byte_mask[7:0] & {8{write_irq_status}})) | {count_lost, window_events};
+  assign irq_enable_next = write_irq_enable ? (((w_bits & byte_mask[7:0]) | (irq_enable & ~byte_mask[7:0])) | 8'd1) : irq_enable;
 
   assign corr_kept = write_corr_count ? (corr_count & ~byte_mask) : corr_count;
   assign unc_kept  = write_unc_count ? (unc_count & ~byte_mask) : unc_count;
@@ -203,8 +205,8 @@ module dob_csr (
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 7'd0;
-      irq_enable <= 7'd1;
+      irq_status <= 8'd0;
+      irq_enable <= 8'd1;
       csr_irq    <= 1'b0;
       corr_count <= 16'd0;
       unc_count  <= 16'd0;
@@ -245,6 +247,8 @@ module dob_csr (
     assign kept = (write_resync_count && w_strb[replica]) ? 8'd0 : resync_count[replica];
     assign sum  = {1'b0, kept} + {8'd0, window_resync[replica]};
 
+    assign resync_lost[replica] = sum[8];
+
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         resync_count[replica] <= 8'd0;
@@ -254,13 +258,17 @@ module dob_csr (
     end
   end
 
+  // An event that its counter cannot take, because the count would pass
+  // its maximum, sets COUNT_SAT.
+  assign count_lost = corr_sum[16] | unc_sum[16] | (|resync_lost);
+
   // A written byte arms or disarms its bits, and a bit used in the window
   // that just closed is cleared.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       inject_armed <= 7'd0;
     end else if (write_err_inject) begin
-      inject_armed <= (w_bits & byte_mask[6:0]) | (inject_armed & ~window_inject_used & ~byte_mask[6:0]);
+      inject_armed <= (w_bits[6:0] & byte_mask[6:0]) | (inject_armed & ~window_inject_used & ~byte_mask[6:0]);
     end else begin
       inject_armed <= inject_armed & ~window_inject_used;
     end
@@ -308,8 +316,8 @@ module dob_csr (
     case (ar_word)
       WORD_ID:             read_value = BLOCK_ID;
       WORD_STATUS:         read_value = {26'd0, status};
-      WORD_IRQ_STATUS:     read_value = {25'd0, irq_status};
-      WORD_IRQ_ENABLE:     read_value = {25'd0, irq_enable};
+      WORD_IRQ_STATUS:     read_value = {24'd0, irq_status};
+      WORD_IRQ_ENABLE:     read_value = {24'd0, irq_enable};
       WORD_ERR_INFO:       read_value = {info_valid, 19'd0, info_replica, info_id, info_event};
       WORD_ERR_CORR_COUNT: read_value = {16'd0, corr_count};
       WORD_ERR_UNC_COUNT:  read_value = {16'd0, unc_count};
