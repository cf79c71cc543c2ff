--- a/tb/dob_tests_pkg.sv
+++ b/tb/dob_tests_pkg.sv
@@ -25,7 +25,7 @@
     localparam bit [11:0] REG_RESYNC     = 12'h01C;
     localparam bit [11:0] REG_ERR_INJECT = 12'h020;
 
-    localparam bit [31:0] ID_VALUE       = 32'h5D0B_0105;
+    localparam bit [31:0] ID_VALUE       = 32'h5D0B_0106;
 
     // ------------------------------------------------------------
     // Waiting for the design
@@ -1444,6 +1444,289 @@
       check_resync_count("vote: missing and late replicas");
     endtask
 
+    // ------------------------------------------------------------
+    // Flags during a wait
+    // ------------------------------------------------------------
+
+    // A read that the faulty replica presents in the given cycle after the
+    // push and the other two OWN_AR_LEAD cycles later, once it is out, as
+    // an ordinary read of two. Until then only the faulty port holds it.
+    localparam int OWN_AR_LEAD = 40;
+
+    function dob_read own_read(int replica, int cycle);
+      dob_read read;
+      read = new_read(4'd7, fresh_words(1));
+      read.gap           = cycle + OWN_AR_LEAD;
+      read.fault         = FAULT_LAG;
+      read.fault_replica = replica;
+      read.lag_cycles    = -OWN_AR_LEAD;
+      return read;
+    endfunction
+
+    // Counts the W beats that a port takes, from idle, until it takes its
+    // AR. Returns the cycle of the AR and the beat taken with it, or -1
+    // where none was.
+    task own_ar_taken(int replica, int limit, output longint cycle, output int beat);
+      longint last_w;
+      int     taken;
+      cycle  = -1;
+      beat   = -1;
+      taken  = 0;
+      last_w = w_taken_at[replica];
+      for (int waited = 0; waited < limit && cycle < 0; waited++) begin
+        @(core_fall);
+        if (w_taken_at[replica] != last_w) begin
+          last_w = w_taken_at[replica];
+          taken++;
+        end
+        if (ar_taken_at[replica] >= 0) begin
+          cycle = ar_taken_at[replica];
+          if (last_w == cycle)
+            beat = taken - 1;
+        end
+      end
+    endtask
+
+    // Beat 0 of a four-beat write differs in bit 5 on one replica, whose
+    // port takes its own AR with that beat. The replica is flagged while
+    // the vote waits for the AR on the other two ports.
+    task vote_flag_with_own_ar(int replica);
+      dob_write  write;
+      dob_read   read;
+      string     what;
+      bit        done;
+      bit [31:0] value;
+      longint    taken;
+      int        beat;
+      int        flags;
+      int        readmits;
+
+      what               = $sformatf("vote: replica %0d flagged on W with its own AR held", replica);
+      flags              = flag_total[replica];
+      readmits           = readmit_total[replica];
+      golden_replica     = (replica + 1) % 3;
+      lock_hold[replica] = 1'b1;
+      ar_taken_at        = '{-1, -1, -1};
+      w_taken_at         = '{-1, -1, -1};
+      clear_error_registers();
+
+      write = full_write(4'd1, fresh_words(4), 4);
+      write.fault         = FAULT_CORRUPT;
+      write.fault_replica = replica;
+      write.fault_beat    = 0;
+      write.fault_bit     = 5;
+      read = own_read(replica, 1);
+      push_write(write);
+      push_read(read);
+
+      own_ar_taken(replica, 20, taken, beat);
+      if (beat != 0 || w_taken_at[(replica + 1) % 3] != taken || w_taken_at[(replica + 2) % 3] != taken)
+        fail($sformatf("%s: its port took the AR in cycle %0d, not with beat 0 on every port (W beats in cycles %0d, %0d and %0d)",
+                       what, taken, w_taken_at[0], w_taken_at[1], w_taken_at[2]));
+      wait_write_within(write, MISSING_LIMIT, done);
+      if (!done) begin
+        csr_read(REG_STATUS, value);
+        fail($sformatf("%s: %s, STATUS %08h, %0d of 4 beats taken and no B in %0d core cycles (AWREADY %b, WREADY %b, ARREADY %b)",
+                       what, value[3] ? "fatal error" : "stalled", value, write.beats_voted, MISSING_LIMIT,
+                       seen_awready(), seen_wready(), seen_arready()));
+        recover(what);
+        return;
+      end
+      if (write.b_resp != RESP_OKAY)
+        fail($sformatf("%s: BRESP %0d, OKAY expected", what, write.b_resp));
+
+      // Registers while it is kept out
+      wait_flagged(replica, flags + 1, what);
+      csr_expect(REG_STATUS, 32'(1 << replica), 32'h3F, {what, ": STATUS"});
+      csr_read(REG_IRQ_STATUS, value);
+      if (value[EVENT_FATAL])
+        fail($sformatf("%s: IRQ_STATUS %08h with FATAL", what, value));
+      check_error_registers(what);
+      check_resync_count(what);
+
+      wait_read(read, {what, ": read of the other two"});
+      lock_hold[replica] = 1'b0;
+      wait_readmitted(replica, readmits + 1, what);
+      wait_idle(what);
+      if (flag_total[replica] != flags + 1)
+        fail($sformatf("%s: replica %0d flagged %0d times, once expected", what, replica, flag_total[replica] - flags));
+      foreach (write.data[i])
+        expect_word(write.addr + 32'(8 * i), write.data[i], what);
+      golden_replica = 0;
+    endtask
+
+    // Rounds of traffic, each opened by a write whose beat differs on one
+    // replica. That replica presents its own AR with the beat before, the
+    // same beat or the beat after, and always with a beat of that write.
+    // Each round seeds the generator itself, so that the rounds stay as
+    // they are when earlier steps change.
+    localparam int TRAFFIC_ROUNDS = 18;
+
+    // A round's traffic completes in a few hundred cycles. The limit is
+    // kept short so that a run in which every round stops still ends
+    // inside the watchdog.
+    localparam int TRAFFIC_LIMIT  = 600;
+
+    int traffic_cycles_max;
+
+    function int traffic_open(dob_write writes [$], dob_read reads [$]);
+      int open;
+      open = writes_open(writes);
+      foreach (reads[i])
+        open += int'(!read_finished(reads[i]));
+      return open;
+    endfunction
+
+    task wait_traffic_within(dob_write writes [$], dob_read reads [$], int limit, output int open);
+      int waited;
+      waited = 0;
+      open   = traffic_open(writes, reads);
+      while (open > 0 && waited < limit) begin
+        core_cycles(1);
+        waited++;
+        open = traffic_open(writes, reads);
+      end
+      if (open == 0 && waited > traffic_cycles_max)
+        traffic_cycles_max = waited;
+    endtask
+
+    // Outcome 0 where the round ends as the model says, 1 for a fatal
+    // error, 2 for traffic stalled without one
+    task vote_traffic_round(int round, output int outcome, output bit together);
+      dob_random saved;
+      dob_write  write;
+      dob_read   read;
+      dob_write  writes [$];
+      dob_read   reads [$];
+      string     what;
+      bit [31:0] value;
+      longint    taken;
+      int        beat;
+      bit [3:0]  id;
+      int        beats;
+      int        replica;
+      int        offset;
+      int        flags;
+      int        readmits;
+      int        first_write;
+      int        first_read;
+      int        open;
+
+      saved    = rng;
+      rng      = new(64'h5D0B_0106_0000 + 64'(round));
+      outcome  = 0;
+      together = 1'b0;
+
+      replica        = rng.range(0, 2);
+      flags          = flag_total[replica];
+      readmits       = readmit_total[replica];
+      golden_replica = (replica + 1) % 3;
+      ar_taken_at    = '{-1, -1, -1};
+      w_taken_at     = '{-1, -1, -1};
+
+      id    = 4'(rng.range(0, 15));
+      beats = rng.range(2, 8);
+      write = full_write(id, fresh_words(8), beats);
+      write.fault         = FAULT_CORRUPT;
+      write.fault_replica = replica;
+      write.fault_beat    = rng.range(0, write.beats() - 1);
+      write.fault_bit     = rng.range(0, 63);
+      offset = rng.range(write.fault_beat == 0 ? 0 : -1, write.fault_beat == write.beats() - 1 ? 0 : 1);
+      read   = own_read(replica, write.fault_beat + 1 + offset);
+      what   = $sformatf("vote: traffic round %0d, replica %0d differs on beat %0d of %0d, its own AR %0d beats after it",
+                         round, replica, write.fault_beat, write.beats(), offset);
+
+      // The faulty write and read first, then traffic behind them
+      first_write = write_list.size();
+      first_read  = read_list.size();
+      push_write(write);
+      push_read(read);
+      random_traffic(24, REGION_MIXED, 64, 60, 60, 10, 2, 8);
+      for (int i = first_write; i < write_list.size(); i++)
+        writes.push_back(write_list[i]);
+      for (int i = first_read; i < read_list.size(); i++)
+        reads.push_back(read_list[i]);
+
+      own_ar_taken(replica, 40, taken, beat);
+      together = beat == write.fault_beat;
+      wait_traffic_within(writes, reads, TRAFFIC_LIMIT, open);
+      csr_read(REG_STATUS, value);
+      if (value[3] || open > 0) begin
+        outcome = value[3] ? 1 : 2;
+        note($sformatf("%s: STATUS %08h, %0d transactions open after %0d core cycles", what, value, open,
+                       TRAFFIC_LIMIT));
+        rng = saved;
+        recover(what);
+        golden_replica = 0;
+        return;
+      end
+
+      wait_readmitted(replica, readmits + 1, what);
+      wait_idle(what);
+      if (flag_total[replica] != flags + 1)
+        fail($sformatf("%s: replica %0d flagged %0d times, once expected", what, replica, flag_total[replica] - flags));
+      foreach (writes[i])
+        if (!writes[i].b_seen || writes[i].b_resp != RESP_OKAY)
+          fail($sformatf("%s: write %0d ended without an OKAY B", what, writes[i].uid));
+      foreach (reads[i])
+        if (!reads[i].done)
+          fail($sformatf("%s: read %0d ended without its data", what, reads[i].uid));
+      check_storage(what);
+      csr_expect(REG_STATUS, 32'h0, 32'h3F, {what, ": STATUS"});
+      csr_read(REG_IRQ_STATUS, value);
+      if (value[EVENT_FATAL])
+        fail($sformatf("%s: IRQ_STATUS %08h with FATAL", what, value));
+      check_resync_count(what);
+      clear_error_registers();
+      rng = saved;
+      golden_replica = 0;
+    endtask
+
+    task vote_traffic_one_fault();
+      string what;
+      string fatal_rounds;
+      string stalled_rounds;
+      int    fatal_count;
+      int    stalled_count;
+      int    together_count;
+      int    outcome;
+      bit    together;
+
+      what           = "vote: traffic with one faulty replica";
+      fatal_rounds   = "";
+      stalled_rounds = "";
+      fatal_count    = 0;
+      stalled_count  = 0;
+      together_count = 0;
+      for (int round = 0; round < TRAFFIC_ROUNDS; round++) begin
+        vote_traffic_round(round, outcome, together);
+        together_count += int'(together);
+        if (outcome == 1) begin
+          fatal_count++;
+          fatal_rounds = {fatal_rounds, $sformatf(" %0d", round)};
+        end else if (outcome == 2) begin
+          stalled_count++;
+          stalled_rounds = {stalled_rounds, $sformatf(" %0d", round)};
+        end
+      end
+      note($sformatf("%s: %0d of %0d rounds took its own AR with the differing beat, the longest completed in %0d core cycles",
+                     what, together_count, TRAFFIC_ROUNDS, traffic_cycles_max));
+      if (fatal_count > 0)
+        fail($sformatf("%s: fatal error in %0d of %0d rounds (rounds%s)", what, fatal_count, TRAFFIC_ROUNDS,
+                       fatal_rounds));
+      if (stalled_count > 0)
+        fail($sformatf("%s: stalled without a fatal error in %0d of %0d rounds (rounds%s)", what, stalled_count,
+                       TRAFFIC_ROUNDS, stalled_rounds));
+      if (together_count == 0)
+        fail($sformatf("%s: no round took its own AR with the differing beat", what));
+    endtask
+
+    task vote_flags_in_waits();
+      for (int replica = 0; replica < 3; replica++)
+        vote_flag_with_own_ar(replica);
+      vote_traffic_one_fault();
+    endtask
+
     task run_vote();
       dob_write        write;
       dob_read         read;
@@ -1672,6 +1955,7 @@
       check_clean_registers("vote: after the second core reset");
 
       vote_missing_replicas();
+      vote_flags_in_waits();
     endtask
 
     // A replica one cycle late where the other ports close the common
