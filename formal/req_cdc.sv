// ----------------------------------------------------------------------------
// req_cdc.sv
// Request crossing under a core reset at a push
// ----------------------------------------------------------------------------

// Word counts are 10 bits wide, or 11 with the 512-word buffer
module req_cdc #(
`ifdef COUNT_2048
  parameter int COUNT_BITS = 11
`else
  parameter int COUNT_BITS = 10
`endif
) (
  input  logic        clk,
  input  logic        core_free_tick,
  input  logic        core_gate_open,
  input  logic        mem_free_tick,
  input  logic        mem_gate_open,
  input  logic        rst_core_n,
  input  logic        rst_mem_n,

  // Merge window, write buffer and memory port, free
  input  logic        rq_valid,
  input  logic [3:0]  rq_id,
  input  logic [31:0] rq_addr,
  input  logic [7:0]  rq_len,
  input  logic [2:0]  rq_size,
  input  logic [1:0]  rq_burst,
  input  logic [3:0]  rq_cache,
  input  logic [2:0]  rq_prot,
  input  logic [COUNT_BITS-1:0] rq_wseq,
  input  logic        fill_rq_valid,
  input  logic [3:0]  fill_rq_entry,
  input  logic [31:3] fill_rq_addr,
  input  logic [3:0]  fill_rq_cache,
  input  logic [2:0]  fill_rq_prot,
  input  logic [COUNT_BITS-1:0] fill_rq_wseq,
  input  logic [COUNT_BITS-1:0] word_base,
  input  logic [8:0]  rbuf_free,
  input  logic        fill_room,
  input  logic        mem_arready,
  input  logic        mem_rvalid,
  input  logic [4:0]  mem_rid,
  input  logic        mem_rlast,
  input  logic [COUNT_BITS-1:0] free_words_done,

  // Race at the edge before the core reset is seen. The script connects
  // these to the entry gates and to the pointer registers.
  input  logic        race,
  input  logic [7:0]  race_gate,
  input  logic [7:0]  race_fill_gate,
  input  logic [3:0]  race_write_ptr,
  input  logic [3:0]  race_write_gray,
  input  logic [3:0]  race_fill_write_ptr,
  input  logic [3:0]  race_fill_write_gray,
  input  logic [3:0]  flop_write_ptr,
  input  logic [3:0]  flop_write_gray,
  input  logic [3:0]  flop_fill_write_ptr,
  input  logic [3:0]  flop_fill_write_gray
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // clk is the merged edge sequence of both domains, as in the write buffer
  // proof: any ratio, stop and interleaving of the two clocks
  logic core_tick;
  logic mem_tick;
  logic clk_core_free;
  logic clk_core_gated;
  logic clk_mem_free;
  logic clk_mem_gated;

  assign core_tick = core_free_tick & core_gate_open;
  assign mem_tick  = mem_free_tick & mem_gate_open;

  dob_icg u_core_free (
    .clk         (clk),
    .enable      (core_free_tick),
    .test_enable (1'b0),
    .gclk        (clk_core_free)
  );

  dob_icg u_core_gated (
    .clk         (clk),
    .enable      (core_tick),
    .test_enable (1'b0),
    .gclk        (clk_core_gated)
  );

  dob_icg u_mem_free (
    .clk         (clk),
    .enable      (mem_free_tick),
    .test_enable (1'b0),
    .gclk        (clk_mem_free)
  );

  dob_icg u_mem_gated (
    .clk         (clk),
    .enable      (mem_tick),
    .test_enable (1'b0),
    .gclk        (clk_mem_gated)
  );

  // --------------------------------------------------------------------------
  // Resets, clears and the read issue
  // --------------------------------------------------------------------------

  logic rst_core_sync_n;
  logic rst_mem_sync_n;
  logic core_xclr_n;
  logic core_link_up;
  logic mem_xclr_n;
  logic mem_link_up;

  dob_rst_sync u_rst_core (
    .clk         (clk_core_free),
    .rst_async_n (rst_core_n),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_core_sync_n)
  );

  dob_rst_sync u_rst_mem (
    .clk         (clk_mem_free),
    .rst_async_n (rst_mem_n),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_mem_sync_n)
  );

  logic        req_valid;
  logic        req_ordered;
  logic [3:0]  req_id;
  logic [31:0] req_addr;
  logic [7:0]  req_len;
  logic [2:0]  req_size;
  logic [1:0]  req_burst;
  logic [3:0]  req_cache;
  logic [2:0]  req_prot;
  logic        req_take;
  logic        fill_req_valid;
  logic        fill_req_ordered;
  logic [3:0]  fill_req_entry;
  logic [31:3] fill_req_addr;
  logic [3:0]  fill_req_cache;
  logic [2:0]  fill_req_prot;
  logic        fill_req_take;
  logic [COUNT_BITS-1:0] mgr_words_done;
  logic [COUNT_BITS-1:0] words_done;

  // The manager's links, drain and read issue are the RTL. Its write path
  // and read data path are tied off or left unobserved.
  logic        mgr_unused_credit;
  logic        mgr_unused_take;
  logic        mgr_unused_down;
  logic        mgr_unused_drained;
  logic        mgr_unused_idle;
  logic        mgr_unused_reserve_valid;
  logic [8:0]  mgr_unused_reserve_beats;
  logic        mgr_unused_fill_reserve;
  logic        mgr_unused_beat_valid;
  logic [4:0]  mgr_unused_beat_id;
  logic [63:0] mgr_unused_beat_data;
  logic [1:0]  mgr_unused_beat_resp;
  logic        mgr_unused_beat_last;
  logic [7:0]  mgr_unused_beat_check;
  logic        mgr_unused_cmp_valid;
  logic [1:0]  mgr_unused_cmp_status;
  logic        mgr_unused_wevt_parity;
  logic        mgr_unused_wevt_resp;
  logic        mgr_unused_awvalid;
  logic [4:0]  mgr_unused_awid;
  logic [31:0] mgr_unused_awaddr;
  logic [7:0]  mgr_unused_awlen;
  logic [2:0]  mgr_unused_awsize;
  logic [1:0]  mgr_unused_awburst;
  logic [3:0]  mgr_unused_awcache;
  logic [2:0]  mgr_unused_awprot;
  logic        mgr_unused_wvalid;
  logic [63:0] mgr_unused_wdata;
  logic [7:0]  mgr_unused_wstrb;
  logic        mgr_unused_wlast;
  logic [7:0]  mgr_unused_wuser;
  logic        mgr_unused_bready;
  logic        mem_arvalid;
  logic [4:0]  mem_arid;
  logic [31:0] mem_araddr;
  logic [7:0]  mem_arlen;
  logic [2:0]  mem_arsize;
  logic [1:0]  mem_arburst;
  logic [3:0]  mem_arcache;
  logic [2:0]  mem_arprot;
  logic        mem_rready;

  dob_mem_mgr u_mgr (
    .clk_core_free    (clk_core_free),
    .clk_core_gated   (clk_core_gated),
    .rst_core_n       (rst_core_n),
    .rst_core_sync_n  (rst_core_sync_n),
    .clk_mem_free     (clk_mem_free),
    .clk_mem_gated    (clk_mem_gated),
    .rst_mem_n        (rst_mem_n),
    .rst_mem_sync_n   (rst_mem_sync_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .core_xclr_n      (core_xclr_n),
    .core_link_up     (core_link_up),
    .mem_xclr_n       (mem_xclr_n),
    .mem_link_up      (mem_link_up),
    .mem_down         (mgr_unused_down),
    .core_drained     (mgr_unused_drained),
    .mem_quiesce      (1'b0),
    .mem_idle         (mgr_unused_idle),
    .word_pending     (1'b0),
    .word_valid       (1'b0),
    .word_data        (64'd0),
    .word_addr        (29'd0),
    .word_cache       (4'd0),
    .word_prot        (3'd0),
    .word_data_error  (1'b0),
    .word_addr_error  (1'b0),
    .word_check       (8'd0),
    .word_credit      (mgr_unused_credit),
    .word_take        (mgr_unused_take),
    .req_valid        (req_valid),
    .req_id           (req_id),
    .req_addr         (req_addr),
    .req_len          (req_len),
    .req_size         (req_size),
    .req_burst        (req_burst),
    .req_cache        (req_cache),
    .req_prot         (req_prot),
    .req_ordered      (req_ordered),
    .req_take         (req_take),
    .fill_req_valid   (fill_req_valid),
    .fill_req_ordered (fill_req_ordered),
    .fill_req_entry   (fill_req_entry),
    .fill_req_addr    (fill_req_addr),
    .fill_req_cache   (fill_req_cache),
    .fill_req_prot    (fill_req_prot),
    .fill_req_take    (fill_req_take),
    .words_done       (mgr_words_done),
    .reserve_valid    (mgr_unused_reserve_valid),
    .reserve_beats    (mgr_unused_reserve_beats),
    .rbuf_free        (rbuf_free),
    .fill_reserve     (mgr_unused_fill_reserve),
    .fill_room        (fill_room),
    .beat_valid       (mgr_unused_beat_valid),
    .beat_id          (mgr_unused_beat_id),
    .beat_data        (mgr_unused_beat_data),
    .beat_resp        (mgr_unused_beat_resp),
    .beat_last        (mgr_unused_beat_last),
    .beat_check       (mgr_unused_beat_check),
    .cmp_valid        (mgr_unused_cmp_valid),
    .cmp_ready        (1'b0),
    .cmp_status       (mgr_unused_cmp_status),
    .wevt_parity      (mgr_unused_wevt_parity),
    .wevt_resp        (mgr_unused_wevt_resp),
    .wevt_hold        (1'b0),
    .mem_awvalid      (mgr_unused_awvalid),
    .mem_awready      (1'b0),
    .mem_awid         (mgr_unused_awid),
    .mem_awaddr       (mgr_unused_awaddr),
    .mem_awlen        (mgr_unused_awlen),
    .mem_awsize       (mgr_unused_awsize),
    .mem_awburst      (mgr_unused_awburst),
    .mem_awcache      (mgr_unused_awcache),
    .mem_awprot       (mgr_unused_awprot),
    .mem_wvalid       (mgr_unused_wvalid),
    .mem_wready       (1'b0),
    .mem_wdata        (mgr_unused_wdata),
    .mem_wstrb        (mgr_unused_wstrb),
    .mem_wlast        (mgr_unused_wlast),
    .mem_wuser        (mgr_unused_wuser),
    .mem_bvalid       (1'b0),
    .mem_bready       (mgr_unused_bready),
    .mem_bid          (5'd0),
    .mem_bresp        (2'd0),
    .mem_arvalid      (mem_arvalid),
    .mem_arready      (mem_arready),
    .mem_arid         (mem_arid),
    .mem_araddr       (mem_araddr),
    .mem_arlen        (mem_arlen),
    .mem_arsize       (mem_arsize),
    .mem_arburst      (mem_arburst),
    .mem_arcache      (mem_arcache),
    .mem_arprot       (mem_arprot),
    .mem_rvalid       (mem_rvalid),
    .mem_rready       (mem_rready),
    .mem_rid          (mem_rid),
    .mem_rdata        (64'd0),
    .mem_rresp        (2'd0),
    .mem_rlast        (mem_rlast),
    .mem_ruser        (8'd0)
  );

  // The ordering proof takes any completed-word count that changes on
  // clk_mem edges, the race proof the manager's own count. The ordering
  // proof also takes the synchronized write pointers free, stepping by at
  // most one entry on a clk_mem edge, cleared by the crossing clear and
  // never more than eight entries ahead of the reads. The race proof covers
  // the core side and the synchronizers.
  logic [COUNT_BITS-1:0] free_done_q;

  always_ff @(posedge clk) begin
    if (mem_tick) begin
      free_done_q <= free_words_done;
    end
  end

`ifdef FREE_DONE
  assign words_done = free_done_q;

  logic       seen_started = 1'b0;
  logic [3:0] last_seen;
  logic [3:0] last_fill_seen;

  always_ff @(posedge clk) begin
    seen_started   <= 1'b1;
    last_seen      <= dut.write_ptr_seen;
    last_fill_seen <= dut.fill_write_ptr_seen;
  end

  always_comb begin
    if (!mem_xclr_n) begin
      assume (dut.write_gray_seen == 4'd0 && dut.fill_write_gray_seen == 4'd0);
    end else if (seen_started && !mem_tick) begin
      assume (dut.write_ptr_seen == last_seen && dut.fill_write_ptr_seen == last_fill_seen);
    end else if (seen_started) begin
      assume (4'(dut.write_ptr_seen - last_seen) <= 4'd1 && 4'(dut.fill_write_ptr_seen - last_fill_seen) <= 4'd1);
    end
    assume (4'(dut.write_ptr_seen - dut.read_ptr) <= 4'd8);
    assume (4'(dut.fill_write_ptr_seen - dut.fill_read_ptr) <= 4'd8);
  end

  // The core side never writes an entry that the memory side sees
  for (genvar index = 0; index < 8; index++) begin : g_unread
    logic [2:0] read_offset;
    logic [2:0] fill_offset;

    assign read_offset = 3'(index) - dut.read_ptr[2:0];
    assign fill_offset = 3'(index) - dut.fill_read_ptr[2:0];

    always_comb begin
      assume (!race_gate[index] || 4'(read_offset) >= 4'(dut.write_ptr_seen - dut.read_ptr));
      assume (!race_fill_gate[index] || 4'(fill_offset) >= 4'(dut.fill_write_ptr_seen - dut.fill_read_ptr));
    end
  end
`else
  assign words_done = mgr_words_done;
`endif

  // --------------------------------------------------------------------------
  // Request crossing
  // --------------------------------------------------------------------------

  logic rq_ready;
  logic fill_rq_ready;

  dob_req_cdc dut (
    .clk_core_gated   (clk_core_gated),
    .rst_core_sync_n  (rst_core_sync_n),
    .core_xclr_n      (core_xclr_n),
    .core_link_up     (core_link_up),
    .scan_en          (1'b0),
    .rq_valid         (rq_valid),
    .rq_ready         (rq_ready),
    .rq_id            (rq_id),
    .rq_addr          (rq_addr),
    .rq_len           (rq_len),
    .rq_size          (rq_size),
    .rq_burst         (rq_burst),
    .rq_cache         (rq_cache),
    .rq_prot          (rq_prot),
    .rq_wseq          (rq_wseq),
    .fill_rq_valid    (fill_rq_valid),
    .fill_rq_ready    (fill_rq_ready),
    .fill_rq_entry    (fill_rq_entry),
    .fill_rq_addr     (fill_rq_addr),
    .fill_rq_cache    (fill_rq_cache),
    .fill_rq_prot     (fill_rq_prot),
    .fill_rq_wseq     (fill_rq_wseq),
    .word_base        (word_base),
    .clk_mem_gated    (clk_mem_gated),
    .mem_xclr_n       (mem_xclr_n),
    .mem_link_up      (mem_link_up),
    .words_done       (words_done),
    .req_valid        (req_valid),
    .req_ordered      (req_ordered),
    .req_id           (req_id),
    .req_addr         (req_addr),
    .req_len          (req_len),
    .req_size         (req_size),
    .req_burst        (req_burst),
    .req_cache        (req_cache),
    .req_prot         (req_prot),
    .req_take         (req_take),
    .fill_req_valid   (fill_req_valid),
    .fill_req_ordered (fill_req_ordered),
    .fill_req_entry   (fill_req_entry),
    .fill_req_addr    (fill_req_addr),
    .fill_req_cache   (fill_req_cache),
    .fill_req_prot    (fill_req_prot),
    .fill_req_take    (fill_req_take)
  );

  // --------------------------------------------------------------------------
  // Reset length
  // --------------------------------------------------------------------------

  logic       first_cycle = 1'b1;
  logic       last_rst_core_n = 1'b0;
  logic       last_rst_mem_n = 1'b0;
  logic [3:0] core_reset_ticks = 4'd0;
  logic [3:0] mem_reset_ticks = 4'd0;

  always_ff @(posedge clk) begin
    first_cycle     <= 1'b0;
    last_rst_core_n <= rst_core_n;
    last_rst_mem_n  <= rst_mem_n;
    if (rst_core_n) begin
      core_reset_ticks <= 4'd0;
    end else if (mem_free_tick && core_reset_ticks != 4'd15) begin
      core_reset_ticks <= core_reset_ticks + 4'd1;
    end
    if (rst_mem_n) begin
      mem_reset_ticks <= 4'd0;
    end else if (core_free_tick && mem_reset_ticks != 4'd15) begin
      mem_reset_ticks <= mem_reset_ticks + 4'd1;
    end
  end

  // Each reset is held for the specification's minimum of eight clk_mem or
  // nine clk_core cycles of the other domain, and both start asserted
  always_comb begin
    if (first_cycle) begin
      assume (!rst_core_n && !rst_mem_n);
    end else begin
      assume (!(rst_core_n && !last_rst_core_n && core_reset_ticks < 4'd8));
      assume (!(rst_mem_n && !last_rst_mem_n && mem_reset_ticks < 4'd9));
    end
  end

  // --------------------------------------------------------------------------
  // Requests from the window
  // --------------------------------------------------------------------------

  // The window's request registers are cleared by the core reset. Each
  // request carries its serial number in the address, counted over every
  // push since the start, so that an entry taken by the memory side names
  // the push that wrote it.
  logic [7:0] read_serial = 8'd0;
  logic [7:0] fill_serial = 8'd0;

  always_comb begin
    if (!rst_core_sync_n) begin
      assume (!rq_valid && !fill_rq_valid);
    end
    assume (rq_addr[7:0] == read_serial);
    assume (fill_rq_addr[10:3] == fill_serial);
  end

  always_ff @(posedge clk) begin
    if (core_tick && dut.push) begin
      read_serial <= read_serial + 8'd1;
    end
    if (core_tick && dut.fill_push) begin
      fill_serial <= fill_serial + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Race
  // --------------------------------------------------------------------------

  // The core reset's assertion falls in the setup window of a clk_core edge.
  // At that edge each entry gate may see the push or none, and each pointer
  // bit may take its new value or keep its old one, as if the registers
  // that the reset clears had already fallen. The reset is then seen at the
  // next step. Every other edge is clean.
  logic       race_edge;
  logic       race_after = 1'b0;
  logic [3:0] last_write_ptr;
  logic [3:0] last_write_gray;
  logic [3:0] last_fill_write_ptr;
  logic [3:0] last_fill_write_gray;

  assign race_edge = race & core_tick & rst_core_n & rst_core_sync_n;

  always_ff @(posedge clk) begin
    race_after           <= race_edge;
    last_write_ptr       <= race_write_ptr;
    last_write_gray      <= race_write_gray;
    last_fill_write_ptr  <= race_fill_write_ptr;
    last_fill_write_gray <= race_fill_write_gray;
  end

  logic [7:0] gate_enable;
  logic [7:0] fill_gate_enable;

  for (genvar index = 0; index < 8; index++) begin : g_gate
    assign gate_enable[index]      = dut.g_entry[index].u_entry_gate.enable;
    assign fill_gate_enable[index] = dut.g_fill_entry[index].u_entry_gate.enable;
  end

  always_comb begin
    if (!first_cycle) begin
      assume (!(race_after && rst_core_n));
    end

    if (race_edge) begin
      assume ((race_gate & ~gate_enable) == 8'd0);
      assume ((race_fill_gate & ~fill_gate_enable) == 8'd0);
    end else begin
      assume (race_gate == gate_enable);
      assume (race_fill_gate == fill_gate_enable);
    end

    if (race_after && !first_cycle) begin
      assume (((race_write_ptr ^ flop_write_ptr) & (race_write_ptr ^ last_write_ptr)) == 4'd0);
      assume (((race_write_gray ^ flop_write_gray) & (race_write_gray ^ last_write_gray)) == 4'd0);
      assume (((race_fill_write_ptr ^ flop_fill_write_ptr) & (race_fill_write_ptr ^ last_fill_write_ptr)) == 4'd0);
      assume (((race_fill_write_gray ^ flop_fill_write_gray) & (race_fill_write_gray ^ last_fill_write_gray)) == 4'd0);
    end else begin
      assume (race_write_ptr == flop_write_ptr);
      assume (race_write_gray == flop_write_gray);
      assume (race_fill_write_ptr == flop_fill_write_ptr);
      assume (race_fill_write_gray == flop_fill_write_gray);
    end
  end

  // --------------------------------------------------------------------------
  // Pushes caught by a race
  // --------------------------------------------------------------------------

  logic [31:0] read_caught = 32'd0;
  logic [31:0] fill_caught = 32'd0;

  always_ff @(posedge clk) begin
    if (race_edge && dut.push) begin
      read_caught[read_serial[4:0]] <= 1'b1;
    end
    if (race_edge && dut.fill_push) begin
      fill_caught[fill_serial[4:0]] <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Requests taken by the memory side
  // --------------------------------------------------------------------------

  logic       read_taken_any = 1'b0;
  logic       fill_taken_any = 1'b0;
  logic [7:0] read_taken_last;
  logic [7:0] fill_taken_last;
  logic [7:0] read_taken;
  logic [7:0] fill_taken;
  logic       read_take_now;
  logic       fill_take_now;

  assign read_taken    = req_addr[7:0];
  assign fill_taken    = fill_req_addr[10:3];
  assign read_take_now = mem_tick & req_take;
  assign fill_take_now = mem_tick & fill_req_take;

  always_ff @(posedge clk) begin
    if (read_take_now) begin
      read_taken_any  <= 1'b1;
      read_taken_last <= read_taken;
    end
    if (fill_take_now) begin
      fill_taken_any  <= 1'b1;
      fill_taken_last <= fill_taken;
    end
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  always_comb begin
    if (!first_cycle) begin
`ifdef CHECK_WHOLE
      // Every request taken was pushed whole, once and in order
      read_pushed: assert (!read_take_now || read_taken < read_serial);
      read_whole: assert (!read_take_now || read_taken >= read_serial || !read_caught[read_taken[4:0]]);
      read_in_order: assert (!read_take_now || !read_taken_any || read_taken > read_taken_last);
      fill_pushed: assert (!fill_take_now || fill_taken < fill_serial);
      fill_whole: assert (!fill_take_now || fill_taken >= fill_serial || !fill_caught[fill_taken[4:0]]);
      fill_in_order: assert (!fill_take_now || !fill_taken_any || fill_taken > fill_taken_last);
`endif

`ifndef FREE_DONE
      // A push caught with its gate closed and the pointer split
      race_split: cover (race_after && race_write_gray != flop_write_gray);
      race_gate_closed: cover (race_edge && dut.push && race_gate == 8'd0);
      race_fill_gate_closed: cover (race_edge && dut.fill_push && race_fill_gate == 8'd0);

      // Requests taken after a core reset
      read_after_race: cover (read_take_now && read_caught != 32'd0);
      fill_after_race: cover (fill_take_now && fill_caught != 32'd0);
`endif
    end
  end

  // --------------------------------------------------------------------------
  // Ordering
  // --------------------------------------------------------------------------

  // The head's count is reached when the completed words, modulo 1,024
  // (2,048), are at most 511 (1,023) behind and not ahead of it. Once
  // reached the head stays ordered until it is taken, whatever the count
  // does afterwards.
  logic       head_reached;
  logic       last_ordered = 1'b0;
  logic       last_kept = 1'b0;
  logic [COUNT_BITS-1:0] head_gap;
  logic [COUNT_BITS-1:0] fill_head_gap;
  logic       fill_head_reached;
  logic       last_fill_ordered = 1'b0;
  logic       last_fill_kept = 1'b0;

  assign head_gap          = dut.entry[dut.read_ptr[2:0]][COUNT_BITS-1:0] - words_done;
  assign head_reached      = req_valid & ((head_gap == '0) | head_gap[COUNT_BITS-1]);
  assign fill_head_gap     = dut.fill_entry[dut.fill_read_ptr[2:0]][COUNT_BITS-1:0] - words_done;
  assign fill_head_reached = fill_req_valid & ((fill_head_gap == '0) | fill_head_gap[COUNT_BITS-1]);

  always_ff @(posedge clk) begin
    last_ordered      <= req_valid & req_ordered;
    last_kept         <= req_valid & req_ordered & !(mem_tick & req_take) & mem_link_up & mem_xclr_n;
    last_fill_ordered <= fill_req_valid & fill_req_ordered;
    last_fill_kept    <= fill_req_valid & fill_req_ordered & !(mem_tick & fill_req_take) & mem_link_up & mem_xclr_n;
  end

  always_comb begin
    if (!first_cycle) begin
`ifdef CHECK_ORDER
      // The ordered pointer lies between the read pointer and the pointer
      // seen, and each gray pointer matches its count
      order_between: assert (4'(dut.ordered_ptr - dut.read_ptr) <= 4'(dut.write_ptr_seen - dut.read_ptr));
      order_gray: assert (dut.read_gray == (dut.read_ptr ^ (dut.read_ptr >> 1)));
      fill_order_between: assert (4'(dut.fill_ordered_ptr - dut.fill_read_ptr) <= 4'(dut.fill_write_ptr_seen - dut.fill_read_ptr));
      fill_order_gray: assert (dut.fill_read_gray == (dut.fill_read_ptr ^ (dut.fill_read_ptr >> 1)));

      ordered_at_count: assert (!head_reached || req_ordered);
      ordered_kept: assert (!(last_kept && mem_link_up && mem_xclr_n) || req_ordered);
      fill_ordered_at_count: assert (!fill_head_reached || fill_req_ordered);
      fill_ordered_kept: assert (!(last_fill_kept && mem_link_up && mem_xclr_n) || fill_req_ordered);
`endif

`ifdef FREE_DONE
      // A head ordered and then passed by more than half the count range
      ordered_past_half: cover (last_kept && req_valid && req_ordered && !head_reached);
      fill_ordered_past_half: cover (last_fill_kept && fill_req_valid && fill_req_ordered && !fill_head_reached);
`endif
    end
  end

endmodule
