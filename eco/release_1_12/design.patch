--- a/design.json
+++ b/design.json
@@ -16,8 +16,9 @@
     "rtl/dob_req_cdc.sv",
     "rtl/dob_resp.sv",
     "rtl/dob_rst_sync.sv",
-    "rtl/dob_sram_1p.sv",
+    "rtl/dob_sram_1p_256x64.sv",
     "rtl/dob_sram_2p.sv",
+    "rtl/dob_sram_2p_512.sv",
     "rtl/dob_sync.sv",
     "rtl/dob_tracker.sv",
     "rtl/dob_voter.sv",
@@ -87,8 +88,9 @@
   "spec": "doc/spec.rst",
   "model": "model/dob_model_pkg.sv",
   "macros": [
-    "RM_IHPSG13_1P_256x32_c2_bm_bist",
-    "RM_IHPSG13_2P_256x32_c2_bm_bist"
+    "RM_IHPSG13_1P_256x64_c2_bm_bist",
+    "RM_IHPSG13_2P_256x32_c2_bm_bist",
+    "RM_IHPSG13_2P_512x32_c2_bm_bist"
   ],
   "platform": "ihp-sg13g2",
   "flow": {
--- a/rtl/dob_csr.sv
+++ b/rtl/dob_csr.sv
@@ -62,7 +62,7 @@
   localparam logic [9:0]  WORD_RESYNC_COUNT   = 10'd7;
   localparam logic [9:0]  WORD_ERR_INJECT     = 10'd8;
 
-  localparam logic [31:0] BLOCK_ID            = 32'h5D0B_0106;
+  localparam logic [31:0] BLOCK_ID            = 32'h5D0B_0116;
   localparam logic [1:0]  RESP_OKAY           = 2'b00;
   localparam logic [1:0]  RESP_SLVERR         = 2'b10;
 
--- a/rtl/dob_mem_mgr.sv
+++ b/rtl/dob_mem_mgr.sv
@@ -63,7 +63,7 @@
   input  logic [3:0]  fill_req_cache,
   input  logic [2:0]  fill_req_prot,
   output logic        fill_req_take,
-  output logic [9:0]  words_done,
+  output logic [10:0] words_done,
 
   // Read buffer
   output logic        reserve_valid,
@@ -497,7 +497,7 @@
   logic [PTR_BITS-1:0] writes_outstanding;
   logic [8:0] reads_outstanding;
   logic       idle_stop;
-  logic [9:0] done_count;
+  logic [10:0] done_count;
 
   assign b_fire        = mem_bvalid & mem_bready;
   assign b_error       = (mem_bresp != 2'b00) | (mem_bid != 5'd0);
@@ -513,7 +513,7 @@
     if (!mem_link_rst_n) begin
       b_count    <= 2'd0;
       b_queue    <= 2'b00;
-      done_count <= 10'd0;
+      done_count <= 11'd0;
     end else begin
       b_count <= b_count_next;
       if (b_pop) begin
@@ -522,7 +522,7 @@
       if (b_push) begin
         b_queue[b_count_after[0]] <= b_error;
       end
-      done_count <= done_count + {9'd0, complete};
+      done_count <= done_count + {10'd0, complete};
     end
   end
 
--- a/rtl/dob_pkg.sv
+++ b/rtl/dob_pkg.sv
@@ -14,7 +14,7 @@
   localparam int TAG_BITS       = 7;
   localparam int TAG_COUNT      = 1 << TAG_BITS;
   localparam int TAG_PTR_BITS   = TAG_BITS + 1;
-  localparam int SEQ_BITS       = 10;
+  localparam int SEQ_BITS       = 11;
 
   // --------------------------------------------------------------------------
   // Request queue entry
--- a/rtl/dob_req_cdc.sv
+++ b/rtl/dob_req_cdc.sv
@@ -19,21 +19,21 @@
   input  logic [1:0]  rq_burst,
   input  logic [3:0]  rq_cache,
   input  logic [2:0]  rq_prot,
-  input  logic [9:0]  rq_wseq,
+  input  logic [10:0] rq_wseq,
   input  logic        fill_rq_valid,
   output logic        fill_rq_ready,
   input  logic [3:0]  fill_rq_entry,
   input  logic [31:3] fill_rq_addr,
   input  logic [3:0]  fill_rq_cache,
   input  logic [2:0]  fill_rq_prot,
-  input  logic [9:0]  fill_rq_wseq,
-  input  logic [9:0]  word_base,
+  input  logic [10:0] fill_rq_wseq,
+  input  logic [10:0] word_base,
 
   // Memory side
   input  logic        clk_mem_gated,
   input  logic        mem_xclr_n,
   input  logic        mem_link_up,
-  input  logic [9:0]  words_done,
+  input  logic [10:0] words_done,
   output logic        req_valid,
   output logic        req_ordered,
   output logic [3:0]  req_id,
@@ -55,8 +55,8 @@
 
   // Both FIFOs hold 8 entries, with 4-bit pointers
   localparam int DEPTH      = 8;
-  localparam int WIDTH      = 66;
-  localparam int FILL_WIDTH = 50;
+  localparam int WIDTH      = 67;
+  localparam int FILL_WIDTH = 51;
 
   // Gray code conversion
   function automatic logic [3:0] to_gray(input logic [3:0] value);
@@ -73,11 +73,11 @@
   endfunction
 
   // A request's count is reached when the count minus the completed words,
-  // modulo 1024, is 0 or at least 512.
-  function automatic logic count_reached(input logic [9:0] wseq, input logic [9:0] done);
-    logic [9:0] gap;
+  // modulo 2,048, is 0 or at least 1,024.
+  function automatic logic count_reached(input logic [10:0] wseq, input logic [10:0] done);
+    logic [10:0] gap;
     gap = wseq - done;
-    return (gap == 10'd0) | gap[9];
+    return (gap == 11'd0) | gap[10];
   endfunction
 
   logic                  core_link_rst_n;
@@ -108,7 +108,7 @@
   logic [3:0] push_ptr_next;
   logic [3:0] read_gray_seen;
   logic [3:0] read_ptr_seen;
-  logic [9:0] wseq_relative;
+  logic [10:0] wseq_relative;
 
   // An entry is written at the push and published one edge later, from a
   // register that the core reset clears. A push that meets the reset's
@@ -182,7 +182,7 @@
   logic [3:0] fill_push_ptr_next;
   logic [3:0] fill_read_gray_seen;
   logic [3:0] fill_read_ptr_seen;
-  logic [9:0] fill_wseq_relative;
+  logic [10:0] fill_wseq_relative;
 
   assign fill_rq_ready      = fill_ready_q & core_link_up;
   assign fill_push          = fill_rq_valid & fill_rq_ready;
@@ -261,14 +261,14 @@
   assign write_ptr_seen = from_gray(write_gray_seen);
   assign req_valid      = mem_link_up & (read_gray != write_gray_seen);
 
-  assign {req_id, req_addr, req_len, req_size, req_burst, req_cache, req_prot} = entry[read_ptr[2:0]][WIDTH-1:10];
+  assign {req_id, req_addr, req_len, req_size, req_burst, req_cache, req_prot} = entry[read_ptr[2:0]][WIDTH-1:11];
 
   // Entries from the head up to ordered_ptr have reached their count. The
   // first entry past them is compared every cycle, so it is found in the
   // cycle in which its count is reached, and the modular compare is only
-  // ever made while it is fewer than 512 words behind the completions.
+  // ever made while it is fewer than 1,024 words behind the completions.
   assign ordered_check = mem_link_up & (ordered_ptr != write_ptr_seen);
-  assign ordered_now   = ordered_check & count_reached(entry[ordered_ptr[2:0]][9:0], words_done);
+  assign ordered_now   = ordered_check & count_reached(entry[ordered_ptr[2:0]][10:0], words_done);
   assign req_ordered   = (ordered_ptr != read_ptr) | ordered_now;
 
   always_ff @(posedge clk_mem_gated or negedge mem_xclr_n) begin
@@ -309,10 +309,10 @@
   assign fill_write_ptr_seen = from_gray(fill_write_gray_seen);
   assign fill_req_valid      = mem_link_up & (fill_read_gray != fill_write_gray_seen);
 
-  assign {fill_req_entry, fill_req_addr, fill_req_cache, fill_req_prot} = fill_entry[fill_read_ptr[2:0]][FILL_WIDTH-1:10];
+  assign {fill_req_entry, fill_req_addr, fill_req_cache, fill_req_prot} = fill_entry[fill_read_ptr[2:0]][FILL_WIDTH-1:11];
 
   assign fill_ordered_check = mem_link_up & (fill_ordered_ptr != fill_write_ptr_seen);
-  assign fill_ordered_now   = fill_ordered_check & count_reached(fill_entry[fill_ordered_ptr[2:0]][9:0], words_done);
+  assign fill_ordered_now   = fill_ordered_check & count_reached(fill_entry[fill_ordered_ptr[2:0]][10:0], words_done);
   assign fill_req_ordered   = (fill_ordered_ptr != fill_read_ptr) | fill_ordered_now;
 
   always_ff @(posedge clk_mem_gated or negedge mem_xclr_n) begin
--- /dev/null
+++ b/rtl/dob_sram_1p_256x64.sv
@@ -0,0 +1,44 @@
+// ----------------------------------------------------------------------------
+// dob_sram_1p_256x64.sv
+// Single-port 256x64 SRAM macro wrapper with bit mask
+// ----------------------------------------------------------------------------
+
+module dob_sram_1p_256x64 (
+  input  logic        clk,
+  input  logic        enable,
+  input  logic        write,
+  input  logic [7:0]  addr,
+  input  logic [63:0] mask,
+  input  logic [63:0] wdata,
+  output logic [63:0] rdata
+);
+
+  logic write_enable;
+  logic read_enable;
+
+  assign write_enable = enable & write;
+  assign read_enable  = enable & ~write;
+
+  // A write changes only the bits whose mask bit is set. The kit requires
+  // A_DLY tied high, and BIST is unused.
+  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
+    .A_CLK       (clk),
+    .A_MEN       (enable),
+    .A_WEN       (write_enable),
+    .A_REN       (read_enable),
+    .A_ADDR      (addr),
+    .A_DIN       (wdata),
+    .A_DLY       (1'b1),
+    .A_DOUT      (rdata),
+    .A_BM        (mask),
+    .A_BIST_CLK  (1'b0),
+    .A_BIST_EN   (1'b0),
+    .A_BIST_MEN  (1'b0),
+    .A_BIST_WEN  (1'b0),
+    .A_BIST_REN  (1'b0),
+    .A_BIST_ADDR (8'd0),
+    .A_BIST_DIN  (64'd0),
+    .A_BIST_BM   (64'd0)
+  );
+
+endmodule
--- /dev/null
+++ b/rtl/dob_sram_2p_512.sv
@@ -0,0 +1,58 @@
+// ----------------------------------------------------------------------------
+// dob_sram_2p_512.sv
+// Two-port 512x32 SRAM macro wrapper
+// ----------------------------------------------------------------------------
+
+module dob_sram_2p_512 (
+  input  logic        wr_clk,
+  input  logic        wr_enable,
+  input  logic [8:0]  wr_addr,
+  input  logic [31:0] wr_data,
+  input  logic        rd_clk,
+  input  logic        rd_enable,
+  input  logic [8:0]  rd_addr,
+  output logic [31:0] rd_data
+);
+
+  logic [31:0] unused_port_a_dout;
+
+  // Port A writes on wr_clk and port B reads on rd_clk. The kit requires
+  // both DLY pins tied high.
+  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
+    .A_CLK       (wr_clk),
+    .A_MEN       (wr_enable),
+    .A_WEN       (wr_enable),
+    .A_REN       (1'b0),
+    .A_ADDR      (wr_addr),
+    .A_DIN       (wr_data),
+    .A_DLY       (1'b1),
+    .A_DOUT      (unused_port_a_dout),
+    .A_BM        ({32{1'b1}}),
+    .A_BIST_CLK  (1'b0),
+    .A_BIST_EN   (1'b0),
+    .A_BIST_MEN  (1'b0),
+    .A_BIST_WEN  (1'b0),
+    .A_BIST_REN  (1'b0),
+    .A_BIST_ADDR (9'd0),
+    .A_BIST_DIN  (32'd0),
+    .A_BIST_BM   (32'd0),
+    .B_CLK       (rd_clk),
+    .B_MEN       (rd_enable),
+    .B_WEN       (1'b0),
+    .B_REN       (rd_enable),
+    .B_ADDR      (rd_addr),
+    .B_DIN       (32'd0),
+    .B_DLY       (1'b1),
+    .B_DOUT      (rd_data),
+    .B_BM        ({32{1'b1}}),
+    .B_BIST_CLK  (1'b0),
+    .B_BIST_EN   (1'b0),
+    .B_BIST_MEN  (1'b0),
+    .B_BIST_WEN  (1'b0),
+    .B_BIST_REN  (1'b0),
+    .B_BIST_ADDR (9'd0),
+    .B_BIST_DIN  (32'd0),
+    .B_BIST_BM   (32'd0)
+  );
+
+endmodule
--- a/rtl/dob_tracker.sv
+++ b/rtl/dob_tracker.sv
@@ -56,13 +56,23 @@
   output logic [1:0]              ram_enable,
   output logic [1:0]              ram_write,
   output logic [7:0]              ram_addr  [2],
-  output logic [31:0]             ram_wdata [2],
-  input  logic [31:0]             ram_rdata [2]
+  output logic [63:0]             ram_mask  [2],
+  output logic [63:0]             ram_wdata [2],
+  input  logic [63:0]             ram_rdata [2]
 );
 
-  localparam int RECORD_BITS = 8;
+  // A 64-bit row holds two completion records and one read record. The
+  // completion ring is 1,024 records, so that the buffer's own full flag
+  // stops the drain before the records do. The index's top bit picks the
+  // field, so that the bit mask changes once a lap and not at every write.
+  localparam int CQ_BITS     = 10;
+  localparam int RR_BITS     = 8;
   localparam int FETCH_SLOTS = 4;
 
+  localparam logic [63:0] CQ_LOW_MASK  = 64'h0000_0000_00FF_FFFF;
+  localparam logic [63:0] CQ_HIGH_MASK = 64'h0000_FFFF_FF00_0000;
+  localparam logic [63:0] RR_MASK      = 64'h0FFF_0000_0000_0000;
+
   // --------------------------------------------------------------------------
   // Write tags
   // --------------------------------------------------------------------------
@@ -138,13 +148,13 @@
   // Completion records
   // --------------------------------------------------------------------------
 
-  logic [RECORD_BITS:0]     cq_tail;
-  logic [RECORD_BITS:0]     cq_written;
-  logic [RECORD_BITS:0]     cq_fetch;
-  logic [RECORD_BITS:0]     cq_head;
+  logic [CQ_BITS:0]         cq_tail;
+  logic [CQ_BITS:0]         cq_written;
+  logic [CQ_BITS:0]         cq_fetch;
+  logic [CQ_BITS:0]         cq_head;
   logic                     cq_stage_valid;
   completion_t              cq_stage;
-  logic [RECORD_BITS-1:0]   cq_stage_index;
+  logic [CQ_BITS-1:0]       cq_stage_index;
   logic [2:0]               cq_slots;
   logic [1:0]               cq_fill_ptr;
   logic [1:0]               cq_pop_ptr;
@@ -159,7 +169,7 @@
 
   // Two words can be on their way between the drain and the staging
   // register, so the window stops three records short of full.
-  assign completion_room = (cq_tail - cq_head) <= (RECORD_BITS+1)'((1 << RECORD_BITS) - 3);
+  assign completion_room = (cq_tail - cq_head) <= (CQ_BITS+1)'((1 << CQ_BITS) - 3);
   assign cq_front        = completion_t'(cq_buffer[cq_pop_ptr]);
   assign cq_front_valid  = cq_stored != 3'd0;
   assign cq_fetch_want   = (cq_fetch != cq_written) & (32'(cq_slots) < FETCH_SLOTS) & ~flush;
@@ -171,14 +181,14 @@
   // Read records
   // --------------------------------------------------------------------------
 
-  logic [RECORD_BITS:0]   rr_tail;
-  logic [RECORD_BITS:0]   rr_written;
-  logic [RECORD_BITS:0]   rr_fetch;
-  logic [RECORD_BITS:0]   rr_head;
+  logic [RR_BITS:0]       rr_tail;
+  logic [RR_BITS:0]       rr_written;
+  logic [RR_BITS:0]       rr_fetch;
+  logic [RR_BITS:0]       rr_head;
   logic [1:0]             rr_stage_count;
   logic                   rr_stage_ptr;
   wire  [11:0]            rr_stage_data  [2];
-  wire  [RECORD_BITS-1:0] rr_stage_index [2];
+  wire  [RR_BITS-1:0]     rr_stage_index [2];
   logic [2:0]             rr_slots;
   logic [1:0]             rr_fill_ptr;
   logic [1:0]             rr_pop_ptr;
@@ -194,12 +204,12 @@
   logic                   end_beat;
 
   (* keep *)
-  logic [RECORD_BITS:0]   rr_tail_advanced;
+  logic [RR_BITS:0]       rr_tail_advanced;
 
   assign rr_tail_advanced = rr_tail + 1'b1;
 
   assign read_room      = (rr_stage_count != 2'd2) &
-                          (rr_tail - rr_head) <= (RECORD_BITS+1)'((1 << RECORD_BITS) - 2);
+                          (rr_tail - rr_head) <= (RR_BITS+1)'((1 << RR_BITS) - 2);
   assign rr_front_id    = rr_buffer[rr_pop_ptr][11:8];
   assign rr_front_len   = rr_buffer[rr_pop_ptr][7:0];
   assign rr_front_valid = rr_stored != 3'd0;
@@ -212,6 +222,9 @@
 
   // Completion writes take their macro first. They alternate between the
   // two macros, so every other request waits at most one cycle.
+  // Without a write the mask and data pins keep the staged completion's
+  // values, which the macro ignores, rather than returning to zero: each
+  // toggle of those 48 pins costs internal power in the macro.
   logic [1:0] grant_cq_write;
   logic [1:0] grant_rr_write;
   logic [1:0] grant_cq_read;
@@ -232,17 +245,21 @@
       ram_enable[bank] = grant_cq_write[bank] | grant_rr_write[bank] | grant_cq_read[bank] | grant_rr_read[bank];
       ram_write[bank]  = grant_cq_write[bank] | grant_rr_write[bank];
       if (grant_cq_write[bank]) begin
-        ram_addr[bank]  = {1'b0, cq_stage_index[RECORD_BITS-1:1]};
-        ram_wdata[bank] = 32'(cq_stage);
+        ram_addr[bank]  = cq_stage_index[CQ_BITS-2:1];
+        ram_mask[bank]  = cq_stage_index[CQ_BITS-1] ? CQ_HIGH_MASK : CQ_LOW_MASK;
+        ram_wdata[bank] = {16'd0, {2{cq_stage}}};
       end else if (grant_rr_write[bank]) begin
-        ram_addr[bank]  = {1'b1, rr_stage_index[rr_stage_ptr][RECORD_BITS-1:1]};
-        ram_wdata[bank] = 32'(rr_stage_data[rr_stage_ptr]);
+        ram_addr[bank]  = {1'b0, rr_stage_index[rr_stage_ptr][RR_BITS-1:1]};
+        ram_mask[bank]  = RR_MASK;
+        ram_wdata[bank] = {4'd0, rr_stage_data[rr_stage_ptr], 48'd0};
       end else if (grant_cq_read[bank]) begin
-        ram_addr[bank]  = {1'b0, cq_fetch[RECORD_BITS-1:1]};
-        ram_wdata[bank] = 32'd0;
+        ram_addr[bank]  = cq_fetch[CQ_BITS-2:1];
+        ram_mask[bank]  = cq_stage_index[CQ_BITS-1] ? CQ_HIGH_MASK : CQ_LOW_MASK;
+        ram_wdata[bank] = {16'd0, {2{cq_stage}}};
       end else begin
-        ram_addr[bank]  = {1'b1, rr_fetch[RECORD_BITS-1:1]};
-        ram_wdata[bank] = 32'd0;
+        ram_addr[bank]  = {1'b0, rr_fetch[RR_BITS-1:1]};
+        ram_mask[bank]  = cq_stage_index[CQ_BITS-1] ? CQ_HIGH_MASK : CQ_LOW_MASK;
+        ram_wdata[bank] = {16'd0, {2{cq_stage}}};
       end
     end
   end
@@ -254,30 +271,38 @@
   // --------------------------------------------------------------------------
 
   // Each macro output is captured by its own register at the edge after the
-  // read, then handed to the fetch buffers a cycle later.
+  // read, then handed to the fetch buffers a cycle later. The completion
+  // field that the fetch named travels beside the read.
   logic [1:0]  read_was_cq;
   logic [1:0]  read_was_rr;
+  logic        read_field;
   logic [1:0]  capture_cq;
   logic [1:0]  capture_rr;
-  wire  [31:0] capture_data [2];
+  logic        capture_field;
+  wire  [59:0] capture_data [2];
+  logic [59:0] capture_cq_row;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      read_was_cq <= 2'b00;
-      read_was_rr <= 2'b00;
-      capture_cq  <= 2'b00;
-      capture_rr  <= 2'b00;
+      read_was_cq   <= 2'b00;
+      read_was_rr   <= 2'b00;
+      read_field    <= 1'b0;
+      capture_cq    <= 2'b00;
+      capture_rr    <= 2'b00;
+      capture_field <= 1'b0;
     end else begin
-      read_was_cq <= grant_cq_read & {2{~flush}};
-      read_was_rr <= grant_rr_read;
-      capture_cq  <= read_was_cq & {2{~flush}};
-      capture_rr  <= read_was_rr;
+      read_was_cq   <= grant_cq_read & {2{~flush}};
+      read_was_rr   <= grant_rr_read;
+      read_field    <= cq_fetch[CQ_BITS-1];
+      capture_cq    <= read_was_cq & {2{~flush}};
+      capture_rr    <= read_was_rr;
+      capture_field <= read_field;
     end
   end
 
   for (genvar bank = 0; bank < 2; bank++) begin : g_capture
     logic        capture_clock;
-    logic [31:0] data_q;
+    logic [59:0] data_q;
 
     assign capture_data[bank] = data_q;
 
@@ -289,10 +314,12 @@
     );
 
     always_ff @(posedge capture_clock) begin
-      data_q <= ram_rdata[bank];
+      data_q <= ram_rdata[bank][59:0];
     end
   end
 
+  assign capture_cq_row = capture_data[capture_cq[1]];
+
   assign cq_capture = |capture_cq;
   assign rr_capture = |capture_rr;
 
@@ -355,7 +382,7 @@
 
   always_ff @(posedge cq_stage_clock) begin
     cq_stage       <= completion;
-    cq_stage_index <= cq_tail[RECORD_BITS-1:0];
+    cq_stage_index <= cq_tail[CQ_BITS-1:0];
   end
 
   for (genvar slot = 0; slot < FETCH_SLOTS; slot++) begin : g_cq_slot
@@ -372,7 +399,7 @@
     );
 
     always_ff @(posedge slot_clock) begin
-      record_q <= capture_data[capture_cq[1]][COMPLETION_BITS-1:0];
+      record_q <= capture_field ? capture_cq_row[47:24] : capture_cq_row[23:0];
     end
   end
 
@@ -470,7 +497,7 @@
   for (genvar slot = 0; slot < 2; slot++) begin : g_rr_stage
     logic                   slot_clock;
     logic [11:0]            data_q;
-    logic [RECORD_BITS-1:0] index_q;
+    logic [RR_BITS-1:0]     index_q;
 
     assign rr_stage_data[slot]  = data_q;
     assign rr_stage_index[slot] = index_q;
@@ -484,7 +511,7 @@
 
     always_ff @(posedge slot_clock) begin
       data_q  <= {take_id, take_len};
-      index_q <= rr_tail[RECORD_BITS-1:0];
+      index_q <= rr_tail[RR_BITS-1:0];
     end
   end
 
@@ -502,7 +529,7 @@
     );
 
     always_ff @(posedge slot_clock) begin
-      record_q <= capture_data[capture_rr[1]][11:0];
+      record_q <= capture_data[capture_rr[1]][59:48];
     end
   end
 
--- a/rtl/dob_wbuf.sv
+++ b/rtl/dob_wbuf.sv
@@ -18,9 +18,9 @@
   input  logic [2:0]  wb_prot,
   input  logic [2:0]  inject_req,
   output logic [2:0]  inject_done,
-  output logic [9:0]  word_base,
+  output logic [10:0] word_base,
   output logic        wbuf_wr_enable,
-  output logic [7:0]  wbuf_wr_addr,
+  output logic [8:0]  wbuf_wr_addr,
   output logic [95:0] wbuf_wr_data,
 
   // Memory side
@@ -29,7 +29,7 @@
   input  logic        mem_xclr_n,
   input  logic        mem_link_up,
   output logic        wbuf_rd_enable,
-  output logic [7:0]  wbuf_rd_addr,
+  output logic [8:0]  wbuf_rd_addr,
   input  logic [95:0] wbuf_rd_data,
   input  logic        word_credit,
   input  logic        word_take,
@@ -46,14 +46,14 @@
   localparam int ATTR_DEPTH = 4;
 
   // Gray code conversion
-  function automatic logic [8:0] to_gray(input logic [8:0] value);
+  function automatic logic [9:0] to_gray(input logic [9:0] value);
     return value ^ (value >> 1);
   endfunction
 
-  function automatic logic [8:0] from_gray(input logic [8:0] gray);
-    logic [8:0] value;
-    value[8] = gray[8];
-    for (int index = 7; index >= 0; index--) begin
+  function automatic logic [9:0] from_gray(input logic [9:0] gray);
+    logic [9:0] value;
+    value[9] = gray[9];
+    for (int index = 8; index >= 0; index--) begin
       value[index] = value[index + 1] ^ gray[index];
     end
     return value;
@@ -64,17 +64,17 @@
 
   // Pointers that the other clock samples are cleared only by the crossing
   // clear, never directly by this side's reset.
-  logic [8:0]  publish_ptr;
-  logic [8:0]  publish_gray;
+  logic [9:0]  publish_ptr;
+  logic [9:0]  publish_gray;
   logic [2:0]  attr_write_ptr;
   logic [2:0]  attr_write_gray;
-  logic [8:0]  read_ptr;
-  logic [8:0]  read_gray;
+  logic [9:0]  read_ptr;
+  logic [9:0]  read_gray;
   logic [2:0]  attr_read_ptr;
   logic [2:0]  attr_read_gray;
 
   // {cache, prot, index of the first word}
-  logic [15:0] attr_entry [ATTR_DEPTH];
+  logic [16:0] attr_entry [ATTR_DEPTH];
 
   assign core_link_rst_n = core_xclr_n & rst_core_sync_n;
   assign mem_link_rst_n  = mem_xclr_n & rst_mem_sync_n;
@@ -85,10 +85,10 @@
 
   logic       ready_q;
   logic       accept;
-  logic [8:0] accept_ptr;
-  logic [8:0] accept_ptr_next;
-  logic [8:0] read_gray_seen;
-  logic [8:0] read_ptr_seen;
+  logic [9:0] accept_ptr;
+  logic [9:0] accept_ptr_next;
+  logic [9:0] read_gray_seen;
+  logic [9:0] read_ptr_seen;
   logic [2:0] attr_read_gray_seen;
   logic [2:0] attr_read_ptr_seen;
   logic       attr_last_valid;
@@ -102,13 +102,13 @@
   assign wb_ready = ready_q & core_link_up;
   assign accept   = wb_valid & wb_ready;
 
-  assign accept_ptr_next    = accept_ptr + {8'd0, accept};
+  assign accept_ptr_next    = accept_ptr + {9'd0, accept};
   assign attr_push          = accept & (~attr_last_valid | (wb_cache != attr_last_cache) | (wb_prot != attr_last_prot));
   assign attr_push_ptr      = attr_write_ptr + {2'd0, attr_pushed};
   assign attr_push_ptr_next = attr_push_ptr + {2'd0, attr_push};
 
   dob_sync #(
-    .WIDTH (9)
+    .WIDTH (10)
   ) u_read_sync (
     .clk   (clk_core_gated),
     .rst_n (core_xclr_n),
@@ -129,17 +129,17 @@
   always_ff @(posedge clk_core_gated or negedge core_link_rst_n) begin
     if (!core_link_rst_n) begin
       ready_q            <= 1'b0;
-      accept_ptr         <= 9'd0;
-      read_ptr_seen      <= 9'd0;
+      accept_ptr         <= 10'd0;
+      read_ptr_seen      <= 10'd0;
       attr_read_ptr_seen <= 3'd0;
       attr_last_valid    <= 1'b0;
       attr_last_cache    <= 4'd0;
       attr_last_prot     <= 3'd0;
     end else begin
-      ready_q            <= ((accept_ptr_next - read_ptr_seen) != 9'd256) && ((attr_push_ptr_next - attr_read_ptr_seen) != 3'd4);
+      ready_q            <= ((accept_ptr_next - read_ptr_seen) != 10'd512) && ((attr_push_ptr_next - attr_read_ptr_seen) != 3'd4);
       accept_ptr         <= accept_ptr_next;
       read_ptr_seen      <= from_gray(read_gray_seen);
-      attr_read_ptr_seen <= from_gray({6'd0, attr_read_gray_seen})[2:0];
+      attr_read_ptr_seen <= from_gray({7'd0, attr_read_gray_seen})[2:0];
       if (accept) begin
         attr_last_valid <= 1'b1;
         attr_last_cache <= wb_cache;
@@ -176,7 +176,7 @@
   logic        write_owned;
   logic        written;
   logic        publish_due;
-  logic [7:0]  write_addr;
+  logic [8:0]  write_addr;
   logic [95:0] write_data;
   logic [63:0] data_flip;
   logic [31:3] addr_flip;
@@ -203,7 +203,7 @@
   );
 
   always_ff @(posedge write_clk) begin
-    write_addr <= accept_ptr[7:0];
+    write_addr <= accept_ptr[8:0];
     write_data <= {parity, wb_addr ^ addr_flip, wb_data ^ data_flip};
   end
 
@@ -241,11 +241,11 @@
   // before its attributes, whatever the skew between the two pointers.
   always_ff @(posedge clk_core_gated or negedge core_xclr_n) begin
     if (!core_xclr_n) begin
-      publish_ptr  <= 9'd0;
-      publish_gray <= 9'd0;
+      publish_ptr  <= 10'd0;
+      publish_gray <= 10'd0;
     end else if (publish_due) begin
-      publish_ptr  <= publish_ptr + 9'd1;
-      publish_gray <= to_gray(publish_ptr + 9'd1);
+      publish_ptr  <= publish_ptr + 10'd1;
+      publish_gray <= to_gray(publish_ptr + 10'd1);
     end
   end
 
@@ -258,7 +258,7 @@
   // assertion is never published.
   for (genvar entry = 0; entry < ATTR_DEPTH; entry++) begin : g_attr
     logic        entry_clk;
-    logic [15:0] entry_value;
+    logic [16:0] entry_value;
 
     dob_icg u_entry_gate (
       .clk         (clk_core_gated),
@@ -288,7 +288,7 @@
       attr_write_gray <= 3'd0;
     end else if (attr_pushed) begin
       attr_write_ptr  <= attr_write_ptr + 3'd1;
-      attr_write_gray <= to_gray({6'd0, attr_write_ptr + 3'd1})[2:0];
+      attr_write_gray <= to_gray({7'd0, attr_write_ptr + 3'd1})[2:0];
     end
   end
 
@@ -296,16 +296,16 @@
   // Core side: word count base for the request crossing
   // --------------------------------------------------------------------------
 
-  logic [9:0] handed;
+  logic [10:0] handed;
 
   // The base follows the count while the link is down, so after a memory
   // reset the requests count only words handed over since.
   always_ff @(posedge clk_core_gated or negedge rst_core_sync_n) begin
     if (!rst_core_sync_n) begin
-      handed    <= 10'd0;
-      word_base <= 10'd0;
+      handed    <= 11'd0;
+      word_base <= 11'd0;
     end else begin
-      handed <= handed + {9'd0, accept};
+      handed <= handed + {10'd0, accept};
       if (!core_link_up) begin
         word_base <= handed;
       end
@@ -316,11 +316,11 @@
   // Memory side: buffer read
   // --------------------------------------------------------------------------
 
-  logic [8:0]  publish_gray_seen;
+  logic [9:0]  publish_gray_seen;
   logic [2:0]  attr_write_gray_seen;
   logic        launch;
   logic        attr_ready;
-  logic [15:0] attr_head;
+  logic [16:0] attr_head;
   logic        attr_hit;
   logic [3:0]  current_cache;
   logic [2:0]  current_prot;
@@ -330,7 +330,7 @@
   logic [2:0]  pending_prot;
 
   dob_sync #(
-    .WIDTH (9)
+    .WIDTH (10)
   ) u_publish_sync (
     .clk   (clk_mem_gated),
     .rst_n (mem_xclr_n),
@@ -349,27 +349,27 @@
 
   assign launch         = mem_link_up & (read_gray != publish_gray_seen) & word_credit;
   assign wbuf_rd_enable = launch;
-  assign wbuf_rd_addr   = read_ptr[7:0];
+  assign wbuf_rd_addr   = read_ptr[8:0];
 
   // Attributes of the word being read
   assign attr_ready   = attr_read_gray != attr_write_gray_seen;
   assign attr_head    = attr_entry[attr_read_ptr[1:0]];
-  assign attr_hit     = attr_ready & (attr_head[8:0] == read_ptr);
-  assign launch_cache = attr_hit ? attr_head[15:12] : current_cache;
-  assign launch_prot  = attr_hit ? attr_head[11:9] : current_prot;
+  assign attr_hit     = attr_ready & (attr_head[9:0] == read_ptr);
+  assign launch_cache = attr_hit ? attr_head[16:13] : current_cache;
+  assign launch_prot  = attr_hit ? attr_head[12:10] : current_prot;
 
   always_ff @(posedge clk_mem_gated or negedge mem_xclr_n) begin
     if (!mem_xclr_n) begin
-      read_ptr       <= 9'd0;
-      read_gray      <= 9'd0;
+      read_ptr       <= 10'd0;
+      read_gray      <= 10'd0;
       attr_read_ptr  <= 3'd0;
       attr_read_gray <= 3'd0;
     end else if (launch) begin
-      read_ptr  <= read_ptr + 9'd1;
-      read_gray <= to_gray(read_ptr + 9'd1);
+      read_ptr  <= read_ptr + 10'd1;
+      read_gray <= to_gray(read_ptr + 10'd1);
       if (attr_hit) begin
         attr_read_ptr  <= attr_read_ptr + 3'd1;
-        attr_read_gray <= to_gray({6'd0, attr_read_ptr + 3'd1})[2:0];
+        attr_read_gray <= to_gray({7'd0, attr_read_ptr + 3'd1})[2:0];
       end
     end
   end
@@ -389,8 +389,8 @@
       pending_cache <= launch_cache;
       pending_prot  <= launch_prot;
       if (attr_hit) begin
-        current_cache <= attr_head[15:12];
-        current_prot  <= attr_head[11:9];
+        current_cache <= attr_head[16:13];
+        current_prot  <= attr_head[12:10];
       end
     end
   end
--- a/rtl/sense_dob.sv
+++ b/rtl/sense_dob.sv
@@ -269,14 +269,14 @@
   logic [1:0]  rq_burst;
   logic [3:0]  rq_cache;
   logic [2:0]  rq_prot;
-  logic [9:0]  rq_wseq;
+  logic [10:0] rq_wseq;
   logic        fill_rq_valid;
   logic        fill_rq_ready;
   logic [3:0]  fill_rq_entry;
   logic [31:3] fill_rq_addr;
   logic [3:0]  fill_rq_cache;
   logic [2:0]  fill_rq_prot;
-  logic [9:0]  fill_rq_wseq;
+  logic [10:0] fill_rq_wseq;
   logic        rd_valid;
   logic        rd_ready;
   logic [3:0]  rd_id;
@@ -591,8 +591,9 @@
   logic [1:0]  trk_enable;
   logic [1:0]  trk_write;
   logic [7:0]  trk_addr  [2];
-  logic [31:0] trk_wdata [2];
-  logic [31:0] trk_rdata [2];
+  logic [63:0] trk_mask  [2];
+  logic [63:0] trk_wdata [2];
+  logic [63:0] trk_rdata [2];
 
   dob_tracker u_tracker (
     .clk             (clk_core_gated),
@@ -631,24 +632,27 @@
     .ram_enable      (trk_enable),
     .ram_write       (trk_write),
     .ram_addr        (trk_addr),
+    .ram_mask        (trk_mask),
     .ram_wdata       (trk_wdata),
     .ram_rdata       (trk_rdata)
   );
 
-  dob_sram_1p u_trk_ram0 (
+  dob_sram_1p_256x64 u_trk_ram0 (
     .clk    (clk_core_gated),
     .enable (trk_enable[0]),
     .write  (trk_write[0]),
     .addr   (trk_addr[0]),
+    .mask   (trk_mask[0]),
     .wdata  (trk_wdata[0]),
     .rdata  (trk_rdata[0])
   );
 
-  dob_sram_1p u_trk_ram1 (
+  dob_sram_1p_256x64 u_trk_ram1 (
     .clk    (clk_core_gated),
     .enable (trk_enable[1]),
     .write  (trk_write[1]),
     .addr   (trk_addr[1]),
+    .mask   (trk_mask[1]),
     .wdata  (trk_wdata[1]),
     .rdata  (trk_rdata[1])
   );
@@ -726,7 +730,7 @@
   logic        core_link_up;
   logic        mem_xclr_n;
   logic        mem_link_up;
-  logic [9:0]  word_base;
+  logic [10:0] word_base;
   logic        word_credit;
   logic        word_take;
   logic        word_pending;
@@ -754,7 +758,7 @@
   logic [3:0]  fill_req_cache;
   logic [2:0]  fill_req_prot;
   logic        fill_req_take;
-  logic [9:0]  words_done;
+  logic [10:0] words_done;
   logic        req_take;
   logic        reserve_valid;
   logic [8:0]  reserve_beats;
@@ -776,10 +780,10 @@
   logic        wevt_resp;
   logic        wevt_hold;
   logic        wbuf_wr_enable;
-  logic [7:0]  wbuf_wr_addr;
+  logic [8:0]  wbuf_wr_addr;
   logic [95:0] wbuf_wr_data;
   logic        wbuf_rd_enable;
-  logic [7:0]  wbuf_rd_addr;
+  logic [8:0]  wbuf_rd_addr;
   logic [95:0] wbuf_rd_data;
   logic        rbuf_wr_enable;
   logic [7:0]  rbuf_wr_addr;
@@ -1045,7 +1049,7 @@
   // Buffer SRAMs, 96-bit entries over three macros each
   // --------------------------------------------------------------------------
 
-  dob_sram_2p u_wbuf_ram0 (
+  dob_sram_2p_512 u_wbuf_ram0 (
     .wr_clk    (clk_core_gated),
     .wr_enable (wbuf_wr_enable),
     .wr_addr   (wbuf_wr_addr),
@@ -1056,7 +1060,7 @@
     .rd_data   (wbuf_rd_data[31:0])
   );
 
-  dob_sram_2p u_wbuf_ram1 (
+  dob_sram_2p_512 u_wbuf_ram1 (
     .wr_clk    (clk_core_gated),
     .wr_enable (wbuf_wr_enable),
     .wr_addr   (wbuf_wr_addr),
@@ -1067,7 +1071,7 @@
     .rd_data   (wbuf_rd_data[63:32])
   );
 
-  dob_sram_2p u_wbuf_ram2 (
+  dob_sram_2p_512 u_wbuf_ram2 (
     .wr_clk    (clk_core_gated),
     .wr_enable (wbuf_wr_enable),
     .wr_addr   (wbuf_wr_addr),
