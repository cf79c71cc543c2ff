// ----------------------------------------------------------------------------
// csr_counters.sv
// Error and resync counters with COUNT_SAT
// ----------------------------------------------------------------------------

module csr_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiesce,
  input  logic        csr_awvalid,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  input  logic        csr_bready,
  input  logic        csr_arvalid,
  input  logic [11:0] csr_araddr,
  input  logic        csr_rready,
  input  logic [6:0]  window_events,
  input  logic        window_info_valid,
  input  logic [3:0]  window_info_event,
  input  logic [4:0]  window_info_id,
  input  logic [2:0]  window_info_replica,
  input  logic [1:0]  window_corr_count,
  input  logic [3:0]  window_unc_count,
  input  logic [2:0]  window_resync,
  input  logic [6:0]  window_inject_used,
  input  logic [5:0]  status
);

  localparam logic [9:0] WORD_IRQ_STATUS     = 10'd2;
  localparam logic [9:0] WORD_ERR_CORR_COUNT = 10'd5;
  localparam logic [9:0] WORD_ERR_UNC_COUNT  = 10'd6;
  localparam logic [9:0] WORD_RESYNC_COUNT   = 10'd7;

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
  logic [6:0]  inject_armed;

  dob_csr dut (
    .clk                 (clk),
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

`ifdef PRESET_COUNTS
  // The counts start at any value and every other register at its reset
  // value. Such a state is reachable, because a window of one raises a count
  // by one without a drop, but a bounded search from reset cannot get there.
  always_comb begin
    if (first_cycle) begin
      assume (rst_n);
      assume (!dut.aw_held && !dut.w_held && !dut.ar_held);
      assume (!csr_awready && !csr_wready && !csr_bvalid && csr_bresp == 2'b00);
      assume (!csr_arready && !csr_rvalid && csr_rdata == 32'd0 && csr_rresp == 2'b00);
      assume (dut.irq_status == 8'd0 && dut.irq_enable == 8'd1 && !csr_irq);
      assume (!dut.info_valid && dut.info_event == 4'd0 && dut.info_id == 5'd0 && dut.info_replica == 3'd0);
      assume (inject_armed == 7'd0);
    end
  end
`else
  // The reset starts asserted and is free afterwards
  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Writes seen at the port
  // --------------------------------------------------------------------------

  // The address and strobes of the last AW and W handshakes. A write takes
  // effect on the edge that raises BVALID.
  logic [9:0] aw_word_seen;
  logic [3:0] strb_seen;
  logic       bit7_seen;

  always_ff @(posedge clk) begin
    if (csr_awvalid && csr_awready) begin
      aw_word_seen <= csr_awaddr[11:2];
    end
    if (csr_wvalid && csr_wready) begin
      strb_seen <= csr_wstrb;
      bit7_seen <= csr_wdata[7];
    end
  end

  // --------------------------------------------------------------------------
  // Values before the edge
  // --------------------------------------------------------------------------

  logic        last_running = 1'b0;
  logic        last_bvalid;
  logic [9:0]  last_word;
  logic [3:0]  last_strb;
  logic        last_bit7;
  logic [15:0] last_corr;
  logic [15:0] last_unc;
  logic [7:0]  last_resync [3];
  logic        last_sat;
  logic [1:0]  last_corr_window;
  logic [3:0]  last_unc_window;
  logic [2:0]  last_resync_window;
  logic [6:0]  last_events;

  always_ff @(posedge clk) begin
    last_running       <= rst_n;
    last_bvalid        <= csr_bvalid;
    last_word          <= aw_word_seen;
    last_strb          <= strb_seen;
    last_bit7          <= bit7_seen;
    last_corr          <= dut.corr_count;
    last_unc           <= dut.unc_count;
    last_resync[0]     <= dut.resync_count[0];
    last_resync[1]     <= dut.resync_count[1];
    last_resync[2]     <= dut.resync_count[2];
    last_sat           <= dut.irq_status[7];
    last_corr_window   <= window_corr_count;
    last_unc_window    <= window_unc_count;
    last_resync_window <= window_resync;
    last_events        <= window_events;
  end

  // --------------------------------------------------------------------------
  // Expected counts
  // --------------------------------------------------------------------------

  logic        checked;
  logic        write_done;
  logic [15:0] write_mask;
  logic        corr_write;
  logic        unc_write;
  logic [2:0]  resync_write;
  logic        sat_clear;
  logic [15:0] corr_kept;
  logic [15:0] unc_kept;
  logic [7:0]  resync_kept [3];
  logic [16:0] corr_total;
  logic [16:0] unc_total;
  logic [8:0]  resync_total [3];
  logic [15:0] corr_expected;
  logic [15:0] unc_expected;
  logic [7:0]  resync_expected [3];
  logic        dropped;

  assign checked    = last_running && rst_n;
  assign write_done = csr_bvalid && !last_bvalid;
  assign write_mask = {{8{last_strb[1]}}, {8{last_strb[0]}}};

  assign corr_write = write_done && last_word == WORD_ERR_CORR_COUNT;
  assign unc_write  = write_done && last_word == WORD_ERR_UNC_COUNT;
  assign sat_clear  = write_done && last_word == WORD_IRQ_STATUS && last_strb[0] && last_bit7;

  assign corr_kept     = corr_write ? (last_corr & ~write_mask) : last_corr;
  assign unc_kept      = unc_write ? (last_unc & ~write_mask) : last_unc;
  assign corr_total    = 17'(corr_kept) + 17'(last_corr_window);
  assign unc_total     = 17'(unc_kept) + 17'(last_unc_window);
  assign corr_expected = corr_total > 17'h0FFFF ? 16'hFFFF : corr_total[15:0];
  assign unc_expected  = unc_total > 17'h0FFFF ? 16'hFFFF : unc_total[15:0];

  for (genvar replica = 0; replica < 3; replica++) begin : g_resync
    assign resync_write[replica]    = write_done && last_word == WORD_RESYNC_COUNT && last_strb[replica];
    assign resync_kept[replica]     = resync_write[replica] ? 8'd0 : last_resync[replica];
    assign resync_total[replica]    = 9'(resync_kept[replica]) + 9'(last_resync_window[replica]);
    assign resync_expected[replica] = resync_total[replica] > 9'h0FF ? 8'hFF : resync_total[replica][7:0];
  end

  assign dropped = corr_total > 17'h0FFFF || unc_total > 17'h0FFFF
                || resync_total[0] > 9'h0FF || resync_total[1] > 9'h0FF || resync_total[2] > 9'h0FF;

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  always_comb begin
    if (!first_cycle) begin
      // Held write matches the port handshakes
      held_address: assert (!dut.aw_held || dut.aw_word == aw_word_seen);
      held_data: assert (!dut.w_held || (dut.w_strb == strb_seen && dut.w_bits[7] == bit7_seen));
    end

    if (checked) begin
`ifdef CHECK_MONOTONIC
      // No count falls except by a write
      corr_no_fall: assert (corr_write || dut.corr_count >= last_corr);
      unc_no_fall: assert (unc_write || dut.unc_count >= last_unc);
      resync0_no_fall: assert (resync_write[0] || dut.resync_count[0] >= last_resync[0]);
      resync1_no_fall: assert (resync_write[1] || dut.resync_count[1] >= last_resync[1]);
      resync2_no_fall: assert (resync_write[2] || dut.resync_count[2] >= last_resync[2]);
      corr_above_kept: assert (dut.corr_count >= corr_kept);
      unc_above_kept: assert (dut.unc_count >= unc_kept);
      resync0_above_kept: assert (dut.resync_count[0] >= resync_kept[0]);
      resync1_above_kept: assert (dut.resync_count[1] >= resync_kept[1]);
      resync2_above_kept: assert (dut.resync_count[2] >= resync_kept[2]);
`endif

`ifdef CHECK_VALUE
      // Saturating sum of the kept count and the window
      corr_value: assert (dut.corr_count == corr_expected);
      unc_value: assert (dut.unc_count == unc_expected);
      resync0_value: assert (dut.resync_count[0] == resync_expected[0]);
      resync1_value: assert (dut.resync_count[1] == resync_expected[1]);
      resync2_value: assert (dut.resync_count[2] == resync_expected[2]);
`endif

`ifdef CHECK_SAT
      // COUNT_SAT set by a drop, else kept until cleared
      count_sat: assert (dut.irq_status[7] == (dropped || (last_sat && !sat_clear)));
`endif

`ifdef CHECK_FATAL
      // A read buffer control error raises FATAL and the interrupt
      fatal_enabled: assert (dut.irq_enable[0]);
      fatal_raised: assert (!last_events[5] || (dut.irq_status[0] && csr_irq));
`endif

`ifdef PRESET_COUNTS
      // Windows that cross a maximum from below
      corr_cross: cover (last_corr == 16'hFFFE && !corr_write && last_corr_window == 2'd3 && !last_sat && dut.irq_status[7] && dut.corr_count == 16'hFFFF);
      unc_cross: cover (last_unc == 16'hFFF2 && !unc_write && last_unc_window == 4'd15 && !last_sat && dut.irq_status[7] && dut.unc_count == 16'hFFFF);

      // A resync window holds one event a replica, so it can only meet a full count
      resync_drop: cover (last_resync[1] == 8'hFF && !resync_write[1] && last_resync_window[1] && !last_sat && dut.irq_status[7] && dut.resync_count[1] == 8'hFF);

      // Clear and drop on one edge
      clear_and_count: cover (corr_write && last_corr == 16'hFFFF && write_mask == 16'hFFFF && last_corr_window == 2'd2 && dut.corr_count == 16'd2);
      clear_and_drop: cover (sat_clear && last_sat && dropped && dut.irq_status[7]);
`else
      // Writes from reset
      corr_write_low: cover (corr_write && write_mask == 16'hFF00 && last_corr_window != 2'd0);
      resync_write_one: cover (resync_write == 3'b010);
      sat_write: cover (sat_clear);
`ifdef CHECK_FATAL
      fatal_from_control: cover (last_events == 7'b0100000 && !last_sat && dut.irq_status == 8'h21 && csr_irq);
`endif
`endif
    end
  end

endmodule
