--- a/tb/dob_tb_pkg.sv
+++ b/tb/dob_tb_pkg.sv
@@ -37,6 +37,7 @@
   logic            seen_stop_mem_ack;
   logic            seen_csr_irq;
   logic            seen_csr_bvalid;
+  logic            seen_csr_rvalid;
   logic            seen_cfg_phase;
   logic [31:0]     seen_controls;
 
--- a/tb/dob_tests_pkg.sv
+++ b/tb/dob_tests_pkg.sv
@@ -25,7 +25,7 @@
     localparam bit [11:0] REG_RESYNC     = 12'h01C;
     localparam bit [11:0] REG_ERR_INJECT = 12'h020;
 
-    localparam bit [31:0] ID_VALUE       = 32'h5D0B_0116;
+    localparam bit [31:0] ID_VALUE       = 32'h5D0B_0117;
 
     // ------------------------------------------------------------
     // Waiting for the design
@@ -607,6 +607,123 @@
     endtask
 
     // ------------------------------------------------------------
+    // Sustained single-beat stream
+    // ------------------------------------------------------------
+
+    // Release 1.11's four-slot completion fetch keeps up for the first
+    // 1,000 or so memory cycles of a stream, so each phase settles for
+    // 2,000 core cycles before its window opens.
+    localparam int SETTLE_CYCLES  = 2000;
+    localparam int SUSTAIN_WINDOW = 2000;
+    localparam int STREAM_AHEAD   = 64;
+
+    int unsigned sustain_voted_base;
+    int          sustain_sent;
+    int          sustain_ids;
+
+    function int sustain_waiting();
+      return sustain_sent - int'(model.voted_beats - sustain_voted_base);
+    endfunction
+
+    // The stream is generated as it goes, a few writes ahead of the vote,
+    // so that it stays back to back however long the phases run.
+    task stream_cycle();
+      dob_write write;
+      while (sustain_waiting() < STREAM_AHEAD) begin
+        write = full_write(4'(sustain_sent % sustain_ids), stream_address);
+        push_write(write);
+        stream_address += 8;
+        sustain_sent++;
+      end
+      core_cycles(1);
+    endtask
+
+    function string counted(int count, string noun);
+      if (count == 1)
+        return $sformatf("1 %s", noun);
+      return $sformatf("%0d %ss", count, noun);
+    endfunction
+
+    task sustain_phase(int ids, int b_cycles, inout longint unsigned lowest_rate);
+      string           what;
+      int              flags;
+      bit              ran_dry;
+      longint unsigned rate;
+
+      what = $sformatf("sustained single-beat writes on %s, B %s after W", counted(ids, "ID"),
+                       counted(b_cycles, "memory cycle"));
+
+      // The memory model raises BVALID b_latency cycles after the W beat,
+      // and the handshake takes one more.
+      sustain_ids = ids;
+      b_latency   = b_cycles - 1;
+      for (int cycle = 0; cycle < SETTLE_CYCLES; cycle++)
+        stream_cycle();
+
+      // Measuring window
+      flags         = flag_total[0] + flag_total[1] + flag_total[2];
+      ran_dry       = 1'b0;
+      measure_w     = 0;
+      measure_start = mem_cycle;
+      measure_end   = measure_start + SUSTAIN_WINDOW;
+      while (mem_cycle <= measure_end) begin
+        stream_cycle();
+        ran_dry |= sustain_waiting() == 0;
+      end
+
+      // Verdict
+      rate = measure_w * 1000 / SUSTAIN_WINDOW;
+      note($sformatf("%s: %0d memory writes in %0d memory cycles, %0d MB/s", what, measure_w, SUSTAIN_WINDOW, rate));
+      if (ran_dry)
+        fail($sformatf("%s: the stream ran dry inside the measuring window", what));
+      if (flag_total[0] + flag_total[1] + flag_total[2] != flags)
+        fail($sformatf("%s: a replica was flagged inside the measuring window", what));
+      if (measure_w != SUSTAIN_WINDOW)
+        fail($sformatf("%s: fewer than one write a memory cycle, %0d MB/s (%0d memory writes in %0d memory cycles), 1000 MB/s expected",
+                       what, rate, measure_w, SUSTAIN_WINDOW));
+      if (rate < lowest_rate)
+        lowest_rate = rate;
+    endtask
+
+    // The phases follow one another with no break in the stream. The step
+    // from a B delay of one cycle to two leaves release 1.10's four-slot
+    // fetch behind even at 7.142 ns, where a step to twelve does not, so
+    // the delays keep this order.
+    task measure_sustained();
+      int              ids      [3] = '{1, 4, 16};
+      int              b_cycles [3] = '{1, 2, 12};
+      longint unsigned lowest_rate;
+
+      // All replicas in the vote, every ready high
+      memory_defaults();
+      for (int r = 0; r < 3; r++) begin
+        bready_force[r] = -1;
+        rready_force[r] = -1;
+        if (flag_total[r] != readmit_total[r])
+          fail($sformatf("replica %0d not admitted at the start of the sustained stream", r));
+      end
+
+      // Phases
+      sustain_voted_base = model.voted_beats;
+      sustain_sent       = 0;
+      lowest_rate        = 1000;
+      foreach (ids[i])
+        foreach (b_cycles[j])
+          sustain_phase(ids[i], b_cycles[j], lowest_rate);
+      note($sformatf("%s: %0d sustained single-beat writes in %0d phases", test_name, sustain_sent,
+                     $size(ids) * $size(b_cycles)));
+      $display("FIGURE sustained_single_write_mbps %0d", lowest_rate);
+
+      wait_idle(test_name);
+      check_clean_registers(test_name);
+    endtask
+
+    task run_single_stream();
+      measure_stream("single_write_mbps", 1'b1);
+      measure_sustained();
+    endtask
+
+    // ------------------------------------------------------------
     // Mixed traffic and ordering cases
     // ------------------------------------------------------------
 
@@ -2716,6 +2833,53 @@
       wait_idle(what);
     endtask
 
+    // A core reset while a configuration response waits for its ready. The
+    // response must fall with the reset and stay down after it, since the
+    // access that it answered went with the reset; the agent also fails
+    // any configuration output that is high in the reset and any response
+    // offered with no access outstanding. The ready stays low for some
+    // cycles after the release, so a response held through the reset is
+    // still there to be seen.
+    task reset_with_csr_response(bit write, string what);
+      dob_csr_access access;
+      int            waited;
+
+      csr_ready_percent = 0;
+      access       = new;
+      access.write = write;
+      access.addr  = write ? REG_IRQ_ENABLE : REG_ID;
+      access.data  = 32'h7E;
+      csr_queue.push_back(access);
+      waited = 0;
+      while ((write ? seen_csr_bvalid : seen_csr_rvalid) !== 1'b1 && waited < 100) begin
+        core_cycles(1);
+        waited++;
+      end
+      if ((write ? seen_csr_bvalid : seen_csr_rvalid) !== 1'b1)
+        stop_run($sformatf("%s: no response offered in %0d core cycles", what, waited));
+      core_cycles(rng.range(2, 9));
+      #(real'(rng.range(100, 6900)) / 1000.0);
+
+      drive_rst_core_n = 1'b0;
+      #(8.0);
+      if (seen_csr_bvalid !== 1'b0 || seen_csr_rvalid !== 1'b0)
+        fail($sformatf("%s: csr_bvalid %b and csr_rvalid %b 8 ns into the core reset, 0 expected",
+                       what, seen_csr_bvalid, seen_csr_rvalid));
+      #(56.0);
+      drive_rst_core_n = 1'b1;
+
+      core_cycles(12);
+      if (seen_csr_bvalid !== 1'b0 || seen_csr_rvalid !== 1'b0)
+        fail($sformatf("%s: csr_bvalid %b and csr_rvalid %b 12 core cycles after the reset, with no access outstanding",
+                       what, seen_csr_bvalid, seen_csr_rvalid));
+      if (!access.aborted)
+        fail($sformatf("%s: the access was answered, not ended by the reset", what));
+      csr_ready_percent = 100;
+      core_cycles(8);
+      csr_expect(REG_IRQ_ENABLE, 32'h1, 32'h7F, {what, ": IRQ_ENABLE after the reset"});
+      csr_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID after the reset"});
+    endtask
+
     task run_resets();
       dob_write        writes [$];
       dob_write        first_write;
@@ -2817,6 +2981,9 @@
       if (!first_write.b_seen || first_write.b_resp != RESP_OKAY || !first_read.done || first_read.rresp[0] != RESP_OKAY)
         fail("resets: the access presented right after the core reset did not complete with OKAY");
 
+      reset_with_csr_response(1'b1, "resets: core reset while a configuration B waits");
+      reset_with_csr_response(1'b0, "resets: core reset while a configuration R waits");
+
       random_traffic(40, REGION_MIXED, 64, 50, 50, 0, 3, 4);
       wait_idle("resets: traffic after the resets");
     endtask
@@ -5133,7 +5300,7 @@
       core_cycles(8);
       case (test)
         "workload":      measure_stream("write_mbps", 1'b0);
-        "single_stream": measure_stream("single_write_mbps", 1'b1);
+        "single_stream": run_single_stream();
         "mixed":         run_mixed();
         "vote":          run_vote();
         "vote_pair_lag": run_vote_pair_lag();
--- a/tb/sense_dob_tb.sv
+++ b/tb/sense_dob_tb.sv
@@ -572,6 +572,8 @@
     seen_csr_irq = csr_irq;
   always @(csr_bvalid)
     seen_csr_bvalid = csr_bvalid;
+  always @(csr_rvalid)
+    seen_csr_rvalid = csr_rvalid;
   always @(cfg_phase)
     seen_cfg_phase = cfg_phase;
   always @(core_controls or memory_controls)
@@ -601,7 +603,7 @@
 
     case (test)
       "workload":      watchdog_ns = 40000.0;
-      "single_stream": watchdog_ns = 40000.0;
+      "single_stream": watchdog_ns = 400000.0;
       "mixed":         watchdog_ns = 500000.0;
       "csr":           watchdog_ns = 60000.0;
       "count_sat":     watchdog_ns = 3000000.0;
