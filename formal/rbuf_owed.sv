// ----------------------------------------------------------------------------
// rbuf_owed.sv
// Owed corrected count of the read buffer
// ----------------------------------------------------------------------------

module rbuf_owed #(
  parameter int SETTLE_LIMIT = 6
) (
  input  logic        clk,
  input  logic        rst_core_sync_n,
  input  logic        core_xclr_n,
  input  logic        core_link_up,
  input  logic        scan_en,
  input  logic [95:0] rbuf_rd_data,
  input  logic [63:0] dec_data_out,
  input  logic        dec_corrected,
  input  logic        dec_uncorrectable,
  input  logic        rd_ready,
  input  logic [6:3]  inject_req,
  input  logic        wevt_parity,
  input  logic        wevt_resp,
  input  logic        rst_mem_sync_n,
  input  logic        mem_xclr_n,
  input  logic        mem_link_up,
  input  logic        beat_valid,
  input  logic [4:0]  beat_id,
  input  logic [63:0] beat_data,
  input  logic [1:0]  beat_resp,
  input  logic        beat_last,
  input  logic [7:0]  beat_check,
  input  logic        reserve_valid,
  input  logic [8:0]  reserve_beats,
`ifdef FILL_PATH
  input  logic        fill_reserve,
`endif
  input  logic [1:0]  front_evt_pulse,
  input  logic [4:0]  evt_id,
  input  logic [2:0]  evt_replica,
  input  logic [2:0]  status_flagged,
  input  logic        status_fatal,
  input  logic        status_mem_reset,
  input  logic        status_ports_closed,
  input  logic [6:0]  inject_done_all,
  input  logic [6:0]  inject_armed
);

  logic [8:0]  rbuf_free;
  logic        rbuf_wr_enable;
  logic [7:0]  rbuf_wr_addr;
  logic [95:0] rbuf_wr_data;
  logic        rbuf_rd_enable;
  logic [7:0]  rbuf_rd_addr;
  logic [63:0] dec_data_in;
  logic [7:0]  dec_check_in;
  logic        rd_valid;
`ifdef FILL_PATH
  logic [3:0]  rd_id;
`else
  logic [4:0]  rd_id;
`endif
  logic [63:0] rd_data;
  logic [1:0]  rd_resp;
  logic        rd_last;
  logic [6:3]  inject_done;
  logic        wevt_hold;
  logic [6:0]  back_evt_pulse;
  logic [4:0]  back_evt_id;
  logic        back_fatal;
  logic        back_corr_owed;
`ifdef FILL_PATH
  logic        fill_room;
  logic        fill_valid;
  logic [3:0]  fill_entry;
  logic [63:0] fill_data;
  logic        fill_error;
`endif

  dob_rbuf dut (
    .clk_mem_gated     (clk),
    .rst_mem_sync_n    (rst_mem_sync_n),
    .mem_xclr_n        (mem_xclr_n),
    .mem_link_up       (mem_link_up),
    .beat_valid        (beat_valid),
    .beat_id           (beat_id),
    .beat_data         (beat_data),
    .beat_resp         (beat_resp),
    .beat_last         (beat_last),
    .beat_check        (beat_check),
    .reserve_valid     (reserve_valid),
    .reserve_beats     (reserve_beats),
    .rbuf_free         (rbuf_free),
`ifdef FILL_PATH
    .fill_reserve      (fill_reserve),
    .fill_room         (fill_room),
    .fill_valid        (fill_valid),
    .fill_entry        (fill_entry),
    .fill_data         (fill_data),
    .fill_error        (fill_error),
`endif
    .rbuf_wr_enable    (rbuf_wr_enable),
    .rbuf_wr_addr      (rbuf_wr_addr),
    .rbuf_wr_data      (rbuf_wr_data),
    .clk_core_gated    (clk),
    .rst_core_sync_n   (rst_core_sync_n),
    .core_xclr_n       (core_xclr_n),
    .core_link_up      (core_link_up),
    .scan_en           (scan_en),
    .rbuf_rd_enable    (rbuf_rd_enable),
    .rbuf_rd_addr      (rbuf_rd_addr),
    .rbuf_rd_data      (rbuf_rd_data),
    .dec_data_in       (dec_data_in),
    .dec_check_in      (dec_check_in),
    .dec_data_out      (dec_data_out),
    .dec_corrected     (dec_corrected),
    .dec_uncorrectable (dec_uncorrectable),
    .rd_valid          (rd_valid),
    .rd_ready          (rd_ready),
    .rd_id             (rd_id),
    .rd_data           (rd_data),
    .rd_resp           (rd_resp),
    .rd_last           (rd_last),
    .inject_req        (inject_req),
    .inject_done       (inject_done),
    .wevt_parity       (wevt_parity),
    .wevt_resp         (wevt_resp),
    .wevt_hold         (wevt_hold),
    .back_evt_pulse    (back_evt_pulse),
    .back_evt_id       (back_evt_id),
    .back_fatal        (back_fatal),
    .back_corr_owed    (back_corr_owed)
  );

  // Event collector, with the front end's own events free
  logic       cfg_phase;
  logic [6:0] inject_req_all;
  logic [6:0] window_events;
  logic       window_info_valid;
  logic [3:0] window_info_event;
  logic [4:0] window_info_id;
  logic [2:0] window_info_replica;
  logic [1:0] window_corr_count;
  logic [3:0] window_unc_count;
  logic [2:0] window_resync;
  logic [6:0] window_inject_used;
  logic [5:0] status;

  dob_csr_events u_events (
    .clk                 (clk),
    .rst_n               (rst_core_sync_n),
    .cfg_phase           (cfg_phase),
    .evt_pulse           (back_evt_pulse | {5'd0, front_evt_pulse}),
    .corr_owed           (back_corr_owed),
    .evt_id              (evt_id),
    .evt_replica         (evt_replica),
    .status_flagged      (status_flagged),
    .status_fatal        (status_fatal),
    .status_mem_reset    (status_mem_reset),
    .status_ports_closed (status_ports_closed),
    .inject_req          (inject_req_all),
    .inject_done         (inject_done_all),
    .window_events       (window_events),
    .window_info_valid   (window_info_valid),
    .window_info_event   (window_info_event),
    .window_info_id      (window_info_id),
    .window_info_replica (window_info_replica),
    .window_corr_count   (window_corr_count),
    .window_unc_count    (window_unc_count),
    .window_resync       (window_resync),
    .window_inject_used  (window_inject_used),
    .status              (status),
    .inject_armed        (inject_armed)
  );

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------

  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // The gated core clock sees cfg_phase alternate, because the core gate
  // opens and closes only with cfg_phase high.
  always_ff @(posedge clk or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= ~cfg_phase;
    end
  end

  // Both core resets start asserted and are free afterwards
  always_comb begin
    if (first_cycle) begin
      assume (!rst_core_sync_n);
      assume (!core_xclr_n);
    end
    assume (!scan_en);
  end

  // --------------------------------------------------------------------------
  // Codeword balance
  // --------------------------------------------------------------------------

  // Corrected codewords of moving beats, the counts that the collector
  // takes, and those it hands to the registers on clk_cfg edges. The pulse
  // is registered, so a beat is counted one cycle after it moves.
  logic [1:0]  moved_now;
  logic        taken_now;
  logic [15:0] moved_total;
  logic [15:0] taken_total;
  logic [15:0] handed_total;
  logic [1:0]  owed;

  assign owed      = dut.corr_owed;
`ifdef FILL_PATH
  // A fill beat is decoded in its own turn, and an injection can correct
  // the control field made up for it as well as its data word
  assign moved_now = {1'b0, dut.beat_move & dec_corrected} + {1'b0, dut.beat_move & dut.control_corrected};
`else
  assign moved_now = {1'b0, dut.hold_move & dec_corrected} + {1'b0, dut.hold_move & dut.control_corrected};
`endif
  assign taken_now = back_evt_pulse[2] | back_corr_owed;

  always_ff @(posedge clk or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      moved_total  <= 16'd0;
      taken_total  <= 16'd0;
      handed_total <= 16'd0;
    end else begin
      moved_total  <= moved_total + 16'(moved_now);
      taken_total  <= taken_total + 16'(taken_now);
      handed_total <= handed_total + (cfg_phase ? 16'(window_corr_count) : 16'd0);
    end
  end

`ifdef FILL_PATH
  // A corrected fill beat decoded while a count is owed
  logic fill_in_run;

  always_ff @(posedge clk or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      fill_in_run <= 1'b0;
    end else begin
      fill_in_run <= back_corr_owed & (fill_in_run | (dut.fill_turn & dut.read_corrected));
    end
  end
`endif

  // Consecutive cycles with a count owed
  logic [3:0] owed_run;

  always_ff @(posedge clk or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      owed_run <= 4'd0;
    end else if (!back_corr_owed) begin
      owed_run <= 4'd0;
    end else if (owed_run != 4'd15) begin
      owed_run <= owed_run + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Delay of each owed count
  // --------------------------------------------------------------------------

  // Owed counts are queued in order of their beats, from the cycle in which
  // the beat's first count is taken. For each, the queue keeps the phase of
  // that cycle and the core cycles and clk_cfg edges since then. Serving the
  // oldest first gives the smallest largest delay, so no other pairing of
  // counts to beats can do better.
  localparam int QUEUE_DEPTH = 3;

  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_phase;
  logic [2:0]             queue_cycles [QUEUE_DEPTH];
  logic [2:0]             queue_edges  [QUEUE_DEPTH];
  logic [1:0]             queue_count;
  logic [2:0]             send_edges;
  logic [2:0]             send_cycles;

  assign queue_count = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(queue_valid[2]);

  // Cycles and clk_cfg edges from the first count to the owed one. The
  // first count's window is handed at the first edge after it, and so is
  // the owed count's, so only edges strictly between the two cycles and
  // at the owed count's own cycle separate them.
  assign send_cycles = queue_cycles[0];
  assign send_edges  = queue_edges[0] - 3'(queue_phase[0]) + 3'(cfg_phase);

  always_ff @(posedge clk or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      queue_valid <= '0;
      queue_phase <= '0;
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        queue_cycles[index] <= 3'd0;
        queue_edges[index]  <= 3'd0;
      end
    end else begin
      logic [QUEUE_DEPTH-1:0] valid_next;
      logic [QUEUE_DEPTH-1:0] phase_next;
      logic [2:0]             cycles_next [QUEUE_DEPTH];
      logic [2:0]             edges_next  [QUEUE_DEPTH];

      // Age every entry
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        valid_next[index]  = queue_valid[index];
        phase_next[index]  = queue_phase[index];
        cycles_next[index] = queue_cycles[index] == 3'd7 ? 3'd7 : queue_cycles[index] + 3'd1;
        edges_next[index]  = queue_edges[index] == 3'd7 ? 3'd7 : queue_edges[index] + 3'(cfg_phase);
      end

      // Oldest leaves when its count is taken
      if (dut.corr_send) begin
        for (int index = 0; index < QUEUE_DEPTH - 1; index++) begin
          valid_next[index]  = valid_next[index + 1];
          phase_next[index]  = phase_next[index + 1];
          cycles_next[index] = cycles_next[index + 1];
          edges_next[index]  = edges_next[index + 1];
        end
        valid_next[QUEUE_DEPTH - 1] = 1'b0;
      end

      // New entry behind the others, dropped when the queue is full
      if (dut.read_both) begin
        for (int index = QUEUE_DEPTH - 1; index >= 0; index--) begin
          if (!valid_next[index] && (index == 0 || valid_next[index - 1])) begin
            valid_next[index]  = 1'b1;
            phase_next[index]  = ~cfg_phase;
            cycles_next[index] = 3'd0;
            edges_next[index]  = 3'd0;
          end
        end
      end

      queue_valid <= valid_next;
      queue_phase <= phase_next;
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        queue_cycles[index] <= cycles_next[index];
        queue_edges[index]  <= edges_next[index];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  always_comb begin
    if (!first_cycle) begin
`ifdef CHECK_GATE
      // No launch while a count is owed
`ifdef FILL_PATH
      owed_no_launch: assert (!(back_corr_owed && (rbuf_rd_enable || dut.fill_launch)));
`else
      owed_no_launch: assert (!(back_corr_owed && rbuf_rd_enable));
`endif
`endif

`ifdef CHECK_WRAP
      // No increment at three, and no decrement at zero
      owed_no_wrap: assert (!(owed == 2'd3 && dut.read_both && !dut.corr_send));
      owed_no_underflow: assert (!(owed == 2'd0 && dut.corr_send));
      owed_queued: assert (queue_count == owed);
`ifdef CHECK_FLIGHT
      // Fill turns can stall the hold stage for any time, so the beats still
      // in flight bound the count
      owed_queue_packed: assert (queue_valid == 3'b000 || queue_valid == 3'b001 || queue_valid == 3'b011 || queue_valid == 3'b111);
      owed_in_flight: assert (3'(owed) + 3'(dut.hold_valid) + 3'(dut.fetch_pending) <= 3'd3);
`endif
`endif

`ifdef CHECK_BALANCE
      // Nothing lost or counted twice
      owed_balance: assert (moved_total == taken_total + 16'(owed) + 16'(back_evt_pulse[2]));
`endif

`ifdef CHECK_COLLECT
      // The collector window neither loses nor wraps
      owed_collected: assert (moved_total == handed_total + 16'(window_corr_count) + 16'(owed) + 16'(back_evt_pulse[2]));
`endif

`ifdef CHECK_DELAY
      // Each owed count taken within three core cycles of its beat's first
      // count, and handed on within two clk_cfg edges of it
      owed_delay: assert (!queue_valid[0] || send_cycles <= 3'd3);
`endif

`ifdef CHECK_EDGES
      owed_edges: assert (!(dut.corr_send && send_edges > 3'd2));
`endif

`ifdef CHECK_SETTLE
      // Settled in a bounded time
      owed_settled: assert (!(back_corr_owed && owed_run >= 4'(SETTLE_LIMIT)));
`endif

      // Longest run and largest count
      longest_run: cover (back_corr_owed && owed_run == 4'(SETTLE_LIMIT - 1));
      owed_three: cover (owed == 2'd3);
      late_cycles: cover (dut.corr_send && send_cycles == 3'd3);
      late_edges: cover (dut.corr_send && send_edges == 3'd2);
`ifdef FILL_PATH
      // Fill beats owing a count and holding one back
      fill_owes: cover (dut.fill_turn && dut.read_both);
      fill_late: cover (dut.corr_send && send_cycles == 3'd3 && fill_in_run);
`endif
    end
  end

endmodule
