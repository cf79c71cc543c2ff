// ----------------------------------------------------------------------------
// overflow.sv
// ERR_INFO OVERFLOW against the logged events
// ----------------------------------------------------------------------------

module overflow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiesce,
  input  logic [6:0]  evt_pulse,
  input  logic        corr_owed,
  input  logic [4:0]  evt_id,
  input  logic [2:0]  evt_replica,
  input  logic [2:0]  status_flagged,
  input  logic        status_fatal,
  input  logic        status_mem_reset,
  input  logic        status_ports_closed,
  input  logic [6:0]  inject_done,
  input  logic        csr_awvalid,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  input  logic        csr_bready,
  input  logic        csr_arvalid,
  input  logic [11:0] csr_araddr,
  input  logic        csr_rready
);

  localparam logic [9:0] WORD_ERR_INFO = 10'd4;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // clk is clk_core. clk_cfg comes from the block's own clock gate, opened
  // in every cycle with cfg_phase high and throughout reset, as the clock
  // controller does with the core gate open.
  logic cfg_phase;
  logic clk_cfg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= ~cfg_phase;
    end
  end

  dob_icg u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_phase | ~rst_n),
    .test_enable (1'b0),
    .gclk        (clk_cfg)
  );

  // --------------------------------------------------------------------------
  // Event collector and registers
  // --------------------------------------------------------------------------

  logic [6:0]  inject_req;
  logic [6:0]  window_events;
  logic        window_info_valid;
  logic        window_info_more;
  logic [3:0]  window_info_event;
  logic [4:0]  window_info_id;
  logic [2:0]  window_info_replica;
  logic [1:0]  window_corr_count;
  logic [3:0]  window_unc_count;
  logic [2:0]  window_resync;
  logic [6:0]  window_inject_used;
  logic [5:0]  status;
  logic [6:0]  inject_armed;
  logic        csr_idle;
  logic        csr_awready;
  logic        csr_wready;
  logic        csr_bvalid;
  logic [1:0]  csr_bresp;
  logic        csr_arready;
  logic        csr_rvalid;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;
  logic        csr_irq;

  dob_csr_events u_events (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_phase           (cfg_phase),
    .evt_pulse           (evt_pulse),
    .corr_owed           (corr_owed),
    .evt_id              (evt_id),
    .evt_replica         (evt_replica),
    .status_flagged      (status_flagged),
    .status_fatal        (status_fatal),
    .status_mem_reset    (status_mem_reset),
    .status_ports_closed (status_ports_closed),
    .inject_req          (inject_req),
    .inject_done         (inject_done),
    .window_events       (window_events),
    .window_info_valid   (window_info_valid),
    .window_info_more    (window_info_more),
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

  dob_csr dut (
    .clk                 (clk_cfg),
    .rst_n               (rst_n),
    .quiesce             (quiesce),
    .csr_idle            (csr_idle),
    .csr_awvalid         (csr_awvalid),
    .csr_awready         (csr_awready),
    .csr_awaddr          (csr_awaddr),
    .csr_wvalid          (csr_wvalid),
    .csr_wready          (csr_wready),
    .csr_wdata           (csr_wdata),
    .csr_wstrb           (csr_wstrb),
    .csr_bvalid          (csr_bvalid),
    .csr_bready          (csr_bready),
    .csr_bresp           (csr_bresp),
    .csr_arvalid         (csr_arvalid),
    .csr_arready         (csr_arready),
    .csr_araddr          (csr_araddr),
    .csr_rvalid          (csr_rvalid),
    .csr_rready          (csr_rready),
    .csr_rdata           (csr_rdata),
    .csr_rresp           (csr_rresp),
    .csr_irq             (csr_irq),
    .window_events       (window_events),
    .window_info_valid   (window_info_valid),
    .window_info_more    (window_info_more),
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
  // Start state
  // --------------------------------------------------------------------------

  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // The reset starts asserted and is free afterwards
  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Logged events of each window
  // --------------------------------------------------------------------------

  // A core cycle with any event pulse is one logged event. The events taken
  // on a core edge reach the registers on the first clk_cfg edge after it,
  // so a window holds the edge with cfg_phase high and the one after it.
  logic       logged_now;
  logic [1:0] window_logged;

  assign logged_now = |evt_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_logged <= 2'd0;
    end else if (cfg_phase) begin
      window_logged <= 2'(logged_now);
    end else begin
      window_logged <= window_logged + 2'(logged_now);
    end
  end

  // --------------------------------------------------------------------------
  // Accesses seen at the port
  // --------------------------------------------------------------------------

  // The address, strobe 3 and bit 31 of the last AW and W handshakes, and
  // the address of the last AR handshake. A write takes effect on the
  // clk_cfg edge that raises BVALID, and a read samples the registers on
  // the edge that raises RVALID.
  logic [9:0] aw_word_seen;
  logic       strb3_seen;
  logic       bit31_seen;
  logic [9:0] ar_word_seen;

  always_ff @(posedge clk_cfg) begin
    if (csr_awvalid && csr_awready) begin
      aw_word_seen <= csr_awaddr[11:2];
    end
    if (csr_wvalid && csr_wready) begin
      strb3_seen <= csr_wstrb[3];
      bit31_seen <= csr_wdata[31];
    end
    if (csr_arvalid && csr_arready) begin
      ar_word_seen <= csr_araddr[11:2];
    end
  end

  // --------------------------------------------------------------------------
  // Expected ERR_INFO valid and OVERFLOW
  // --------------------------------------------------------------------------

  // Values before the last clk_cfg edge
  logic       last_bvalid;
  logic       last_rvalid;
  logic [9:0] last_word;
  logic [9:0] last_read_word;
  logic       last_strb3;
  logic       last_bit31;
  logic [1:0] last_logged;
  logic       last_valid;
  logic       last_overflow;
  logic       expected_valid;
  logic       expected_overflow;

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      last_bvalid   <= 1'b0;
      last_rvalid   <= 1'b0;
      last_logged   <= 2'd0;
      last_valid    <= 1'b0;
      last_overflow <= 1'b0;
    end else begin
      last_bvalid   <= csr_bvalid;
      last_rvalid   <= csr_rvalid;
      last_logged   <= window_logged;
      last_valid    <= expected_valid;
      last_overflow <= expected_overflow;
    end
  end

  always_ff @(posedge clk_cfg) begin
    last_word      <= aw_word_seen;
    last_strb3     <= strb3_seen;
    last_bit31     <= bit31_seen;
    last_read_word <= ar_word_seen;
  end

  // The clear acts first and the window's events follow it
  logic clear;
  logic info_read;
  logic kept_valid;
  logic kept_overflow;

  assign clear         = csr_bvalid && !last_bvalid && last_word == WORD_ERR_INFO && last_strb3 && last_bit31;
  assign info_read     = csr_rvalid && !last_rvalid && last_read_word == WORD_ERR_INFO;
  assign kept_valid    = last_valid && !clear;
  assign kept_overflow = last_overflow && !clear;

  assign expected_valid    = rst_n && (kept_valid || last_logged != 2'd0);
  assign expected_overflow = rst_n && (kept_overflow || (kept_valid && last_logged != 2'd0) || last_logged == 2'd2);

  // --------------------------------------------------------------------------
  // Values for the covers
  // --------------------------------------------------------------------------

  logic [3:0] window_bits;
  logic [3:0] last_bits;
  logic [1:0] last_corr;
  logic       overflow_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_bits <= 4'd0;
    end else if (cfg_phase) begin
      window_bits <= 4'($countones(evt_pulse));
    end else begin
      window_bits <= window_bits + 4'($countones(evt_pulse));
    end
  end

  always_ff @(posedge clk_cfg) begin
    last_bits <= window_bits;
    last_corr <= window_corr_count;
  end

  always_ff @(posedge clk) begin
    overflow_before <= dut.info_overflow;
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  always_comb begin
    if (!first_cycle) begin
`ifdef CHECK_OVERFLOW
      // OVERFLOW set exactly when a logged event met a valid log
      overflow_spurious: assert (!(dut.info_overflow && !expected_overflow));
      overflow_missed: assert (!(expected_overflow && !dut.info_overflow));
      overflow_needs_valid: assert (!(dut.info_overflow && !dut.info_valid));
      overflow_read: assert (!info_read || csr_rdata[31:30] == {last_valid, last_overflow});
`endif

`ifdef CHECK_SUPPORT
      // Log, window and held write agree with the reference
      info_valid: assert (dut.info_valid == expected_valid);
      window_valid: assert (window_info_valid == (window_logged != 2'd0));
      window_more: assert (window_info_more == (window_logged == 2'd2));
      window_bound: assert (window_logged != 2'd3 && !(!cfg_phase && window_logged == 2'd2));
      held_address: assert (!dut.aw_held || dut.aw_word == aw_word_seen);
      held_data: assert (!dut.w_held || (dut.w_strb[3] == strb3_seen && dut.w_top_bit == bit31_seen));
      held_read: assert (!dut.ar_held || dut.ar_word == ar_word_seen);
`endif

      // Outcomes of the table
      second_window: cover (rst_n && !clear && last_valid && !last_overflow && last_logged == 2'd1 && dut.info_overflow);
      within_window: cover (rst_n && !clear && !last_valid && last_logged == 2'd2 && dut.info_overflow);
      clear_two_events: cover (rst_n && clear && last_overflow && last_logged == 2'd2 && dut.info_overflow);
      clear_one_event: cover (rst_n && clear && last_overflow && last_logged == 2'd1 && dut.info_valid && !dut.info_overflow);
      one_cycle_two_bits: cover (rst_n && !clear && !last_valid && last_logged == 2'd1 && last_bits == 4'd2 && dut.info_valid && !dut.info_overflow);
      owed_count_alone: cover (rst_n && !clear && !last_valid && last_logged == 2'd1 && last_corr == 2'd2 && dut.info_valid && !dut.info_overflow);
      read_overflow: cover (rst_n && info_read && csr_rdata[31:30] == 2'b11);
      reset_with_overflow: cover (!rst_n && overflow_before && !dut.info_overflow);
    end
  end

endmodule
