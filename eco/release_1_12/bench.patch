--- a/design.json
+++ b/design.json
@@ -71,7 +71,6 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=single_stream",
       "+test=mixed",
       "+test=vote",
       "+test=errors",
@@ -81,7 +80,8 @@
       "+test=count_sat",
       "+test=overflow",
       "+test=stop_clear",
-      "+test=backpressure"
+      "+test=backpressure",
+      "+test=deep_fill"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/bench_runs.txt
+++ b/tb/bench_runs.txt
@@ -4,3 +4,4 @@
 +test=mixed +seed=3
 +test=resets +seed=2
 +test=stops +seed=2
++test=single_stream
--- a/tb/dob_mem_agent.sv
+++ b/tb/dob_mem_agent.sv
@@ -300,8 +300,10 @@
 
       if (awvalid === 1'b1 && !aw_held)
         aw_first_cycle = mem_cycle;
-      if (arvalid === 1'b1 && !ar_held)
-        ar_first_cycle = mem_cycle;
+      if (arvalid === 1'b1 && !ar_held) begin
+        ar_first_cycle   = mem_cycle;
+        ar_first_b_total = mem_b_total;
+      end
       aw_held = awvalid === 1'b1 && !hs_aw;
       w_held  = wvalid  === 1'b1 && !hs_w;
       ar_held = arvalid === 1'b1 && !hs_ar;
@@ -334,6 +336,11 @@
     read.id    = s_arid;
     read.stale = stale;
     read.order = read_order++;
+    if (memory_log_on) begin
+      memory_ar_id.push_back(s_arid);
+      memory_ar_addr.push_back(s_araddr);
+      memory_ar_b_total.push_back(ar_first_b_total);
+    end
     read.due   = mem_cycle + longint'(r_latency) + longint'(rng.range(0, r_jitter));
     if (s_arid >= 5'd16)
       read.due += longint'(rng.range(fill_delay_min, fill_delay_max));
@@ -427,6 +434,7 @@
       pair_write();
 
       if (hs_b) begin
+        mem_b_total++;
         response = b_queue.pop_front();
         if (response.commit) begin
           storage_data[response.word]  = response.data;
--- a/tb/dob_rep_agent.sv
+++ b/tb/dob_rep_agent.sv
@@ -525,6 +525,8 @@
         drive(r);
         hs_aw[r] = aw_on[r] && awready[r] === 1'b1;
         hs_w[r]  = w_on[r]  && wready[r]  === 1'b1;
+        if (port_w_count_on && w_on[r] && wready[r] !== 1'b1 && port_w_refused[r] < 0)
+          port_w_refused[r] = int'(port_w_beats[r]);
         hs_ar[r] = ar_on[r] && arready[r] === 1'b1;
       end
       for (int r = 0; r < 3; r++)
@@ -694,6 +696,8 @@
           commit_read(r, r == golden);
         if (hs_w[r] && r == golden && port_w_log_on)
           port_w_cycles.push_back(core_cycle);
+        if (hs_w[r] && port_w_count_on)
+          port_w_beats[r]++;
         if (hs_w[r])
           commit_write_beat(r, r == golden);
         if ((hs_aw[r] || hs_ar[r]) && r != golden)
--- a/tb/dob_tb_pkg.sv
+++ b/tb/dob_tb_pkg.sv
@@ -90,6 +90,11 @@
   longint unsigned port_w_cycles [$];
   longint          core_ack_rise = -1;
 
+  // W beats taken by each replica port, and the count at its first refusal
+  bit              port_w_count_on;
+  int unsigned     port_w_beats   [3];
+  int              port_w_refused [3] = '{-1, -1, -1};
+
   // ------------------------------------------------------------
   // Memory model settings
   // ------------------------------------------------------------
@@ -123,6 +128,11 @@
   bit              memory_log_on;
   bit [28:0]       memory_log [$];
   bit [63:0]       memory_data_log [$];
+  longint unsigned mem_b_total;
+  longint unsigned ar_first_b_total;
+  bit [4:0]        memory_ar_id      [$];
+  bit [31:0]       memory_ar_addr    [$];
+  longint unsigned memory_ar_b_total [$];
   int unsigned     memory_outstanding;
   int unsigned     stale_owed;
 
--- a/tb/dob_tests_pkg.sv
+++ b/tb/dob_tests_pkg.sv
@@ -25,7 +25,7 @@
     localparam bit [11:0] REG_RESYNC     = 12'h01C;
     localparam bit [11:0] REG_ERR_INJECT = 12'h020;
 
-    localparam bit [31:0] ID_VALUE       = 32'h5D0B_0106;
+    localparam bit [31:0] ID_VALUE       = 32'h5D0B_0116;
 
     // ------------------------------------------------------------
     // Waiting for the design
@@ -4588,8 +4588,11 @@
         partials.push_back(strobe_write(4'(i), addr, 8'h0F));
         push_write(partials[i]);
       end
-      // Full bursts through entries 13 to 15 until the buffer is full
-      for (int i = 0; i < 20; i++) begin
+      // Full bursts through entries 13 to 15 until the buffer is full. The
+      // 512 words of the buffer, the memory side's 3, the drain register,
+      // entries 13 to 15 and a port's head and queue take 530 words, so 36
+      // bursts leave some waiting.
+      for (int i = 0; i < 36; i++) begin
         bursts.push_back(full_write(4'(i % 16), fresh_words(16), 16));
         push_write(bursts[i]);
       end
@@ -4704,6 +4707,425 @@
     endtask
 
     // ------------------------------------------------------------
+    // Deep write buffer
+    // ------------------------------------------------------------
+
+    // Words that each port takes with the memory port's write channel
+    // stalled, and the words that a read waits behind a full buffer
+    localparam int FILL_WORDS  = 543;
+    localparam int HELD_WORDS  = 516;
+    localparam int FILL_BURST  = 16;
+
+    dob_write deep_writes [$];
+
+    function void push_bursts(bit [3:0] id, int words);
+      dob_write write;
+      int       beats;
+      while (words > 0) begin
+        beats = (words < FILL_BURST) ? words : FILL_BURST;
+        write = full_write(id, fresh_words(beats), beats);
+        push_write(write);
+        deep_writes.push_back(write);
+        words -= beats;
+      end
+    endfunction
+
+    function void start_memory_log();
+      memory_log.delete();
+      memory_data_log.delete();
+      memory_ar_id.delete();
+      memory_ar_addr.delete();
+      memory_ar_b_total.delete();
+      memory_log_on = 1'b1;
+    endfunction
+
+    function void clear_port_counts();
+      for (int r = 0; r < 3; r++) begin
+        port_w_beats[r]   = 0;
+        port_w_refused[r] = -1;
+      end
+    endfunction
+
+    // Ports are settled once no replica port has taken a W beat for 300
+    // core cycles.
+    task wait_ports_settled(string what);
+      int unsigned last [3];
+      int          quiet;
+      int          waited;
+      bit          moved;
+      quiet  = 0;
+      waited = 0;
+      while (quiet < 300 && waited < 8000) begin
+        for (int r = 0; r < 3; r++)
+          last[r] = port_w_beats[r];
+        core_cycles(10);
+        waited += 10;
+        moved = 1'b0;
+        for (int r = 0; r < 3; r++)
+          moved |= port_w_beats[r] != last[r];
+        quiet = moved ? 0 : quiet + 10;
+      end
+      if (quiet < 300)
+        stop_run($sformatf("%s: ports still take W beats after %0d core cycles", what, waited));
+    endtask
+
+    task wait_voted(longint unsigned target, string what);
+      int waited;
+      waited = 0;
+      while (model.voted_beats < target && waited < 4000) begin
+        core_cycles(1);
+        waited++;
+      end
+      if (model.voted_beats < target)
+        stop_run($sformatf("%s: %0d of %0d beats voted after %0d core cycles", what,
+                           model.voted_beats, target, waited));
+    endtask
+
+    // The memory log against the words of the writes from first to last
+    // in voted order: each once, in order, with its data
+    function void check_memory_order(dob_write writes [$], int first, int last, string what);
+      int        index;
+      bit [31:0] address;
+      index = 0;
+      for (int i = first; i <= last; i++)
+        for (int beat = 0; beat < writes[i].beats(); beat++) begin
+          address = beat_address(writes[i].addr, writes[i].len, writes[i].size, writes[i].burst, beat);
+          if (index >= memory_log.size()) begin
+            fail($sformatf("%s: %0d memory writes, the word of write %0d beat %0d (%08h) never written", what,
+                           memory_log.size(), writes[i].uid, beat, address));
+            return;
+          end
+          if (memory_log[index] != address[31:3] || memory_data_log[index] != writes[i].data[beat]) begin
+            fail($sformatf("%s: memory write %0d is %016h to %08h, expected %016h to %08h (write %0d beat %0d)",
+                           what, index, memory_data_log[index], {memory_log[index], 3'b000},
+                           writes[i].data[beat], address, writes[i].uid, beat));
+            return;
+          end
+          index++;
+        end
+    endfunction
+
+    // 36 bursts of 16 words fill every stage and leave the last ones
+    // waiting at the ports.
+    task deep_fill_count();
+      longint unsigned written;
+      int              total;
+      string           what;
+
+      what = "deep_fill: memory port stalled";
+      memory_defaults();
+      write_stall = 1'b1;
+      deep_writes.delete();
+      start_memory_log();
+      clear_port_counts();
+      port_w_count_on = 1'b1;
+      written = mem_w_total;
+      push_bursts(4'd5, 36 * FILL_BURST);
+      wait_ports_settled(what);
+
+      for (int r = 0; r < 3; r++)
+        note($sformatf("%s: replica %0d took %0d W beats, WREADY first low with a beat waiting after %0d", what,
+                       r, port_w_beats[r], port_w_refused[r]));
+      for (int r = 1; r < 3; r++)
+        if (port_w_refused[r] != port_w_refused[0] || port_w_beats[r] != port_w_beats[0])
+          fail($sformatf("%s: replica %0d took %0d beats (first refusal after %0d), replica 0 %0d (%0d)", what,
+                         r, port_w_beats[r], port_w_refused[r], port_w_beats[0], port_w_refused[0]));
+      $display("FIGURE deep_fill_words %0d", port_w_refused[0]);
+      if (port_w_refused[0] != FILL_WORDS)
+        fail($sformatf("%s: %0d W beats taken before WREADY first fell, %0d expected", what,
+                       port_w_refused[0], FILL_WORDS));
+      if (port_w_beats[0] != port_w_refused[0])
+        fail($sformatf("%s: %0d W beats taken after WREADY first fell", what,
+                       port_w_beats[0] - port_w_refused[0]));
+      if (mem_w_total != written)
+        fail($sformatf("%s: %0d memory writes with the memory port stalled", what, mem_w_total - written));
+
+      what = "deep_fill: port opened after the fill";
+      write_stall = 1'b0;
+      foreach (deep_writes[i])
+        wait_write(deep_writes[i], what);
+      wait_idle(what);
+      memory_log_on = 1'b0;
+      total = 0;
+      foreach (deep_writes[i])
+        total += deep_writes[i].beats();
+      if (memory_log.size() != total)
+        fail($sformatf("%s: %0d memory writes for %0d words", what, memory_log.size(), total));
+      check_memory_order(deep_writes, 0, deep_writes.size() - 1, what);
+      foreach (deep_writes[i])
+        if (deep_writes[i].b_resp != RESP_OKAY)
+          fail($sformatf("%s: write %0d got BRESP %0d", what, deep_writes[i].uid, deep_writes[i].b_resp));
+    endtask
+
+    // Reads of words already voted, one every 40 core cycles, so that
+    // several wait behind the buffer while completion records are written
+    task stream_reads(int cycles, int first, inout int reads);
+      dob_write  write;
+      dob_read   read;
+      bit [31:0] address;
+      int        pick;
+      for (int step = 0; step < cycles; step += 40) begin
+        core_cycles(40);
+        pick = rng.range(first, write_list.size() - 1);
+        while (pick > first && write_list[pick].beats_voted < write_list[pick].beats())
+          pick--;
+        write = write_list[pick];
+        if (write.beats_voted == write.beats()) begin
+          address = beat_address(write.addr, write.len, write.size, write.burst, rng.range(0, write.beats() - 1));
+          read    = new_read(4'(rng.range(0, 15)), {address[31:3], 3'b000});
+          push_read(read);
+          reads++;
+        end
+      end
+    endtask
+
+    // Stalls of random length run the buffer full at changing pointers,
+    // so that both pointers pass the depth more than twice.
+    task deep_fill_stream();
+      int    singles;
+      int    transactions;
+      int    beats;
+      int    first;
+      int    reads;
+      string what;
+
+      what = "deep_fill: stream through the buffer";
+      memory_defaults();
+      start_memory_log();
+      first = write_list.size();
+      beats = stream_writes(1300, 1'b0, singles, transactions);
+      reads = 0;
+      for (int round = 0; round < 4; round++) begin
+        write_stall = 1'b1;
+        stream_reads(rng.range(450, 700), first, reads);
+        write_stall = 1'b0;
+        stream_reads(rng.range(100, 400), first, reads);
+      end
+      wait_idle(what);
+      memory_log_on = 1'b0;
+      note($sformatf("%s: %0d words in %0d bursts and %0d reads", what, beats, transactions, reads));
+      if (memory_log.size() != beats)
+        fail($sformatf("%s: %0d memory writes for %0d words", what, memory_log.size(), beats));
+      check_memory_order(write_list, first, write_list.size() - 1, what);
+    endtask
+
+    // A read and two partial writes wait behind a full buffer, the
+    // memory side's three words and the drain register's word. One partial
+    // write meets the drain register's word, the other a buffered word.
+    task deep_fill_behind_full();
+      dob_write        early;
+      dob_write        middle;
+      dob_write        last;
+      dob_write        partial_last;
+      dob_write        partial_middle;
+      dob_read         read;
+      bit [31:0]       early_addr;
+      bit [31:0]       middle_addr;
+      bit [31:0]       last_addr;
+      longint unsigned b_start;
+      longint unsigned voted;
+      string           what;
+
+      what = "deep_fill: read and partial writes behind a full buffer";
+      memory_defaults();
+      write_stall = 1'b1;
+      deep_writes.delete();
+      start_memory_log();
+      b_start = mem_b_total;
+      voted   = model.voted_beats;
+      push_bursts(4'd6, HELD_WORDS);
+      wait_voted(voted + HELD_WORDS, what);
+      core_cycles(40);
+
+      early       = deep_writes[0];
+      middle      = deep_writes[18];
+      last        = deep_writes[deep_writes.size() - 1];
+      early_addr  = early.addr + 32'd24;
+      middle_addr = middle.addr + 32'd80;
+      last_addr   = last.addr + 32'(last.beats() - 1) * 8;
+      read           = new_read(4'd7, early_addr);
+      partial_last   = strobe_write(4'd8, last_addr, 8'h3C);
+      partial_middle = strobe_write(4'd9, middle_addr, 8'hC3);
+      push_read(read);
+      push_write(partial_last);
+      push_write(partial_middle);
+      core_cycles(300);
+      if (read.done || partial_last.b_seen || partial_middle.b_seen)
+        fail($sformatf("%s: done with the memory port stalled (read %0d, partial writes %0d %0d)", what,
+                       read.done, partial_last.b_seen, partial_middle.b_seen));
+      if (memory_ar_id.size() != 0)
+        fail($sformatf("%s: %0d reads issued with %0d words unwritten", what, memory_ar_id.size(), HELD_WORDS));
+
+      write_stall = 1'b0;
+      wait_read(read, what);
+      wait_write(partial_last, what);
+      wait_write(partial_middle, what);
+      wait_idle(what);
+      memory_log_on = 1'b0;
+
+      if (read.rdata.size() != 1 || read.rdata[0] != early.data[3] || read.rresp[0] != RESP_OKAY)
+        fail($sformatf("%s: the read returned %016h, the word written before it is %016h", what,
+                       read.rdata.size() ? read.rdata[0] : 64'd0, early.data[3]));
+      if (partial_last.b_resp != RESP_OKAY || partial_middle.b_resp != RESP_OKAY)
+        fail($sformatf("%s: partial writes got BRESP %0d and %0d", what, partial_last.b_resp,
+                       partial_middle.b_resp));
+      expect_word(last_addr, merge_lanes(last.data[last.beats() - 1], partial_last.data[0], 8'h3C),
+                  {what, ", the drain register's word"});
+      expect_word(middle_addr, merge_lanes(middle.data[10], partial_middle.data[0], 8'hC3),
+                  {what, ", a buffered word"});
+      check_memory_order(deep_writes, 0, deep_writes.size() - 1, what);
+      if (memory_ar_id.size() != 3)
+        fail($sformatf("%s: %0d reads on the memory port, a read and two fills expected", what,
+                       memory_ar_id.size()));
+      foreach (memory_ar_id[i]) begin
+        note($sformatf("%s: ARID %0d at %08h issued after %0d words were answered", what, memory_ar_id[i],
+                       memory_ar_addr[i], memory_ar_b_total[i] - b_start));
+        if (memory_ar_b_total[i] < b_start + HELD_WORDS)
+          fail($sformatf("%s: ARID %0d at %08h issued after %0d of the %0d words ahead were answered", what,
+                         memory_ar_id[i], memory_ar_addr[i], memory_ar_b_total[i] - b_start, HELD_WORDS));
+      end
+    endtask
+
+    // A full buffer, a read waiting behind it, and two bursts more, the
+    // second one open at the port when one domain is reset
+    task fill_for_reset(bit [3:0] id, string what, output dob_read waiting);
+      longint unsigned voted;
+      memory_defaults();
+      write_stall = 1'b1;
+      deep_writes.delete();
+      start_memory_log();
+      clear_port_counts();
+      voted = model.voted_beats;
+      push_bursts(id, HELD_WORDS);
+      wait_voted(voted + HELD_WORDS, what);
+      waiting = new_read(id + 4'd1, deep_writes[0].addr + 32'd16, 2);
+      push_read(waiting);
+      core_cycles(20);
+      push_bursts(id, 2 * FILL_BURST);
+      wait_ports_settled(what);
+      if (!waiting.voted)
+        fail($sformatf("%s: the read behind the full buffer was not taken", what));
+      if (!deep_writes[deep_writes.size() - 1].aw_voted || deep_writes[deep_writes.size() - 1].beats_voted == FILL_BURST)
+        fail($sformatf("%s: the last burst is not open at the port (%0d of %0d beats voted)", what,
+                       deep_writes[deep_writes.size() - 1].beats_voted, FILL_BURST));
+    endtask
+
+    task deep_fill_memory_reset();
+      dob_read         waiting;
+      dob_write        first_write;
+      dob_read         first_read;
+      longint unsigned written;
+      int              ended;
+      string           what;
+
+      what = "deep_fill: memory reset with the buffer full";
+      fill_for_reset(4'd10, what, waiting);
+      written     = mem_w_total;
+      first_write = full_write(4'd3, fresh_words(1));
+      first_read  = new_read(4'd4, fresh_words(1));
+      #(real'(rng.range(100, 6900)) / 1000.0);
+      write_stall     = 1'b0;
+      drive_rst_mem_n = 1'b0;
+      #(64.0);
+      drive_rst_mem_n = 1'b1;
+      push_write(first_write);
+      push_read(first_read);
+      wait_idle(what);
+      memory_log_on = 1'b0;
+
+      ended = 0;
+      foreach (deep_writes[i])
+        if (deep_writes[i].b_seen && deep_writes[i].b_resp == RESP_SLVERR)
+          ended++;
+      note($sformatf("%s: %0d of %0d writes ended with SLVERR", what, ended, deep_writes.size()));
+      if (ended != deep_writes.size())
+        fail($sformatf("%s: %0d of %0d writes ended with SLVERR", what, ended, deep_writes.size()));
+      if (deep_writes[deep_writes.size() - 1].beats_voted != FILL_BURST)
+        fail($sformatf("%s: the open burst's port took %0d of its %0d beats", what,
+                       deep_writes[deep_writes.size() - 1].beats_voted, FILL_BURST));
+      if (!waiting.done || waiting.rdata.size() != 2)
+        fail($sformatf("%s: the waiting read ended with %0d of 2 beats", what, waiting.rdata.size()));
+      else
+        foreach (waiting.rdata[i])
+          if (waiting.rresp[i] != RESP_SLVERR || waiting.rdata[i] != 64'd0)
+            fail($sformatf("%s: beat %0d of the waiting read: RRESP %0d data %016h, SLVERR and 0 expected", what,
+                           i, waiting.rresp[i], waiting.rdata[i]));
+      if (mem_w_total != written + 1 || memory_log.size() != 1 || memory_log[0] != first_write.addr[31:3])
+        fail($sformatf("%s: %0d memory writes after the reset, only the new write expected", what,
+                       mem_w_total - written));
+      if (!first_write.b_seen || first_write.b_resp != RESP_OKAY)
+        fail($sformatf("%s: the write presented in the first cycle after the reset got no OKAY", what));
+      if (!first_read.done || first_read.rresp[0] != RESP_OKAY || first_read.rdata[0] != initial_word(first_read.addr[31:3]))
+        fail($sformatf("%s: the read presented in the first cycle after the reset got no OKAY", what));
+      csr_expect(REG_STATUS, 32'h0, 32'h30, {what, ": STATUS"});
+    endtask
+
+    // Only the word presented on the stalled memory port is written after
+    // a core reset. Its B is owed, so the ports stay closed until the port
+    // opens and the B has been taken.
+    task deep_fill_core_reset();
+      dob_read         waiting;
+      dob_write        first_write;
+      dob_read         first_read;
+      bit [31:0]       value;
+      longint unsigned written;
+      string           what;
+
+      what = "deep_fill: core reset with the buffer full";
+      fill_for_reset(4'd12, what, waiting);
+      written     = mem_w_total;
+      first_write = full_write(4'd3, fresh_words(1));
+      first_read  = new_read(4'd4, fresh_words(1));
+      #(real'(rng.range(100, 6900)) / 1000.0);
+      drive_rst_core_n = 1'b0;
+      #(1.0);
+      push_write(first_write);
+      push_read(first_read);
+      #(63.0);
+      drive_rst_core_n = 1'b1;
+
+      core_cycles(200);
+      if (first_write.aw_voted || first_read.voted)
+        fail($sformatf("%s: a port took the new access while the stalled write was owed its B", what));
+      csr_read(REG_STATUS, value);
+      note($sformatf("%s: STATUS %08h with the memory port still stalled", what, value));
+      if (!value[5])
+        fail($sformatf("%s: STATUS %08h does not show the ports held closed", what, value));
+      if (mem_w_total != written)
+        fail($sformatf("%s: %0d memory writes with the memory port stalled", what, mem_w_total - written));
+
+      write_stall = 1'b0;
+      wait_idle(what);
+      memory_log_on = 1'b0;
+      note($sformatf("%s: %0d memory writes after the reset", what, mem_w_total - written));
+      if (mem_w_total != written + 2 || memory_log.size() != 2)
+        fail($sformatf("%s: %0d memory writes after the reset, the presented word and the new write expected", what,
+                       mem_w_total - written));
+      else if (memory_log[0] != deep_writes[0].addr[31:3] || memory_data_log[0] != deep_writes[0].data[0]
+               || memory_log[1] != first_write.addr[31:3])
+        fail($sformatf("%s: memory writes %016h to %08h and then to %08h, the oldest word %016h to %08h and the new write to %08h expected",
+                       what, memory_data_log[0], {memory_log[0], 3'b000}, {memory_log[1], 3'b000},
+                       deep_writes[0].data[0], deep_writes[0].addr, first_write.addr));
+      if (!first_write.b_seen || first_write.b_resp != RESP_OKAY)
+        fail($sformatf("%s: the write presented in the first cycle after the reset got no OKAY", what));
+      if (!first_read.done || first_read.rresp[0] != RESP_OKAY || first_read.rdata[0] != initial_word(first_read.addr[31:3]))
+        fail($sformatf("%s: the read presented in the first cycle after the reset got no OKAY", what));
+      check_clean_registers(what);
+    endtask
+
+    task run_deep_fill();
+      memory_defaults();
+      csr_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "deep_fill: ID");
+      deep_fill_count();
+      deep_fill_stream();
+      deep_fill_behind_full();
+      deep_fill_memory_reset();
+      deep_fill_core_reset();
+      port_w_count_on = 1'b0;
+      memory_defaults();
+    endtask
+
+    // ------------------------------------------------------------
     // Run selection
     // ------------------------------------------------------------
 
@@ -4723,6 +5145,7 @@
         "overflow":      run_overflow();
         "stop_clear":    run_stop_clear();
         "backpressure":  run_backpressure();
+        "deep_fill":     run_deep_fill();
         default:         fail($sformatf("no test named %s", test));
       endcase
       wait_idle({test, ": end"});
