--- a/rtl/dob_csr.sv
+++ b/rtl/dob_csr.sv
@@ -62,7 +62,7 @@
   localparam logic [9:0]  WORD_RESYNC_COUNT   = 10'd7;
   localparam logic [9:0]  WORD_ERR_INJECT     = 10'd8;
 
-  localparam logic [31:0] BLOCK_ID            = 32'h5D0B_0116;
+  localparam logic [31:0] BLOCK_ID            = 32'h5D0B_0117;
   localparam logic [1:0]  RESP_OKAY           = 2'b00;
   localparam logic [1:0]  RESP_SLVERR         = 2'b10;
 
--- a/rtl/dob_tracker.sv
+++ b/rtl/dob_tracker.sv
@@ -67,7 +67,15 @@
   // field, so that the bit mask changes once a lap and not at every write.
   localparam int CQ_BITS     = 10;
   localparam int RR_BITS     = 8;
-  localparam int FETCH_SLOTS = 4;
+
+  // Records fetched ahead of their completions or retirements. A fetch
+  // takes three cycles from its grant to its slot, and waits a cycle
+  // whenever a record write holds its macro, so the completion records,
+  // which the memory side's completions need at up to one a memory cycle,
+  // have eight slots. Read records are retired off the memory path and
+  // keep four.
+  localparam int CQ_SLOTS    = 8;
+  localparam int RR_SLOTS    = 4;
 
   localparam logic [63:0] CQ_LOW_MASK  = 64'h0000_0000_00FF_FFFF;
   localparam logic [63:0] CQ_HIGH_MASK = 64'h0000_FFFF_FF00_0000;
@@ -155,11 +163,11 @@
   logic                     cq_stage_valid;
   completion_t              cq_stage;
   logic [CQ_BITS-1:0]       cq_stage_index;
-  logic [2:0]               cq_slots;
-  logic [1:0]               cq_fill_ptr;
-  logic [1:0]               cq_pop_ptr;
-  logic [2:0]               cq_stored;
-  wire  [COMPLETION_BITS-1:0] cq_buffer [FETCH_SLOTS];
+  logic [3:0]               cq_slots;
+  logic [2:0]               cq_fill_ptr;
+  logic [2:0]               cq_pop_ptr;
+  logic [3:0]               cq_stored;
+  wire  [COMPLETION_BITS-1:0] cq_buffer [CQ_SLOTS];
   completion_t              cq_front;
   logic                     cq_front_valid;
   logic                     cq_pop;
@@ -171,8 +179,8 @@
   // register, so the window stops three records short of full.
   assign completion_room = (cq_tail - cq_head) <= (CQ_BITS+1)'((1 << CQ_BITS) - 3);
   assign cq_front        = completion_t'(cq_buffer[cq_pop_ptr]);
-  assign cq_front_valid  = cq_stored != 3'd0;
-  assign cq_fetch_want   = (cq_fetch != cq_written) & (32'(cq_slots) < FETCH_SLOTS) & ~flush;
+  assign cq_front_valid  = cq_stored != 4'd0;
+  assign cq_fetch_want   = (cq_fetch != cq_written) & (32'(cq_slots) < CQ_SLOTS) & ~flush;
   assign cmp_ready       = flush | (cq_front_valid & ~cq_front.discard);
   assign cq_pop          = ~flush & cq_front_valid & (cq_front.discard | cmp_valid);
   assign word_error      = cq_front.discard | (cmp_status != 2'd0);
@@ -193,7 +201,7 @@
   logic [1:0]             rr_fill_ptr;
   logic [1:0]             rr_pop_ptr;
   logic [2:0]             rr_stored;
-  wire  [11:0]            rr_buffer [FETCH_SLOTS];
+  wire  [11:0]            rr_buffer [RR_SLOTS];
   logic [3:0]             rr_front_id;
   logic [7:0]             rr_front_len;
   logic                   rr_front_valid;
@@ -213,15 +221,19 @@
   assign rr_front_id    = rr_buffer[rr_pop_ptr][11:8];
   assign rr_front_len   = rr_buffer[rr_pop_ptr][7:0];
   assign rr_front_valid = rr_stored != 3'd0;
-  assign rr_fetch_want  = (rr_fetch != rr_written) & (32'(rr_slots) < FETCH_SLOTS);
+  assign rr_fetch_want  = (rr_fetch != rr_written) & (32'(rr_slots) < RR_SLOTS);
   assign reads_ended    = rr_tail == rr_head;
 
   // --------------------------------------------------------------------------
   // SRAM arbitration
   // --------------------------------------------------------------------------
 
-  // Completion writes take their macro first. They alternate between the
-  // two macros, so every other request waits at most one cycle.
+  // Record writes take their macro first, completion records before read
+  // records, and fetches take a macro that no write holds. Consecutive
+  // record writes alternate between the macros, but after a cycle without
+  // one the next may fall on the macro that the next fetch needs, so a
+  // fetch keeps pace with the writes and gets ahead of them only while
+  // they pause. The completion slots cover that.
   // Without a write the mask and data pins keep the staged completion's
   // values, which the macro ignores, rather than returning to zero: each
   // toggle of those 48 pins costs internal power in the macro.
@@ -366,8 +378,8 @@
         cq_head    <= cq_head + 1'b1;
         cq_pop_ptr <= cq_pop_ptr + 1'b1;
       end
-      cq_slots  <= cq_slots + 3'(|grant_cq_read) - 3'(cq_pop);
-      cq_stored <= cq_stored + 3'(cq_capture) - 3'(cq_pop);
+      cq_slots  <= cq_slots + 4'(|grant_cq_read) - 4'(cq_pop);
+      cq_stored <= cq_stored + 4'(cq_capture) - 4'(cq_pop);
     end
   end
 
@@ -385,7 +397,7 @@
     cq_stage_index <= cq_tail[CQ_BITS-1:0];
   end
 
-  for (genvar slot = 0; slot < FETCH_SLOTS; slot++) begin : g_cq_slot
+  for (genvar slot = 0; slot < CQ_SLOTS; slot++) begin : g_cq_slot
     logic                       slot_clock;
     logic [COMPLETION_BITS-1:0] record_q;
 
@@ -393,7 +405,7 @@
 
     dob_icg u_gate (
       .clk         (clk),
-      .enable      (cq_capture & (cq_fill_ptr == 2'(slot))),
+      .enable      (cq_capture & (cq_fill_ptr == 3'(slot))),
       .test_enable (scan_en),
       .gclk        (slot_clock)
     );
@@ -515,7 +527,7 @@
     end
   end
 
-  for (genvar slot = 0; slot < FETCH_SLOTS; slot++) begin : g_rr_slot
+  for (genvar slot = 0; slot < RR_SLOTS; slot++) begin : g_rr_slot
     logic        slot_clock;
     logic [11:0] record_q;
 
