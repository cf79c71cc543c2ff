--- a/rtl/dob_csr.sv
+++ b/rtl/dob_csr.sv
@@ -61,7 +61,7 @@
   localparam logic [9:0]  WORD_RESYNC_COUNT   = 10'd7;
   localparam logic [9:0]  WORD_ERR_INJECT     = 10'd8;
 
-  localparam logic [31:0] BLOCK_ID            = 32'h5D0B_0101;
+  localparam logic [31:0] BLOCK_ID            = 32'h5D0B_0102;
   localparam logic [1:0]  RESP_OKAY           = 2'b00;
   localparam logic [1:0]  RESP_SLVERR         = 2'b10;
 
--- a/rtl/dob_csr_events.sv
+++ b/rtl/dob_csr_events.sv
@@ -10,6 +10,7 @@
 
   // Datapath events and status
   input  logic [6:0] evt_pulse,
+  input  logic       corr_owed,
   input  logic [4:0] evt_id,
   input  logic [2:0] evt_replica,
   input  logic [2:0] status_flagged,
@@ -55,7 +56,9 @@
   end
 
   assign flagged_rise = status_flagged & ~flagged_previous;
-  assign corr_now     = {1'b0, evt_pulse[2]};
+  // A corrected codeword owed by the read buffer counts in a cycle without
+  // a corrected event; it is no event and sets no status bit.
+  assign corr_now     = {1'b0, evt_pulse[2] | corr_owed};
   assign unc_now      = 4'(evt_pulse[3]) + 4'(evt_pulse[4]) + 4'(evt_pulse[5]) + 4'(evt_pulse[6]);
 
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/dob_rbuf.sv
+++ b/rtl/dob_rbuf.sv
@@ -49,7 +49,8 @@
   output logic        wevt_hold,
   output logic [6:0]  back_evt_pulse,
   output logic [4:0]  back_evt_id,
-  output logic        back_fatal
+  output logic        back_fatal,
+  output logic        back_corr_owed
 );
 
   localparam int          OUT_DEPTH = 3;
@@ -195,7 +196,9 @@
   // stream at one a cycle with the credit taken from registers only.
   assign out_count  = {1'b0, out_valid[0]} + {1'b0, out_valid[1]} + {1'b0, out_valid[2]};
   assign pipe_count = {2'd0, fetch_pending} + {2'd0, hold_valid} + {1'b0, out_count};
-  assign launch     = core_link_up & (read_gray != publish_gray_seen) & (pipe_count < PIPE_LIMIT);
+  // No read is launched while a corrected codeword is owed to the event
+  // collector (see the events section below).
+  assign launch     = core_link_up & (read_gray != publish_gray_seen) & (pipe_count < PIPE_LIMIT) & ~back_corr_owed;
 
   assign rbuf_rd_enable = launch;
   assign rbuf_rd_addr   = read_ptr[7:0];
@@ -396,6 +399,21 @@
 
   assign pulse = {read_resp | owed_emit, read_control, wevt_parity, read_uncorrectable, read_corrected, 2'b00};
 
+  // A beat whose data word and control field are both corrected carries
+  // two corrected codewords. Its event pulse counts one, and the other is
+  // owed. The collector counts a corrected codeword in every cycle in
+  // which the event pulse is high or one is owed; an owed one is settled
+  // in a cycle with the pulse low. While one is owed no read is launched,
+  // so only the two beats already in flight can add to the count, which
+  // therefore never passes three.
+  logic [1:0] corr_owed;
+  logic       read_both;
+  logic       corr_send;
+
+  assign read_both      = hold_move & dec_corrected & control_corrected;
+  assign back_corr_owed = corr_owed != 2'd0;
+  assign corr_send      = back_corr_owed & ~back_evt_pulse[2];
+
   // ID of the lowest pulsing bit
   always_comb begin
     if (read_corrected | read_uncorrectable) begin
@@ -409,6 +427,14 @@
     end
   end
 
+  always_ff @(posedge clk_core_gated or negedge rst_core_sync_n) begin
+    if (!rst_core_sync_n) begin
+      corr_owed <= 2'd0;
+    end else begin
+      corr_owed <= corr_owed + {1'b0, read_both} - {1'b0, corr_send};
+    end
+  end
+
   always_ff @(posedge clk_core_gated or negedge rst_core_sync_n) begin
     if (!rst_core_sync_n) begin
       resp_owed      <= 2'd0;
--- a/rtl/sense_dob.sv
+++ b/rtl/sense_dob.sv
@@ -280,6 +280,7 @@
   logic        core_drained;
   logic [6:0]  back_evt_pulse;
   logic [4:0]  back_evt_id;
+  logic        back_corr_owed;
   logic        back_fatal;
   logic [6:0]  inject_req;
   logic [6:0]  inject_done;
@@ -865,7 +866,8 @@
     .wevt_hold         (wevt_hold),
     .back_evt_pulse    (back_evt_pulse),
     .back_evt_id       (back_evt_id),
-    .back_fatal        (back_fatal)
+    .back_fatal        (back_fatal),
+    .back_corr_owed    (back_corr_owed)
   );
 
   dob_mem_mgr u_mem_mgr (
@@ -1065,6 +1067,7 @@
     .rst_n               (rst_core_sync_n),
     .cfg_phase           (cfg_phase),
     .evt_pulse           (evt_pulse),
+    .corr_owed           (back_corr_owed),
     .evt_id              (evt_id),
     .evt_replica         (evt_replica),
     .status_flagged      (status_flagged),
