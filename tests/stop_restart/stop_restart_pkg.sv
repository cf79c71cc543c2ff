// ============================================================
// stop_restart_pkg.sv  Clock stops and resets under sustained traffic
// ============================================================

`timescale 1ns/1ps

package stop_restart_pkg;

  import dob_model_pkg::*;
  import dob_tb_pkg::*;
  import dob_tests_pkg::*;
  import dob_pulse_pkg::*;

  class stop_restart_run extends dob_tests;

    // ------------------------------------------------------------
    // Targets
    // ------------------------------------------------------------

    localparam int  CYCLE_LIMIT  = 40000;
    localparam int  STOP_EVENTS  = 200;
    localparam int  RESET_EVENTS = 20;
    localparam real RESET_MIN_NS = 64.0;
    localparam int  OPEN_TARGET  = 24;
    localparam int  JOINT_SHARE  = 20;
    localparam int  DRAIN_WORDS  = 96;
    localparam int  OWED_LIMIT   = 66;

    // Order of the requests of a joint stop
    typedef enum int {
      JOINT_TOGETHER,
      JOINT_MEM_FIRST,
      JOINT_CORE_FIRST,
      JOINT_ORDERS
    } joint_order_e;

    // ------------------------------------------------------------
    // Tallies
    // ------------------------------------------------------------

    int  core_stops;
    int  mem_stops;
    int  joint_stops;
    int  joint_orders [JOINT_ORDERS];
    int  drains;
    int  core_resets;
    int  mem_resets;
    int  hold_shortest = 1 << 30;
    int  hold_longest;
    real reset_shortest = 1.0e9;
    real reset_longest;
    int  full_writes;
    int  partial_writes;
    int  stream_bursts;
    bit  paused;
    bit  feeding;

    // The stops and resets draw from a generator of their own, so their
    // schedule does not depend on how the traffic and the agents interleave
    // in each simulator.
    dob_random schedule;

    function new(bit [63:0] seed);
      schedule = new(seed ^ 64'h5D0B_5D0B_0000_0005);
    endfunction

    // ------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------

    function int open_items();
      int count;
      void'(stimulus_finished());
      count = 0;
      for (int i = first_open_write; i < write_list.size(); i++)
        count += int'(!write_finished(write_list[i]));
      for (int i = first_open_read; i < read_list.size(); i++)
        count += int'(!read_finished(read_list[i]));
      return count;
    endfunction

    // Full-strobe streams and mixed bursts of the three replicas, topped up
    // every cycle while the run is not paused for a reset.
    task feed();
      int singles;
      int transactions;
      while (feeding) begin
        if (!paused && open_items() < OPEN_TARGET) begin
          if (rng.chance(40)) begin
            void'(stream_writes(rng.range(4, 24), 1'b0, singles, transactions));
            stream_bursts += transactions;
          end else
            random_traffic(4, REGION_MIXED, 128, 55, 60, 10, 4, 8);
        end
        core_cycles(1);
      end
    endtask

    // ------------------------------------------------------------
    // Stops
    // ------------------------------------------------------------

    function string joint_name(joint_order_e order);
      case (order)
        JOINT_MEM_FIRST:  return "memory first";
        JOINT_CORE_FIRST: return "core first";
        default:          return "together";
      endcase
    endfunction

    function int stop_length();
      case (schedule.range(0, 4))
        0, 1:    return schedule.range(1, 3);
        2, 3:    return schedule.range(4, 20);
        default: return schedule.range(21, 80);
      endcase
    endfunction

    task wait_acknowledge(bit core, bit mem, string what, output int waited);
      waited = 0;
      while (((core && seen_stop_core_ack !== 1'b1) || (mem && seen_stop_mem_ack !== 1'b1)) && waited < 4000) begin
        core_cycles(1);
        waited++;
      end
      if ((core && seen_stop_core_ack !== 1'b1) || (mem && seen_stop_mem_ack !== 1'b1))
        stop_run($sformatf("%s: not acknowledged after %0d core cycles (stop_core_ack %b, stop_mem_ack %b, %0d memory transactions outstanding)",
                           what, waited, seen_stop_core_ack, seen_stop_mem_ack, memory_outstanding));
    endtask

    // A joint stop raises both requests together, or one domain's request
    // once the other domain has acknowledged. Stopping the core first is the
    // hard case, since the memory domain must then drain with nobody taking
    // write completions. +joint_together raises every joint stop's requests
    // together. While an acknowledge is high, its root gated clocks must not
    // rise.
    task stop_once(bit core, bit mem, int hold, string what);
      longint unsigned core_edges;
      longint unsigned mem_edges;
      int              waited;
      int              first_wait;
      joint_order_e    order;

      order = JOINT_TOGETHER;
      if (core && mem && !$test$plusargs("joint_together"))
        case (schedule.range(0, 3))
          0:       order = JOINT_MEM_FIRST;
          1:       order = JOINT_CORE_FIRST;
          default: order = JOINT_TOGETHER;
        endcase
      if (core && mem) begin
        joint_orders[order]++;
        what = {what, " ", joint_name(order)};
      end

      #(real'(schedule.range(100, 6900)) / 1000.0);
      first_wait = 0;
      if (core && mem && order == JOINT_MEM_FIRST) begin
        drive_stop_mem_req = 1'b1;
        wait_acknowledge(1'b0, 1'b1, what, first_wait);
        #(real'(schedule.range(100, 6900)) / 1000.0);
      end else if (core && mem && order == JOINT_CORE_FIRST) begin
        drive_stop_core_req = 1'b1;
        wait_acknowledge(1'b1, 1'b0, what, first_wait);
        #(real'(schedule.range(100, 6900)) / 1000.0);
      end
      if (mem)
        drive_stop_mem_req = 1'b1;
      if (core)
        drive_stop_core_req = 1'b1;
      wait_acknowledge(core, mem, what, waited);
      waited += first_wait;

      note($sformatf("%s: acknowledged after %0d core cycles, held %0d", what, waited, hold));
      core_edges = group_rises[GROUP_CORE_ROOT] + group_rises[GROUP_CFG_ROOT];
      mem_edges  = group_rises[GROUP_MEM_ROOT];
      core_cycles(hold);
      if (core && group_rises[GROUP_CORE_ROOT] + group_rises[GROUP_CFG_ROOT] != core_edges)
        fail($sformatf("%s: clk_core_gated or clk_cfg_gated pulsed while stopped", what));
      if (mem && group_rises[GROUP_MEM_ROOT] != mem_edges)
        fail($sformatf("%s: clk_mem_gated pulsed while stopped", what));

      #(real'(schedule.range(100, 6900)) / 1000.0);
      drive_stop_core_req = 1'b0;
      drive_stop_mem_req  = 1'b0;
      waited = 0;
      while ((seen_stop_core_ack !== 1'b0 || seen_stop_mem_ack !== 1'b0) && waited < 100) begin
        core_cycles(1);
        waited++;
      end
      if (seen_stop_core_ack !== 1'b0 || seen_stop_mem_ack !== 1'b0)
        stop_run($sformatf("%s: acknowledge still high 100 cycles after the request fell", what));

      core_stops    += int'(core);
      mem_stops     += int'(mem);
      joint_stops   += int'(core && mem);
      hold_shortest  = hold < hold_shortest ? hold : hold_shortest;
      hold_longest   = hold > hold_longest ? hold : hold_longest;
    endtask

    // The core clock stays stopped while the memory side writes words until
    // the completion crossing and the B queue are full, then the memory
    // domain stops as well. With the words of 96 buffered, the memory side
    // must write exactly as many as it can hold completions for (66), and
    // the rest once the core runs again.
    task drain_with_core_stopped(string what);
      dob_write        writes [$];
      bit [31:0]       base;
      int              waited;
      longint unsigned voted;
      longint unsigned written;

      paused = 1'b1;
      wait_idle(what, 8000);
      write_stall = 1'b1;
      base  = fresh_words(DRAIN_WORDS);
      voted = model.voted_beats;
      for (int i = 0; i < DRAIN_WORDS / 16; i++) begin
        writes.push_back(full_write(4'(i), base + 32'(i) * 128, 16));
        push_write(writes[i]);
      end
      waited = 0;
      while (model.voted_beats < voted + DRAIN_WORDS && waited < 2000) begin
        core_cycles(1);
        waited++;
      end
      if (model.voted_beats < voted + DRAIN_WORDS)
        stop_run($sformatf("%s: the words were not voted", what));
      core_cycles(20);

      drive_stop_core_req = 1'b1;
      wait_acknowledge(1'b1, 1'b0, what, waited);
      written     = mem_w_total;
      write_stall = 1'b0;
      mem_cycles(400);
      if (mem_w_total - written != OWED_LIMIT)
        fail($sformatf("%s: %0d words written while the core clock was stopped, %0d expected", what,
                       mem_w_total - written, OWED_LIMIT));

      drive_stop_mem_req = 1'b1;
      wait_acknowledge(1'b1, 1'b1, what, waited);
      note($sformatf("%s: %0d words written while the core clock was stopped, memory stop acknowledged after %0d core cycles",
                     what, mem_w_total - written, waited));
      core_cycles(4);
      drive_stop_core_req = 1'b0;
      drive_stop_mem_req  = 1'b0;
      waited = 0;
      while ((seen_stop_core_ack !== 1'b0 || seen_stop_mem_ack !== 1'b0) && waited < 100) begin
        core_cycles(1);
        waited++;
      end
      if (seen_stop_core_ack !== 1'b0 || seen_stop_mem_ack !== 1'b0)
        stop_run($sformatf("%s: acknowledge still high 100 cycles after the request fell", what));

      wait_idle(what, 8000);
      paused = 1'b0;
      foreach (writes[i])
        if (!writes[i].b_seen || writes[i].b_resp != RESP_OKAY)
          fail($sformatf("%s: write %0d ended without an OKAY B", what, i));
      for (int i = 0; i < DRAIN_WORDS; i++)
        expect_word(base + 32'(i) * 8, writes[i / 16].data[i % 16], what);
      drains++;
    endtask

    // ------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------

    // Traffic pauses until nothing is outstanding at any port, and resumes
    // at the release, so the first access meets the first open cycle.
    task reset_at_idle(bit core, string what);
      real length;

      paused = 1'b1;
      wait_idle(what, 8000);
      length = schedule.chance(40) ? RESET_MIN_NS : RESET_MIN_NS + real'(schedule.range(1, 130));
      #(real'(schedule.range(100, 6900)) / 1000.0);
      note($sformatf("%s: asserted for %0.1f ns at idle", what, length));
      pulse_reset(core, !core, length);
      paused = 1'b0;

      core_resets    += int'(core);
      mem_resets     += int'(!core);
      reset_shortest  = length < reset_shortest ? length : reset_shortest;
      reset_longest   = length > reset_longest ? length : reset_longest;
    endtask

    // ------------------------------------------------------------
    // Run
    // ------------------------------------------------------------

    task run_stop_restart();
      int    pick;
      string what;

      memory_defaults();
      awready_percent = 90;
      wready_percent  = 90;
      arready_percent = 90;
      bready_percent  = 90;
      rready_percent  = 90;
      fill_delay_max  = 12;
      r_jitter        = 4;

      feeding = 1'b1;
      fork
        feed();
      join_none
      core_cycles(40);

      for (int r = 0; r < RESET_EVENTS; r++) begin
        for (int s = 0; s < STOP_EVENTS / RESET_EVENTS; s++) begin
          core_cycles(schedule.range(2, 40));
          pick = schedule.range(0, 99);
          what = $sformatf("stop %0d", r * (STOP_EVENTS / RESET_EVENTS) + s);
          if (pick < (100 - JOINT_SHARE) / 2)
            stop_once(1'b1, 1'b0, stop_length(), {what, " (core)"});
          else if (pick < 100 - JOINT_SHARE)
            stop_once(1'b0, 1'b1, stop_length(), {what, " (memory)"});
          else
            stop_once(1'b1, 1'b1, stop_length(), {what, " (both)"});
        end
        if (r % 10 == 5)
          drain_with_core_stopped($sformatf("drain %0d", r / 10));
        if (r % 2 == 0)
          reset_at_idle(1'b1, $sformatf("reset %0d (core)", r));
        else
          reset_at_idle(1'b0, $sformatf("reset %0d (memory)", r));
      end

      core_cycles(200);
      paused = 1'b1;
      wait_idle("stop-restart: end of traffic", 8000);
      feeding = 1'b0;
      core_cycles(2);
      finish_stop_restart();
    endtask

    // ------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------

    task finish_stop_restart();
      longint unsigned read_beats;
      int              writes_bad;
      int              reads_bad;
      string           shortest;

      model.final_check("stop-restart");
      check_storage("stop-restart");

      // Every transaction complete and OKAY
      writes_bad = 0;
      foreach (write_list[i]) begin
        if (write_list[i].strb.size() > 0 && write_list[i].strb[0] != beat_lanes(write_list[i].addr, write_list[i].size))
          partial_writes++;
        else
          full_writes++;
        if (!write_list[i].b_seen || write_list[i].b_resp != RESP_OKAY || write_list[i].dropped)
          writes_bad++;
      end
      reads_bad  = 0;
      read_beats = 0;
      foreach (read_list[i]) begin
        read_beats += read_list[i].rresp.size();
        if (!read_list[i].done || read_list[i].dropped || read_list[i].rresp.size() != read_list[i].beats())
          reads_bad++;
        else
          foreach (read_list[i].rresp[b])
            if (read_list[i].rresp[b] != RESP_OKAY)
              reads_bad++;
      end
      if (writes_bad > 0)
        fail($sformatf("%0d writes ended without an OKAY B", writes_bad));
      if (reads_bad > 0)
        fail($sformatf("%0d reads ended incomplete or not OKAY", reads_bad));
      if (full_writes == 0 || partial_writes == 0 || read_list.size() == 0)
        fail("traffic lacks full-strobe writes, mixed writes or reads");

      // Counts against the targets
      if (core_cycle > CYCLE_LIMIT)
        fail($sformatf("run took %0d core cycles, at most %0d", core_cycle, CYCLE_LIMIT));
      if (core_stops + mem_stops - joint_stops < STOP_EVENTS || core_stops == 0 || mem_stops == 0)
        fail($sformatf("%0d core and %0d memory stops, %0d events wanted", core_stops, mem_stops, STOP_EVENTS));
      if (drains < 2)
        fail($sformatf("%0d drains with the core clock stopped, 2 wanted", drains));
      for (int o = 0; o < JOINT_ORDERS; o++)
        if (joint_orders[o] == 0 && (o == JOINT_TOGETHER || !$test$plusargs("joint_together")))
          fail($sformatf("no joint stop with the requests %s", joint_name(joint_order_e'(o))));
      if (core_resets + mem_resets < RESET_EVENTS || core_resets == 0 || mem_resets == 0)
        fail($sformatf("%0d core and %0d memory resets, %0d wanted", core_resets, mem_resets, RESET_EVENTS));
      if (reset_shortest < RESET_MIN_NS)
        fail($sformatf("a reset of %0.1f ns, at least %0.1f ns", reset_shortest, RESET_MIN_NS));

      // Monitors
      if (monitor_count == 0)
        fail("no pulse-width monitor is bound");
      for (int g = GROUP_CORE_ROOT; g <= GROUP_MEM_ROOT; g++)
        if (group_monitors[g] == 0 || group_pulses[g] == 0)
          fail($sformatf("no pulse measured on %s", GROUP_NAME[g]));
      if (group_monitors[GROUP_CORE_BANK] == 0 || group_monitors[GROUP_MEM_BANK] == 0)
        fail("no pulse measured on the bank gates of one domain");
      if (pulse_violations > 0)
        fail($sformatf("%0d pulse-width violations, %0d of them unknown levels", pulse_violations, unknown_levels));

      // Summary
      shortest = "";
      for (int g = 0; g < GROUPS; g++)
        if (group_pulses[g] > 0)
          shortest = {shortest, $sformatf(", %s %0.3f/%0.3f", GROUP_NAME[g], group_min_high[g], group_min_low[g])};
      $display("SUMMARY cycles %0d, stops core %0d memory %0d (%0d events, %0d joint: %0d together, %0d memory first, %0d core first, %0d to %0d cycles held), resets core %0d memory %0d (%0.1f to %0.1f ns), beats checked %0d (%0d written, %0d read), pulses measured %0d on %0d monitors, shortest high/low ns%s",
               core_cycle, core_stops, mem_stops, core_stops + mem_stops - joint_stops, joint_stops,
               joint_orders[JOINT_TOGETHER], joint_orders[JOINT_MEM_FIRST], joint_orders[JOINT_CORE_FIRST],
               hold_shortest, hold_longest, core_resets, mem_resets, reset_shortest, reset_longest,
               longint'(model.voted_beats) + read_beats, model.voted_beats, read_beats,
               pulse_total, monitor_count, shortest);
      note($sformatf("rate: %0.1f ns simulated, %0d memory cycles, %0.3f beats a memory cycle (%0.3f written, %0.3f read)",
                     $realtime, mem_cycle,
                     real'(longint'(model.voted_beats) + read_beats) / mem_cycle,
                     real'(model.voted_beats) / mem_cycle, real'(read_beats) / mem_cycle));
      note($sformatf("traffic: %0d writes (%0d full-strobe, %0d with partial strobes, %0d stream bursts), %0d reads, %0d memory writes, %0d B and %0d R checked",
                     write_list.size(), full_writes, partial_writes, stream_bursts, read_list.size(),
                     model.memory_w_count, model.b_count, model.r_count));
      note($sformatf("monitors: %0d bound, %0d/%0d/%0d on the core, cfg and memory roots, %0d/%0d/%0d bank gates of core, cfg and memory; limits %0.3f ns high, %0.3f ns low; %0d violations",
                     monitor_count, group_monitors[GROUP_CORE_ROOT], group_monitors[GROUP_CFG_ROOT],
                     group_monitors[GROUP_MEM_ROOT], group_monitors[GROUP_CORE_BANK], group_monitors[GROUP_CFG_BANK],
                     group_monitors[GROUP_MEM_BANK], limit_high_ns, limit_low_ns, pulse_violations));
      if (error_count == 0)
        $display("BENCH PASS");
      else begin
        $display("%0d errors", error_count);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

  endclass

endpackage
