diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -80,8 +80,8 @@
       "+test=csr",
       "+test=count_sat",
       "+test=overflow",
-      "+test=stops +seed=2",
-      "+test=stop_clear"
+      "+test=stop_clear",
+      "+test=backpressure"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/tb/bench_runs.txt b/tb/bench_runs.txt
--- a/tb/bench_runs.txt
+++ b/tb/bench_runs.txt
@@ -3,3 +3,4 @@
 +test=mixed +seed=2
 +test=mixed +seed=3
 +test=resets +seed=2
++test=stops +seed=2
diff -ruN a/tb/dob_rep_agent.sv b/tb/dob_rep_agent.sv
--- a/tb/dob_rep_agent.sv
+++ b/tb/dob_rep_agent.sv
@@ -143,7 +143,14 @@
     ar_on[r] = 1'b0;
 
     // A silenced replica stops at a W beat of a burst whose AW all
-    // replicas presented, or at an AR: both are queue entries.
+    // replicas presented, at an AR, or at an AW when the fault names no
+    // beat. A silent AR with a gap stops it only in the cycle in which
+    // the AR is due, so that it still presents the W beats up to then.
+    if (aw_index[r] < write_list.size()) begin
+      write = write_list[aw_index[r]];
+      if (faulty_here(write.fault, write.fault_replica, FAULT_SILENCE, r) && write.fault_beat < 0)
+        silent[r] = 1'b1;
+    end
     if (w_index[r] < aw_index[r]) begin
       write = write_list[w_index[r]];
       if (faulty_here(write.fault, write.fault_replica, FAULT_SILENCE, r) && w_beat[r] == write.fault_beat)
@@ -151,7 +158,7 @@
     end
     if (ar_index[r] < read_list.size()) begin
       read = read_list[ar_index[r]];
-      if (faulty_here(read.fault, read.fault_replica, FAULT_SILENCE, r))
+      if (faulty_here(read.fault, read.fault_replica, FAULT_SILENCE, r) && read.gap == 0)
         silent[r] = 1'b1;
     end
     if (silent[r]) begin
@@ -194,7 +201,10 @@
       read = read_list[ar_index[r]];
       if (ar_wait[r] < 0)
         ar_wait[r] = read.gap + (faulty_here(read.fault, read.fault_replica, FAULT_LAG, r) ? read.lag_cycles : 0);
-      if (ar_wait[r] == 0)
+      if (ar_wait[r] == 0 && faulty_here(read.fault, read.fault_replica, FAULT_SILENCE, r)) begin
+        silent[r]   = 1'b1;
+        excluded[r] = 1'b1;
+      end else if (ar_wait[r] == 0)
         ar_on[r] = 1'b1;
       else
         ar_wait[r]--;
@@ -577,6 +587,16 @@
     end
   endfunction
 
+  // A replica late or silent on AW is counted from the others' AW
+  // handshake, since the AW is the first request that it withholds.
+  function automatic void commit_aw(dob_write write);
+    if (write.fault == FAULT_SILENCE && write.fault_beat < 0)
+      expect_flag(write.fault_replica, longint'(core_cycle) + LAG_ALLOWANCE);
+    if (write.fault == FAULT_LAG && write.lag_beat < 0)
+      lag_base[write.fault_replica] = longint'(core_cycle);
+    model.vote_aw(write);
+  endfunction
+
   function automatic void commit_write_beat(int r, bit golden);
     dob_write write;
     write = write_list[w_index[r]];
@@ -598,14 +618,14 @@
       end
       if (w_beat[r] == write.fault_beat && write.fault == FAULT_SILENCE)
         expect_flag(write.fault_replica, longint'(core_cycle) + LAG_ALLOWANCE);
-      if (write.fault == FAULT_LAG && w_beat[r] == (write.lag_beat < 0 ? 0 : write.lag_beat))
+      if (write.fault == FAULT_LAG && write.lag_beat >= 0 && w_beat[r] == write.lag_beat)
         lag_base[write.fault_replica] = longint'(core_cycle);
       model.vote_beat(write, w_beat[r]);
       if (core_cycle > accept_start_cycle && core_cycle <= accept_end_cycle)
         accept_in_window++;
     end
-    if (!golden && write.fault == FAULT_LAG && write.fault_replica == r
-        && w_beat[r] == (write.lag_beat < 0 ? 0 : write.lag_beat))
+    if (!golden && write.fault == FAULT_LAG && write.fault_replica == r && write.lag_beat >= 0
+        && w_beat[r] == write.lag_beat)
       lag_arrived(r);
     w_beat[r]++;
     w_wait[r] = -1;
@@ -657,13 +677,20 @@
         any |= hs_aw[r] | hs_w[r] | hs_ar[r];
         if (hs_aw[r]) begin
           if (r == golden)
-            model.vote_aw(write_list[aw_index[r]]);
+            commit_aw(write_list[aw_index[r]]);
+          else if (write_list[aw_index[r]].fault == FAULT_LAG && write_list[aw_index[r]].lag_beat < 0
+                   && write_list[aw_index[r]].fault_replica == r)
+            lag_arrived(r);
           aw_index[r]++;
           aw_wait[r] = -1;
         end
         // A W beat and an AR accepted in one cycle have no voted order, so
         // the read is taken first: it then owes nothing to that beat.
         if (hs_ar[r])
+          ar_taken_at[r] = longint'(core_cycle);
+        if (hs_w[r])
+          w_taken_at[r] = longint'(core_cycle);
+        if (hs_ar[r])
           commit_read(r, r == golden);
         if (hs_w[r] && r == golden && port_w_log_on)
           port_w_cycles.push_back(core_cycle);
diff -ruN a/tb/dob_tb_pkg.sv b/tb/dob_tb_pkg.sv
--- a/tb/dob_tb_pkg.sv
+++ b/tb/dob_tb_pkg.sv
@@ -64,6 +64,8 @@
   int unsigned readmit_total [3];
   int          flag_latency  [3] = '{-1, -1, -1};
   int          lag_measured  [3] = '{-1, -1, -1};
+  longint      ar_taken_at   [3] = '{-1, -1, -1};
+  longint      w_taken_at    [3] = '{-1, -1, -1};
 
   // Internal monitors, bound into the RTL only
   int unsigned path_monitors;
diff -ruN a/tb/dob_tests_pkg.sv b/tb/dob_tests_pkg.sv
--- a/tb/dob_tests_pkg.sv
+++ b/tb/dob_tests_pkg.sv
@@ -25,7 +25,7 @@
     localparam bit [11:0] REG_RESYNC     = 12'h01C;
     localparam bit [11:0] REG_ERR_INJECT = 12'h020;
 
-    localparam bit [31:0] ID_VALUE       = 32'h5D0B_0104;
+    localparam bit [31:0] ID_VALUE       = 32'h5D0B_0105;
 
     // ------------------------------------------------------------
     // Waiting for the design
@@ -127,6 +127,84 @@
         stop_run($sformatf("%s: read %0d not complete in %0d cycles", what, read.uid, limit));
     endtask
 
+    // Bounded waits that leave the verdict to the caller
+    task wait_write_within(dob_write write, int limit, output bit finished);
+      int waited;
+      waited = 0;
+      while (!write_finished(write) && waited < limit) begin
+        core_cycles(1);
+        waited++;
+      end
+      finished = write_finished(write);
+    endtask
+
+    task wait_read_within(dob_read read, int limit, output bit finished);
+      int waited;
+      waited = 0;
+      while (!read_finished(read) && waited < limit) begin
+        core_cycles(1);
+        waited++;
+      end
+      finished = read_finished(read);
+    endtask
+
+    function int beats_open(dob_write writes [$]);
+      int open;
+      open = 0;
+      foreach (writes[i])
+        open += writes[i].beats() - writes[i].beats_voted;
+      return open;
+    endfunction
+
+    function int writes_open(dob_write writes [$]);
+      int count;
+      count = 0;
+      foreach (writes[i])
+        count += int'(!write_finished(writes[i]));
+      return count;
+    endfunction
+
+    task wait_writes_within(dob_write writes [$], int limit, output int open);
+      int waited;
+      waited = 0;
+      while (writes_open(writes) > 0 && waited < limit) begin
+        core_cycles(1);
+        waited++;
+      end
+      open = writes_open(writes);
+    endtask
+
+    // Ready outputs of the replica ports, as the top samples them
+    function bit [2:0] seen_awready();
+      return seen_controls[3:1];
+    endfunction
+
+    function bit [2:0] seen_wready();
+      return seen_controls[6:4];
+    endfunction
+
+    function bit [2:0] seen_arready();
+      return seen_controls[9:7];
+    endfunction
+
+    // A step that found the ports stuck lets the run go on from a core
+    // reset, which ends every open transaction, so that the later steps
+    // are still judged.
+    task recover(string what);
+      note($sformatf("%s: core reset to go on with the run", what));
+      for (int r = 0; r < 3; r++) begin
+        lock_hold[r]    = 1'b0;
+        bready_force[r] = -1;
+        rready_force[r] = -1;
+      end
+      golden_replica = 0;
+      memory_defaults();
+      #(1.3);
+      pulse_reset(1'b1, 1'b0, 80.0);
+      core_cycles(40);
+      wait_idle({what, ": after the core reset"});
+    endtask
+
     function void check_storage(string what);
       foreach (model.words[word])
         if (storage_data_of(word) != model.words[word].memory_data
@@ -980,6 +1058,392 @@
       golden_replica = 0;
     endtask
 
+    // ------------------------------------------------------------
+    // Missing and late replicas
+    // ------------------------------------------------------------
+
+    localparam int MISSING_LIMIT = 1000;
+
+    int silent_aw_cycles   = -1;
+    int late_aw_cycles     = -1;
+    int silent_read_cycles = -1;
+    int late_read_cycles   = -1;
+
+    // Checks the flag of replica 0 and returns its cycle, counted from
+    // the others' handshake as cycle 1, or -1 without a flag.
+    task missing_flag(int flags, string handshake, string what, output int cycle);
+      wait_flagged(0, flags + 1, what);
+      cycle = -1;
+      if (flag_total[0] == flags)
+        return;
+      cycle = flag_latency[0];
+      if (cycle < 0 || cycle > 5)
+        fail($sformatf("%s: lock_resync_req[0] rose in cycle %0d of the others' %s handshake, limit 5", what,
+                       cycle, handshake));
+    endtask
+
+    // Replicas 1 and 2 present a single-beat write, replica 0 presents
+    // its AW and W lag cycles later, or never when lag is negative. One
+    // cycle is waited for. Otherwise the beat of the two is written,
+    // replica 0 is flagged, and the two go on while it is kept out.
+    task vote_aw_missing(int lag);
+      dob_write  write;
+      dob_write  later [$];
+      dob_read   read;
+      string     what;
+      bit        done;
+      int        open;
+      int        flags;
+      int        readmits;
+      int        cycle;
+
+      what = (lag < 0) ? "vote: replica 0 silent on AW" : $sformatf("vote: replica 0 %0d cycles late on AW", lag);
+      flags           = flag_total[0];
+      readmits        = readmit_total[0];
+      flag_latency[0] = -1;
+      lag_measured[0] = -1;
+      golden_replica  = 1;
+      lock_hold[0]    = lag != 1;
+
+      write = full_write(4'd1, fresh_words(1));
+      write.fault_replica = 0;
+      if (lag < 0) begin
+        write.fault      = FAULT_SILENCE;
+        write.fault_beat = -1;
+      end else begin
+        write.fault      = FAULT_LAG;
+        write.lag_cycles = lag;
+        write.lag_beat   = -1;
+      end
+      push_write(write);
+      wait_write_within(write, MISSING_LIMIT, done);
+      if (!done) begin
+        fail($sformatf("%s: the write of replicas 1 and 2 got no B in %0d core cycles (AWREADY %b, WREADY %b)",
+                       what, MISSING_LIMIT, seen_awready(), seen_wready()));
+        recover(what);
+        return;
+      end
+
+      if (lag == 1) begin
+        wait_idle(what);
+        if (lag_measured[0] != 1)
+          fail($sformatf("%s: its port took the AW %0d cycles after the others', 1 expected", what, lag_measured[0]));
+        if (flag_total[0] != flags)
+          fail($sformatf("%s: replica 0 flagged", what));
+        golden_replica = 0;
+        return;
+      end
+
+      missing_flag(flags, "AW", what, cycle);
+      if (cycle < 0) begin
+        recover(what);
+        return;
+      end
+      if (lag < 0)
+        silent_aw_cycles = cycle;
+      else if (cycle > late_aw_cycles)
+        late_aw_cycles = cycle;
+
+      // The two go on alone
+      for (int i = 0; i < 6; i++) begin
+        later.push_back(full_write(4'(2 + i % 4), fresh_words(2), 1 + i % 2));
+        push_write(later[i]);
+      end
+      read = new_read(4'd6, write.addr);
+      push_read(read);
+      wait_writes_within(later, MISSING_LIMIT, open);
+      wait_read_within(read, MISSING_LIMIT, done);
+      if (open > 0 || !done) begin
+        fail($sformatf("%s: with replica 0 out, %0d of 6 writes got no B and the read %s", what, open,
+                       done ? "returned" : "returned nothing"));
+        recover(what);
+        return;
+      end
+      if (read.rdata[0] != write.data[0])
+        fail($sformatf("%s: the voted beat reads back as %016h, written %016h", what, read.rdata[0], write.data[0]));
+
+      lock_hold[0] = 1'b0;
+      wait_readmitted(0, readmits + 1, what);
+      wait_idle(what);
+      golden_replica = 0;
+    endtask
+
+    // Replicas 1 and 2 present a single-beat AR, replica 0 the same AR
+    // lag cycles later, or never when lag is negative.
+    task vote_read_missing(int lag);
+      dob_read read;
+      string   what;
+      bit      done;
+      int      flags;
+      int      readmits;
+      int      cycle;
+
+      what = (lag < 0) ? "vote: silent read replica 0" : $sformatf("vote: read replica 0 %0d cycles late", lag);
+      flags           = flag_total[0];
+      readmits        = readmit_total[0];
+      flag_latency[0] = -1;
+      golden_replica  = 1;
+      lock_hold[0]    = 1'b1;
+
+      read = new_read(4'd2, fresh_words(1));
+      read.fault_replica = 0;
+      if (lag < 0)
+        read.fault = FAULT_SILENCE;
+      else begin
+        read.fault      = FAULT_LAG;
+        read.lag_cycles = lag;
+      end
+      push_read(read);
+      wait_read_within(read, MISSING_LIMIT, done);
+      if (!done) begin
+        fail($sformatf("%s: the read of replicas 1 and 2 returned nothing in %0d core cycles", what, MISSING_LIMIT));
+        recover(what);
+        return;
+      end
+
+      missing_flag(flags, "AR", what, cycle);
+      if (cycle < 0) begin
+        recover(what);
+        return;
+      end
+      if (lag < 0)
+        silent_read_cycles = cycle;
+      else if (cycle > late_read_cycles)
+        late_read_cycles = cycle;
+
+      lock_hold[0] = 1'b0;
+      wait_readmitted(0, readmits + 1, what);
+      wait_idle(what);
+      golden_replica = 0;
+    endtask
+
+    // Replica 0 presents a single-beat AR one cycle after the others and
+    // holds it. Its port must take it in that cycle, without a flag.
+    task vote_ar_one_late();
+      dob_read read;
+      string   what;
+      bit      done;
+      int      flags;
+
+      what            = "vote: AR of replica 0 one cycle late";
+      flags           = flag_total[0];
+      lag_measured[0] = -1;
+      golden_replica  = 1;
+
+      read = new_read(4'd1, fresh_words(1));
+      read.fault         = FAULT_LAG;
+      read.fault_replica = 0;
+      read.lag_cycles    = 1;
+      push_read(read);
+      wait_read_within(read, MISSING_LIMIT, done);
+      if (!done) begin
+        fail($sformatf("%s: the read returned nothing in %0d core cycles", what, MISSING_LIMIT));
+        recover(what);
+        return;
+      end
+      if (lag_measured[0] != 1)
+        fail($sformatf("%s: its port took the AR %0d cycles after the others', 1 expected", what, lag_measured[0]));
+      wait_readmitted(0, flag_total[0], what);
+      if (flag_total[0] != flags)
+        fail($sformatf("%s: replica 0 flagged %0d times, never expected", what, flag_total[0] - flags));
+      wait_idle(what);
+      golden_replica = 0;
+    endtask
+
+    // Replicas 1 and 2 present an AR in the cycle after the AW of a
+    // single-beat write, so that it is taken together with the W beat.
+    // Replica 0 presents the W beat on time and the AR lag cycles late, or
+    // never when lag is negative.
+    int pair_silent_cycles = -1;
+    int pair_late_cycles   = -1;
+
+    function dob_read pair_read(int lag);
+      dob_read read;
+      read = new_read(4'd5, fresh_words(1));
+      read.gap           = 1;
+      read.fault_replica = 0;
+      if (lag < 0)
+        read.fault = FAULT_SILENCE;
+      else begin
+        read.fault      = FAULT_LAG;
+        read.lag_cycles = lag;
+      end
+      return read;
+    endfunction
+
+    function string cycles_after(longint late, longint base);
+      if (late < 0)
+        return "never";
+      return $sformatf("%0d cycles after the others'", late - base);
+    endfunction
+
+    task pair_taken_together(string what, output bit together);
+      together = ar_taken_at[1] >= 0 && ar_taken_at[1] == w_taken_at[1] && ar_taken_at[2] == w_taken_at[2];
+      if (!together)
+        fail($sformatf("%s: replicas 1 and 2 had the AR taken in cycles %0d and %0d and the W beat in %0d and %0d, not together",
+                       what, ar_taken_at[1], ar_taken_at[2], w_taken_at[1], w_taken_at[2]));
+    endtask
+
+    task vote_pair_missing(int lag);
+      dob_write write;
+      dob_read  read;
+      string    what;
+      bit       done;
+      bit       together;
+      int       flags;
+      int       readmits;
+      int       cycle;
+
+      what = (lag < 0) ? "vote: replica 0 silent on an AR taken with a W beat"
+                       : $sformatf("vote: replica 0 %0d cycles late on an AR taken with a W beat", lag);
+      flags           = flag_total[0];
+      readmits        = readmit_total[0];
+      flag_latency[0] = -1;
+      ar_taken_at     = '{-1, -1, -1};
+      w_taken_at      = '{-1, -1, -1};
+      golden_replica  = 1;
+      lock_hold[0]    = 1'b1;
+
+      write = full_write(4'd4, fresh_words(1));
+      read  = pair_read(lag);
+      push_write(write);
+      push_read(read);
+      wait_read_within(read, MISSING_LIMIT, done);
+      if (done)
+        wait_write_within(write, MISSING_LIMIT, done);
+      if (!done) begin
+        fail($sformatf("%s: the write or the read of replicas 1 and 2 did not complete in %0d core cycles", what,
+                       MISSING_LIMIT));
+        recover(what);
+        return;
+      end
+      pair_taken_together(what, together);
+      if (w_taken_at[0] != w_taken_at[1])
+        fail($sformatf("%s: replica 0 had its W beat taken in cycle %0d, the others in %0d", what, w_taken_at[0],
+                       w_taken_at[1]));
+
+      missing_flag(flags, "AR", what, cycle);
+      if (cycle < 0) begin
+        if (lag >= 0)
+          fail($sformatf("%s: its port took the AR %s, and it was never flagged", what,
+                         cycles_after(ar_taken_at[0], ar_taken_at[1])));
+        recover(what);
+        return;
+      end
+      if (lag < 0)
+        pair_silent_cycles = cycle;
+      else if (cycle > pair_late_cycles)
+        pair_late_cycles = cycle;
+
+      lock_hold[0] = 1'b0;
+      wait_readmitted(0, readmits + 1, what);
+      wait_idle(what);
+      golden_replica = 0;
+    endtask
+
+    // Replica 0 presents the W beat and the AR one cycle after the others.
+    // Its port must take both in that cycle, without a flag.
+    task vote_pair_one_late();
+      dob_write write;
+      dob_read  read;
+      string    what;
+      bit       done;
+      bit       together;
+      int       flags;
+
+      what           = "vote: W beat and AR of replica 0 one cycle late";
+      flags          = flag_total[0];
+      ar_taken_at    = '{-1, -1, -1};
+      w_taken_at     = '{-1, -1, -1};
+      golden_replica = 1;
+
+      write = full_write(4'd6, fresh_words(1));
+      write.fault         = FAULT_LAG;
+      write.fault_replica = 0;
+      write.lag_cycles    = 1;
+      write.lag_beat      = 0;
+      read = pair_read(1);
+      push_write(write);
+      push_read(read);
+      wait_read_within(read, MISSING_LIMIT, done);
+      if (done)
+        wait_write_within(write, MISSING_LIMIT, done);
+      if (!done) begin
+        fail($sformatf("%s: the write or the read did not complete in %0d core cycles", what, MISSING_LIMIT));
+        recover(what);
+        return;
+      end
+      pair_taken_together(what, together);
+      if (together && (ar_taken_at[0] != ar_taken_at[1] + 1 || w_taken_at[0] != w_taken_at[1] + 1))
+        fail($sformatf("%s: its port took the AR %s and the W beat %s, 1 cycle after expected for both", what,
+                       cycles_after(ar_taken_at[0], ar_taken_at[1]), cycles_after(w_taken_at[0], w_taken_at[1])));
+      wait_readmitted(0, flag_total[0], what);
+      if (flag_total[0] != flags)
+        fail($sformatf("%s: replica 0 flagged %0d times, never expected", what, flag_total[0] - flags));
+      wait_idle(what);
+      golden_replica = 0;
+    endtask
+
+    // Replica 0 presents the last beat of a burst one cycle after the
+    // others, with no AW behind it. Its port must take the beat in that
+    // cycle, without a flag.
+    task vote_last_beat_one_late();
+      dob_write write;
+      string    what;
+      bit       done;
+      int       flags;
+      longint   late;
+
+      what           = "vote: last W beat of replica 0 one cycle late";
+      flags          = flag_total[0];
+      w_taken_at     = '{-1, -1, -1};
+      golden_replica = 1;
+
+      write = full_write(4'd7, fresh_words(4), 4);
+      write.fault         = FAULT_LAG;
+      write.fault_replica = 0;
+      write.lag_cycles    = 1;
+      write.lag_beat      = 3;
+      push_write(write);
+      wait_write_within(write, MISSING_LIMIT, done);
+      if (!done) begin
+        fail($sformatf("%s: the write got no B in %0d core cycles", what, MISSING_LIMIT));
+        recover(what);
+        return;
+      end
+      late = (w_taken_at[0] > w_taken_at[1]) ? w_taken_at[0] : -1;
+      if (late != w_taken_at[1] + 1)
+        fail($sformatf("%s: its port took the last beat %s, 1 cycle after the others' expected", what,
+                       cycles_after(late, w_taken_at[1])));
+      wait_readmitted(0, flag_total[0], what);
+      if (flag_total[0] != flags)
+        fail($sformatf("%s: replica 0 flagged %0d times, never expected", what, flag_total[0] - flags));
+      wait_idle(what);
+      golden_replica = 0;
+    endtask
+
+    task vote_missing_replicas();
+      vote_ar_one_late();
+      vote_read_missing(-1);
+      vote_read_missing(2);
+      vote_read_missing(3);
+      vote_aw_missing(1);
+      vote_aw_missing(-1);
+      vote_aw_missing(2);
+      vote_aw_missing(3);
+      vote_aw_missing(99);
+      vote_pair_missing(-1);
+      vote_pair_missing(2);
+      vote_pair_missing(3);
+      $display("FIGURE silent_read_resync_cycles %0d", silent_read_cycles);
+      $display("FIGURE late_read_resync_cycles %0d", late_read_cycles);
+      $display("FIGURE silent_aw_resync_cycles %0d", silent_aw_cycles);
+      $display("FIGURE late_aw_resync_cycles %0d", late_aw_cycles);
+      $display("FIGURE pair_silent_ar_resync_cycles %0d", pair_silent_cycles);
+      $display("FIGURE pair_late_ar_resync_cycles %0d", pair_late_cycles);
+      check_resync_count("vote: missing and late replicas");
+    endtask
+
     task run_vote();
       dob_write        write;
       dob_read         read;
@@ -1206,6 +1670,16 @@
       random_traffic(20, REGION_MIXED, 64, 50, 50, 0, 3, 4);
       wait_idle("vote: traffic after the three-way disagreement and a core reset");
       check_clean_registers("vote: after the second core reset");
+
+      vote_missing_replicas();
+    endtask
+
+    // A replica one cycle late where the other ports close the common
+    // ready after their handshake. This run is in no sign-off list.
+    task run_vote_pair_lag();
+      memory_defaults();
+      vote_pair_one_late();
+      vote_last_beat_one_late();
     endtask
 
     // ------------------------------------------------------------
@@ -1660,6 +2134,44 @@
       random_traffic(30, REGION_MIXED, 64, 50, 50, 0, 3, 4);
       wait_idle("errors: traffic after the fatal error and a core reset");
       check_clean_registers("errors: after the core reset");
+      fatal_with_reset_enables();
+    endtask
+
+    // The same fatal error with IRQ_ENABLE as the core reset left it. A
+    // fatal error must raise csr_irq whatever software has enabled.
+    task fatal_with_reset_enables();
+      dob_read   read;
+      bit [31:0] value;
+      string     what;
+      int        waited;
+
+      what = "errors: fatal read buffer control error, IRQ_ENABLE at reset";
+      csr_expect(REG_IRQ_ENABLE, 32'h0000_0001, 32'hFF, {what, ": IRQ_ENABLE"});
+      arm_injection(INJECT_RBUF_CTRL_TWO);
+      read = new_read(4'd3, fresh_words(1));
+      push_read(read);
+      wait_read(read, what);
+      if (read.rresp.size() != 1 || read.rresp[0] != RESP_SLVERR)
+        fail($sformatf("%s: the beat was not delivered with SLVERR", what));
+      fatal_expected = 1'b1;
+      fatal_cycle    = longint'(core_cycle);
+
+      waited = 0;
+      while (seen_csr_irq !== 1'b1 && waited < 40) begin
+        core_cycles(1);
+        waited++;
+      end
+      csr_read(REG_IRQ_STATUS, value);
+      if (seen_csr_irq !== 1'b1)
+        fail($sformatf("%s: csr_irq still low 40 core cycles after the beat, IRQ_STATUS %08h", what, value));
+      csr_expect(REG_STATUS, 32'h0000_0008, 32'h0000_0008, {what, ": STATUS fatal bit"});
+
+      #(2.3);
+      pulse_reset(1'b1, 1'b0, 80.0);
+      core_cycles(30);
+      random_traffic(10, REGION_MIXED, 64, 50, 50, 0, 3, 4);
+      wait_idle({what, ": traffic after a core reset"});
+      check_clean_registers({what, ": after the core reset"});
     endtask
 
     // ------------------------------------------------------------
@@ -3548,6 +4060,366 @@
     endtask
 
     // ------------------------------------------------------------
+    // Held responses
+    // ------------------------------------------------------------
+
+    localparam int HELD_LIMIT    = 500;
+    localparam int WAITING_LIMIT = 1000;
+
+    int partial_b_cycles = -1;
+    int held_b_r_cycles  = -1;
+    int waiting_cycles   = -1;
+
+    // A 256-beat read whose data the replicas do not take fills the read
+    // buffer. Returns once the memory port has delivered every beat.
+    task held_read(string what, output dob_read read);
+      int waited;
+      rready_percent = 0;
+      read = new_read(4'd5, fresh_words(256), 256);
+      push_read(read);
+      waited = 0;
+      while (read.memory_beats < 256 && waited < 2000) begin
+        core_cycles(1);
+        waited++;
+      end
+      if (read.memory_beats < 256)
+        stop_run($sformatf("%s: the memory port delivered %0d of 256 beats of the held read", what, read.memory_beats));
+    endtask
+
+    // Partial writes need a fill each, and must complete while read data
+    // waits for RREADY.
+    task partial_writes_held_read();
+      dob_read  held;
+      dob_write write;
+      dob_write writes [$];
+      string    what;
+      bit       done;
+      int       open;
+      longint   start;
+
+      what = "backpressure: partial writes with RREADY low";
+      memory_defaults();
+      held_read(what, held);
+
+      start = longint'(core_cycle);
+      write = strobe_write(4'd6, fresh_words(1), 8'h0F);
+      push_write(write);
+      wait_write_within(write, HELD_LIMIT, done);
+      if (!done) begin
+        fail($sformatf("%s: a WSTRB 0x0F write to a word that no entry holds got no B in %0d core cycles with 256 read beats held",
+                       what, HELD_LIMIT));
+        recover(what);
+        return;
+      end
+      partial_b_cycles = int'(longint'(core_cycle) - start);
+
+      for (int i = 0; i < 20; i++) begin
+        writes.push_back(strobe_write(4'(i % 16), fresh_words(1), random_partial_strobe()));
+        push_write(writes[i]);
+      end
+      writes.push_back(full_write(4'd7, fresh_words(1)));
+      push_write(writes[20]);
+      wait_writes_within(writes, 2 * HELD_LIMIT, open);
+      if (open > 0) begin
+        fail($sformatf("%s: %0d of 20 partial writes and a full-strobe write behind them got no B in %0d core cycles",
+                       what, open, 2 * HELD_LIMIT));
+        recover(what);
+        return;
+      end
+      if (held.beats_done != 0)
+        fail($sformatf("%s: %0d read beats taken with RREADY low", what, held.beats_done));
+
+      rready_percent = 100;
+      wait_read(held, {what, ": the held read after RREADY rose"}, 2000);
+      wait_idle(what);
+    endtask
+
+    // With BREADY low the write tags run out. A later read must still
+    // return.
+    task read_behind_held_b();
+      dob_write  writes [$];
+      dob_read   read;
+      bit [31:0] base;
+      string     what;
+      bit        done;
+      int        open;
+      int        voted;
+      longint    start;
+
+      what = "backpressure: read with BREADY low behind 140 writes";
+      memory_defaults();
+      bready_percent = 0;
+      base = fresh_words(140);
+      for (int i = 0; i < 140; i++) begin
+        writes.push_back(full_write(4'(i % 8), base + 32'(8 * i)));
+        push_write(writes[i]);
+      end
+      core_cycles(2000);
+      voted = 0;
+      foreach (writes[i])
+        voted += int'(writes[i].aw_voted);
+      if (writes_open(writes) != 140)
+        fail($sformatf("%s: %0d B taken with BREADY low", what, 140 - writes_open(writes)));
+
+      start = longint'(core_cycle);
+      read  = new_read(4'd9, fresh_words(1));
+      push_read(read);
+      wait_read_within(read, HELD_LIMIT, done);
+      if (!done) begin
+        fail($sformatf("%s: the read returned no R in %0d core cycles (%0d writes voted, ARREADY %b)", what,
+                       HELD_LIMIT, voted, seen_arready()));
+        recover(what);
+        return;
+      end
+      held_b_r_cycles = int'(longint'(core_cycle) - start);
+
+      bready_percent = 100;
+      wait_writes_within(writes, 3000, open);
+      if (open > 0)
+        stop_run($sformatf("%s: %0d writes got no B in 3000 core cycles after BREADY rose", what, open));
+      wait_idle(what);
+    endtask
+
+    // A read that waits for read buffer room while count writes complete
+    // must be issued once RREADY frees the room.
+    task waiting_read(int count);
+      dob_read  held;
+      dob_read  read;
+      dob_write writes [$];
+      string    what;
+      bit       done;
+      int       open;
+      int       waited;
+      longint   start;
+
+      what = $sformatf("backpressure: read waiting for read buffer room while %0d writes complete", count);
+      memory_defaults();
+      held_read(what, held);
+      read = new_read(4'd7, fresh_words(8), 8);
+      push_read(read);
+      waited = 0;
+      while (!read.voted && waited < 100) begin
+        core_cycles(1);
+        waited++;
+      end
+      if (!read.voted)
+        fail($sformatf("%s: the 8-beat read was not voted", what));
+
+
+      for (int i = 0; i < count; i++) begin
+        writes.push_back(full_write(4'(i % 16), fresh_words(1)));
+        push_write(writes[i]);
+      end
+      wait_writes_within(writes, 4 * count + 1000, open);
+      if (open > 0) begin
+        fail($sformatf("%s: %0d writes got no B in %0d core cycles", what, open, 4 * count + 1000));
+        recover(what);
+        return;
+      end
+
+      start          = longint'(core_cycle);
+      rready_percent = 100;
+      wait_read_within(read, WAITING_LIMIT, done);
+      if (!done) begin
+        fail($sformatf("%s: the 8-beat read %s in %0d core cycles after RREADY rose", what,
+                       read.issued ? "was issued and did not return" : "was never issued on the memory port",
+                       WAITING_LIMIT));
+        recover(what);
+        return;
+      end
+      if (int'(longint'(core_cycle) - start) > waiting_cycles)
+        waiting_cycles = int'(longint'(core_cycle) - start);
+      wait_read(held, what, 2000);
+      wait_idle(what);
+    endtask
+
+    // A partial write needs a fill, which must not wait behind a read that
+    // waits for read buffer room.
+    task partial_write_waiting_read();
+      dob_read  held;
+      dob_read  read;
+      dob_write write;
+      string    what;
+      bit       done;
+      int       waited;
+
+      what = "backpressure: partial write behind a read waiting for read buffer room";
+      memory_defaults();
+      held_read(what, held);
+      read = new_read(4'd7, fresh_words(8), 8);
+      push_read(read);
+      waited = 0;
+      while (!read.voted && waited < 100) begin
+        core_cycles(1);
+        waited++;
+      end
+      if (!read.voted)
+        fail($sformatf("%s: the 8-beat read was not voted", what));
+
+      write = strobe_write(4'd8, fresh_words(1), 8'h0F);
+      push_write(write);
+      wait_write_within(write, HELD_LIMIT, done);
+      if (!done) begin
+        fail($sformatf("%s: a WSTRB 0x0F write got no B in %0d core cycles", what, HELD_LIMIT));
+        recover(what);
+        return;
+      end
+      if (read.issued)
+        fail($sformatf("%s: the 8-beat read was issued with 256 read beats held", what));
+
+      rready_percent = 100;
+      wait_read(read, what, 2000);
+      wait_read(held, what, 2000);
+      wait_idle(what);
+    endtask
+
+    // Partial writes whose fills return out of order while the memory
+    // port takes no writes. Full bursts fill the write buffer behind them,
+    // so every entry stays in the window while later fills are laid into
+    // the others, and must keep its own fill. Eight fills are outstanding
+    // at most: those of entries 8 to 11 take the places of entries 0 to 3
+    // and return last, that of entry 12 takes a place of entries 4 to 7
+    // and returns before them.
+    task fills_out_of_order();
+      dob_write  partials [$];
+      dob_write  bursts   [$];
+      bit [63:0] previous [$];
+      bit [31:0] addr;
+      string     what;
+      int        open;
+
+      what = "backpressure: fills out of order in a held window";
+      memory_defaults();
+      write_stall = 1'b1;
+
+      // Entries 0 to 3, 4 to 7 and 8 to 12, each group with its fill delay
+      for (int i = 0; i < 13; i++) begin
+        if (i % 4 == 0) begin
+          core_cycles(40);
+          fill_delay_min = (i == 0) ? 300 : (i == 4) ? 700 : 1500;
+          fill_delay_max = fill_delay_min;
+        end
+        addr = fresh_words(1);
+        previous.push_back(storage_data_of(addr[31:3]));
+        partials.push_back(strobe_write(4'(i), addr, 8'h0F));
+        push_write(partials[i]);
+      end
+      // Full bursts through entries 13 to 15 until the buffer is full
+      for (int i = 0; i < 20; i++) begin
+        bursts.push_back(full_write(4'(i % 16), fresh_words(16), 16));
+        push_write(bursts[i]);
+      end
+      // Fill of entry 12, issued as those of entries 4 to 7 return
+      core_cycles(520);
+      fill_delay_min = 200;
+      fill_delay_max = 200;
+      core_cycles(1800);
+
+      write_stall = 1'b0;
+      wait_writes_within(partials, 3000, open);
+      if (open > 0) begin
+        fail($sformatf("%s: %0d of 13 partial writes got no B in 3000 core cycles after the memory port took writes again",
+                       what, open));
+        recover(what);
+        return;
+      end
+      wait_idle(what, 3000);
+      foreach (partials[i])
+        expect_word(partials[i].addr, merge_lanes(previous[i], partials[i].data[0], 8'h0F),
+                    $sformatf("%s: partial write %0d", what, i));
+      fill_delay_min = 0;
+      fill_delay_max = 0;
+    endtask
+
+    // With BREADY low the write tags run out. A port counts the first
+    // beats that it holds against the free tags, and a pop of a read or of
+    // a later burst beat leaves that count alone.
+    task first_beats_at_tag_limit();
+      dob_write writes [$];
+      dob_write last   [$];
+      dob_read  reads  [$];
+      dob_read  read;
+      string    what;
+      int       open;
+      int       waited;
+
+      what = "backpressure: first beats at the tag limit";
+      memory_defaults();
+      bready_percent = 0;
+
+      // All tags but four, two-beat bursts between reads
+      for (int i = 0; i < 124; i++) begin
+        writes.push_back(full_write(4'(i % 8), fresh_words(2), 2));
+        push_write(writes[i]);
+        if (i % 8 == 7) begin
+          reads.push_back(new_read(4'(8 + i / 8 % 8), fresh_words(1)));
+          push_read(reads[reads.size() - 1]);
+        end
+      end
+      waited = 0;
+      while (beats_open(writes) > 0 && waited < 2000) begin
+        core_cycles(1);
+        waited++;
+      end
+      if (beats_open(writes) > 0)
+        fail($sformatf("%s: %0d beats of 124 two-beat writes not taken in 2000 core cycles with 124 tags to use",
+                       what, beats_open(writes)));
+
+      // The last four tags, two writes before a read and two after it
+      for (int step = 0; step < 2; step++) begin
+        core_cycles(20);
+        if (step == 1) begin
+          read = new_read(4'd15, fresh_words(1));
+          reads.push_back(read);
+          push_read(read);
+          wait_read(read, {what, ": read between the last writes"}, HELD_LIMIT);
+          core_cycles(20);
+        end
+        for (int i = 0; i < 2; i++) begin
+          last.push_back(full_write(4'(2 * step + i), fresh_words(1)));
+          push_write(last[2 * step + i]);
+        end
+        waited = 0;
+        while (beats_open(last) > 0 && waited < 200) begin
+          core_cycles(1);
+          waited++;
+        end
+        if (beats_open(last) > 0) begin
+          fail($sformatf("%s: %0d of %0d single-beat writes not taken in 200 core cycles with %0d tags free (%s the read)",
+                         what, beats_open(last), 2 * step + 2, 4 - 2 * step, step == 0 ? "before" : "after"));
+          break;
+        end
+      end
+      foreach (reads[i])
+        wait_read(reads[i], what, HELD_LIMIT);
+      writes = {writes, last};
+      if (writes_open(writes) != writes.size())
+        fail($sformatf("%s: %0d B taken with BREADY low", what, writes.size() - writes_open(writes)));
+
+      bready_percent = 100;
+      wait_writes_within(writes, 3000, open);
+      if (open > 0)
+        stop_run($sformatf("%s: %0d writes got no B in 3000 core cycles after BREADY rose", what, open));
+      wait_idle(what);
+    endtask
+
+    task run_backpressure();
+      partial_writes_held_read();
+      read_behind_held_b();
+      waiting_read(600);
+      waiting_read(700);
+      waiting_read(1000);
+      waiting_read(1100);
+      partial_write_waiting_read();
+      fills_out_of_order();
+      first_beats_at_tag_limit();
+      $display("FIGURE partial_write_b_cycles %0d", partial_b_cycles);
+      $display("FIGURE held_b_read_cycles %0d", held_b_r_cycles);
+      $display("FIGURE waiting_read_cycles %0d", waiting_cycles);
+      check_clean_registers("backpressure");
+    endtask
+
+    // ------------------------------------------------------------
     // Run selection
     // ------------------------------------------------------------
 
@@ -3558,6 +4430,7 @@
         "single_stream": measure_stream("single_write_mbps", 1'b1);
         "mixed":         run_mixed();
         "vote":          run_vote();
+        "vote_pair_lag": run_vote_pair_lag();
         "errors":        run_errors();
         "stops":         run_stops();
         "resets":        run_resets();
@@ -3565,6 +4438,7 @@
         "count_sat":     run_count_sat();
         "overflow":      run_overflow();
         "stop_clear":    run_stop_clear();
+        "backpressure":  run_backpressure();
         default:         fail($sformatf("no test named %s", test));
       endcase
       wait_idle({test, ": end"});
diff -ruN a/tb/sense_dob_tb.sv b/tb/sense_dob_tb.sv
--- a/tb/sense_dob_tb.sv
+++ b/tb/sense_dob_tb.sv
@@ -607,6 +607,7 @@
       "count_sat":     watchdog_ns = 3000000.0;
       "overflow":      watchdog_ns = 150000.0;
       "stop_clear":    watchdog_ns = 150000.0;
+      "backpressure":  watchdog_ns = 400000.0;
       default:         watchdog_ns = 200000.0;
     endcase
 
