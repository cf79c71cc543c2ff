// ----------------------------------------------------------------------------
// wbuf_depth.sv
// Write buffer fill and read order by depth
// ----------------------------------------------------------------------------

module wbuf_depth (
  input  logic        clk,
  input  logic        core_free_tick,
  input  logic        core_gate_open,
  input  logic        mem_free_tick,
  input  logic        mem_gate_open,
  input  logic        rst_core_n,
  input  logic        rst_mem_n,

  // Drain register and memory manager, free
  input  logic        wb_valid,
  input  logic [63:0] wb_data,
  input  logic [31:3] wb_addr,
  input  logic [3:0]  wb_cache,
  input  logic [2:0]  wb_prot,
  input  logic [2:0]  inject_req,
  input  logic [95:0] wbuf_rd_data,
  input  logic        word_credit,
  input  logic        word_take
);

`ifdef DEPTH_256
  localparam int ADDR_BITS = 8;
`else
  localparam int ADDR_BITS = 9;
`endif
  localparam int PTR_BITS = ADDR_BITS + 1;
  localparam logic [11:0] DEPTH = 12'(1 << ADDR_BITS);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // clk is the merged edge sequence of both domains. Each root ticks when its
  // free enable is high and each gated clock when its root ticks with the
  // gate open, so any ratio, stop and interleaving of the two clocks is
  // covered, including edges that coincide.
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
  // Resets and crossing clears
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

  // Only the peer watch, clears and links of the manager reach the buffer.
  // Its ports are free and the rest of it is removed as unobserved.
  logic        mgr_unused_credit;
  logic        mgr_unused_take;
  logic        mgr_unused_down;
  logic        mgr_unused_drained;
  logic        mgr_unused_idle;
  logic        mgr_unused_req_take;
  logic        mgr_unused_reserve_valid;
  logic [8:0]  mgr_unused_reserve_beats;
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
  logic        mgr_unused_arvalid;
  logic [4:0]  mgr_unused_arid;
  logic [31:0] mgr_unused_araddr;
  logic [7:0]  mgr_unused_arlen;
  logic [2:0]  mgr_unused_arsize;
  logic [1:0]  mgr_unused_arburst;
  logic [3:0]  mgr_unused_arcache;
  logic [2:0]  mgr_unused_arprot;
  logic        mgr_unused_rready;
  logic        mgr_unused_fill_req_take;
`ifdef COUNT_2048
  logic [10:0] mgr_unused_words_done;
`else
  logic [9:0]  mgr_unused_words_done;
`endif
  logic        mgr_unused_fill_reserve;

  dob_mem_mgr u_mgr (
    .clk_core_free   (clk_core_free),
    .clk_core_gated  (clk_core_gated),
    .rst_core_n      (rst_core_n),
    .rst_core_sync_n (rst_core_sync_n),
    .clk_mem_free    (clk_mem_free),
    .clk_mem_gated   (clk_mem_gated),
    .rst_mem_n       (rst_mem_n),
    .rst_mem_sync_n  (rst_mem_sync_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .core_xclr_n     (core_xclr_n),
    .core_link_up    (core_link_up),
    .mem_xclr_n      (mem_xclr_n),
    .mem_link_up     (mem_link_up),
    .mem_down        (mgr_unused_down),
    .core_drained    (mgr_unused_drained),
    .mem_quiesce     (1'b0),
    .mem_idle        (mgr_unused_idle),
    .word_pending    (1'b0),
    .word_valid      (1'b0),
    .word_data       (64'd0),
    .word_addr       (29'd0),
    .word_cache      (4'd0),
    .word_prot       (3'd0),
    .word_data_error (1'b0),
    .word_addr_error (1'b0),
    .word_check      (8'd0),
    .word_credit     (mgr_unused_credit),
    .word_take       (mgr_unused_take),
    .req_valid       (1'b0),
    .req_id          ('0),
    .req_addr        (32'd0),
    .req_len         (8'd0),
    .req_size        (3'd0),
    .req_burst       (2'd0),
    .req_cache       (4'd0),
    .req_prot        (3'd0),
`ifdef FILL_QUEUE
    .req_ordered     (1'b0),
    .req_take        (mgr_unused_req_take),
    .fill_req_valid  (1'b0),
    .fill_req_ordered (1'b0),
    .fill_req_entry  (4'd0),
    .fill_req_addr   (29'd0),
    .fill_req_cache  (4'd0),
    .fill_req_prot   (3'd0),
    .fill_req_take   (mgr_unused_fill_req_take),
    .words_done      (mgr_unused_words_done),
    .reserve_valid   (mgr_unused_reserve_valid),
    .reserve_beats   (mgr_unused_reserve_beats),
    .rbuf_free       (9'd0),
    .fill_reserve    (mgr_unused_fill_reserve),
    .fill_room       (1'b0),
`else
    .req_wseq        ('0),
    .req_take        (mgr_unused_req_take),
    .reserve_valid   (mgr_unused_reserve_valid),
    .reserve_beats   (mgr_unused_reserve_beats),
    .rbuf_free       (9'd0),
`endif
    .beat_valid      (mgr_unused_beat_valid),
    .beat_id         (mgr_unused_beat_id),
    .beat_data       (mgr_unused_beat_data),
    .beat_resp       (mgr_unused_beat_resp),
    .beat_last       (mgr_unused_beat_last),
    .beat_check      (mgr_unused_beat_check),
    .cmp_valid       (mgr_unused_cmp_valid),
    .cmp_ready       (1'b0),
    .cmp_status      (mgr_unused_cmp_status),
    .wevt_parity     (mgr_unused_wevt_parity),
    .wevt_resp       (mgr_unused_wevt_resp),
    .wevt_hold       (1'b0),
    .mem_awvalid     (mgr_unused_awvalid),
    .mem_awready     (1'b0),
    .mem_awid        (mgr_unused_awid),
    .mem_awaddr      (mgr_unused_awaddr),
    .mem_awlen       (mgr_unused_awlen),
    .mem_awsize      (mgr_unused_awsize),
    .mem_awburst     (mgr_unused_awburst),
    .mem_awcache     (mgr_unused_awcache),
    .mem_awprot      (mgr_unused_awprot),
    .mem_wvalid      (mgr_unused_wvalid),
    .mem_wready      (1'b0),
    .mem_wdata       (mgr_unused_wdata),
    .mem_wstrb       (mgr_unused_wstrb),
    .mem_wlast       (mgr_unused_wlast),
    .mem_wuser       (mgr_unused_wuser),
    .mem_bvalid      (1'b0),
    .mem_bready      (mgr_unused_bready),
    .mem_bid         (5'd0),
    .mem_bresp       (2'd0),
    .mem_arvalid     (mgr_unused_arvalid),
    .mem_arready     (1'b0),
    .mem_arid        (mgr_unused_arid),
    .mem_araddr      (mgr_unused_araddr),
    .mem_arlen       (mgr_unused_arlen),
    .mem_arsize      (mgr_unused_arsize),
    .mem_arburst     (mgr_unused_arburst),
    .mem_arcache     (mgr_unused_arcache),
    .mem_arprot      (mgr_unused_arprot),
    .mem_rvalid      (1'b0),
    .mem_rready      (mgr_unused_rready),
    .mem_rid         (5'd0),
    .mem_rdata       (64'd0),
    .mem_rresp       (2'd0),
    .mem_rlast       (1'b0),
    .mem_ruser       (8'd0)
  );

  // --------------------------------------------------------------------------
  // Write buffer
  // --------------------------------------------------------------------------

  logic                 wb_ready;
  logic [2:0]           inject_done;
  logic [PTR_BITS:0]    word_base;
  logic                 wbuf_wr_enable;
  logic [ADDR_BITS-1:0] wbuf_wr_addr;
  logic [95:0]          wbuf_wr_data;
  logic                 wbuf_rd_enable;
  logic [ADDR_BITS-1:0] wbuf_rd_addr;
  logic                 word_pending;
  logic                 word_valid;
  logic [63:0]          word_data;
  logic [31:3]          word_addr;
  logic [3:0]           word_cache;
  logic [2:0]           word_prot;
  logic                 word_data_error;
  logic                 word_addr_error;

  dob_wbuf dut (
    .clk_core_gated  (clk_core_gated),
    .rst_core_sync_n (rst_core_sync_n),
    .core_xclr_n     (core_xclr_n),
    .core_link_up    (core_link_up),
    .scan_en         (1'b0),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_data         (wb_data),
    .wb_addr         (wb_addr),
    .wb_cache        (wb_cache),
    .wb_prot         (wb_prot),
    .inject_req      (inject_req),
    .inject_done     (inject_done),
    .word_base       (word_base),
    .wbuf_wr_enable  (wbuf_wr_enable),
    .wbuf_wr_addr    (wbuf_wr_addr),
    .wbuf_wr_data    (wbuf_wr_data),
    .clk_mem_gated   (clk_mem_gated),
    .rst_mem_sync_n  (rst_mem_sync_n),
    .mem_xclr_n      (mem_xclr_n),
    .mem_link_up     (mem_link_up),
    .wbuf_rd_enable  (wbuf_rd_enable),
    .wbuf_rd_addr    (wbuf_rd_addr),
    .wbuf_rd_data    (wbuf_rd_data),
    .word_credit     (word_credit),
    .word_take       (word_take),
    .word_pending    (word_pending),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_addr       (word_addr),
    .word_cache      (word_cache),
    .word_prot       (word_prot),
    .word_data_error (word_data_error),
    .word_addr_error (word_addr_error)
  );

  // --------------------------------------------------------------------------
  // Reset length
  // --------------------------------------------------------------------------

  logic       first_cycle = 1'b1;
  logic       last_rst_core_n = 1'b0;
  logic       last_rst_mem_n = 1'b0;
  logic [3:0] core_reset_ticks = 4'd0;
  logic [3:0] mem_reset_ticks = 4'd0;

  // Peer root edges seen since each reset port fell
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
  // nine clk_core cycles of the other domain.
  always_comb begin
    if (!first_cycle) begin
      assume (!(rst_core_n && !last_rst_core_n && core_reset_ticks < 4'd8));
      assume (!(rst_mem_n && !last_rst_mem_n && mem_reset_ticks < 4'd9));
    end
  end

  // --------------------------------------------------------------------------
  // Reference counts since the last crossing clear
  // --------------------------------------------------------------------------

  // Words accepted, written to the SRAM, published and read. A clear acts at
  // once, as the asynchronous clears of the pointers do. An SRAM write
  // during a clear belongs to a word accepted before it, and one with no
  // accepted word waiting is a leftover from before the clear.
  logic [11:0] accepted_q;
  logic [11:0] stored_q;
  logic [11:0] published_q;
  logic [11:0] launched_q;
  logic [11:0] accepted;
  logic [11:0] stored;
  logic [11:0] published;
  logic [11:0] launched;
  logic [11:0] held;
  logic        accept_now;
  logic        store_now;
  logic        publish_now;
  logic        launch_now;
  logic        leftover_now;
  logic [11:0] leftover_offset;

  assign accepted  = core_xclr_n ? accepted_q : 12'd0;
  assign stored    = core_xclr_n ? stored_q : 12'd0;
  assign published = core_xclr_n ? published_q : 12'd0;
  assign launched  = mem_xclr_n ? launched_q : 12'd0;
  assign held      = accepted - launched;

  assign accept_now  = core_tick & wb_valid & wb_ready;
  assign store_now   = core_tick & wbuf_wr_enable & core_xclr_n & (stored != accepted);
`ifdef PUBLISH_LATE
  assign publish_now = core_tick & dut.publish_due;
`else
  assign publish_now = core_tick & dut.written;
`endif
  assign launch_now  = mem_tick & wbuf_rd_enable;

  assign leftover_now    = core_tick & wbuf_wr_enable & core_xclr_n & (stored == accepted);
  assign leftover_offset = {{(12 - ADDR_BITS){1'b0}}, wbuf_wr_addr - launched[ADDR_BITS-1:0]};

  always_ff @(posedge clk) begin
    accepted_q  <= accepted + 12'(accept_now);
    stored_q    <= stored + 12'(store_now);
    published_q <= published + 12'(publish_now);
    launched_q  <= launched + 12'(launch_now);
  end

  // A core reset that no crossing clear has followed yet. The core side's
  // own pointers are then reset but the published ones are not.
  logic last_rst_core_sync_n = 1'b0;
  logic core_stale_q = 1'b0;
  logic core_stale;

  assign core_stale = core_xclr_n & (core_stale_q | (!rst_core_sync_n & last_rst_core_sync_n));

  always_ff @(posedge clk) begin
    last_rst_core_sync_n <= rst_core_sync_n;
    core_stale_q         <= core_stale;
  end

  // --------------------------------------------------------------------------
  // Expected ready
  // --------------------------------------------------------------------------

  // The core side may see the read count only through two synchronizer
  // stages and its own register, and registers its ready from that. The
  // attribute FIFO's own limit is taken from the buffer.
  logic [11:0] seen_first_q;
  logic [11:0] seen_second_q;
  logic [11:0] seen_q;
  logic        room_q;
  logic [11:0] seen_first;
  logic [11:0] seen_second;
  logic [11:0] seen;
  logic        room;
  logic        core_link_rst_n;
  logic        attribute_room;

  assign core_link_rst_n = core_xclr_n & rst_core_sync_n;
`ifdef PUBLISH_LATE
  assign attribute_room  = (dut.attr_push_ptr_next - dut.attr_read_ptr_seen) != 3'd4;
`else
  assign attribute_room  = (dut.attr_write_ptr_next - dut.attr_read_ptr_seen) != 3'd4;
`endif

  assign seen_first  = core_xclr_n ? seen_first_q : 12'd0;
  assign seen_second = core_xclr_n ? seen_second_q : 12'd0;
  assign seen        = core_link_rst_n ? seen_q : 12'd0;
  assign room        = core_link_rst_n & room_q;

  always_ff @(posedge clk) begin
    seen_first_q  <= seen_first;
    seen_second_q <= seen_second;
    seen_q        <= seen;
    room_q        <= room;
    if (core_tick) begin
      seen_first_q  <= core_xclr_n ? launched : 12'd0;
      seen_second_q <= seen_first;
      seen_q        <= core_link_rst_n ? seen_second : 12'd0;
      room_q        <= core_link_rst_n & ((accepted + 12'(wb_valid & wb_ready) - seen) != DEPTH) & attribute_room;
    end
  end

  // --------------------------------------------------------------------------
  // Pointer values
  // --------------------------------------------------------------------------

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] value;
    value[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int index = PTR_BITS - 2; index >= 0; index--) begin
      value[index] = value[index + 1] ^ gray[index];
    end
    return value;
  endfunction

  // Distance between two pointers, as a count
  function automatic logic [11:0] span(input logic [PTR_BITS-1:0] later, input logic [PTR_BITS-1:0] earlier);
    logic [PTR_BITS-1:0] difference;
    difference = later - earlier;
    return 12'(difference);
  endfunction

  logic [PTR_BITS-1:0] publish_seen;
  logic [PTR_BITS-1:0] publish_seen_first;
  logic [PTR_BITS-1:0] read_seen;
  logic [PTR_BITS-1:0] read_seen_first;

  assign publish_seen       = from_gray(dut.publish_gray_seen);
  assign publish_seen_first = from_gray(dut.u_publish_sync.sync_stage1);
  assign read_seen          = from_gray(dut.read_gray_seen);
  assign read_seen_first    = from_gray(dut.u_read_sync.sync_stage1);

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  logic reset_stages_ok;
  logic mem_reset_first_ok;
  logic mem_reset_seen_ok;
  logic mem_reset_isolated_ok;
  logic mem_reset_cleared_ok;
  logic core_reset_first_ok;
  logic core_reset_seen_ok;
  logic core_reset_isolated_ok;
  logic core_reset_cleared_ok;
  logic core_stale_reset_ok;
  logic accept_pointer_ok;
  logic publish_pointer_ok;
  logic read_pointer_ok;
  logic counts_ordered_ok;
  logic write_stages_ok;
  logic write_address_ok;
  logic write_leftover_ok;
  logic core_clear_idle_ok;
  logic publish_seen_order_ok;
  logic read_seen_order_ok;
  logic read_seen_count_ok;
  logic core_seen_count_ok;
  logic seen_first_order_ok;
  logic seen_order_ok;
  logic seen_room_ok;
  logic ready_room_ok;
  logic room_bound_ok;
  logic write_owned;
  logic [11:0] publish_stages;

  // Release 1.6 has no write_owned, and its publish flag follows
  // write_valid, so that register stands in for it there.
`ifdef NO_WRITE_OWNED
  assign write_owned = dut.write_valid;
`else
  assign write_owned = dut.write_owned;
`endif

  // Words written to the SRAM and not yet published
`ifdef PUBLISH_LATE
  assign publish_stages = 12'(dut.written) + 12'(dut.publish_due);
`else
  assign publish_stages = 12'(dut.written);
`endif

  // Reset chain of each domain
  assign reset_stages_ok = (u_rst_core.rst_stage1 || !u_rst_core.rst_stage2) && (u_rst_mem.rst_stage1 || !u_rst_mem.rst_stage2) && (u_mgr.u_core_xclr.rst_stage1 || !u_mgr.u_core_xclr.rst_stage2) && (u_mgr.u_mem_xclr.rst_stage1 || !u_mgr.u_mem_xclr.rst_stage2);
  assign mem_reset_first_ok = rst_mem_n || mem_reset_ticks < 4'd1 || !u_mgr.u_core_peer_sync.sync_stage1;
  assign mem_reset_seen_ok = rst_mem_n || mem_reset_ticks < 4'd2 || !u_mgr.core_sees_mem_up;
  assign mem_reset_isolated_ok = rst_mem_n || mem_reset_ticks < 4'd3 || u_mgr.core_isolated;
  assign mem_reset_cleared_ok = rst_mem_n || mem_reset_ticks < 4'd4 || u_mgr.core_clear_req;
  assign core_reset_first_ok = rst_core_n || core_reset_ticks < 4'd1 || !u_mgr.u_mem_peer_sync.sync_stage1;
  assign core_reset_seen_ok = rst_core_n || core_reset_ticks < 4'd2 || !u_mgr.mem_sees_core_up;
  assign core_reset_isolated_ok = rst_core_n || core_reset_ticks < 4'd3 || u_mgr.mem_isolated;
  assign core_reset_cleared_ok = rst_core_n || core_reset_ticks < 4'd4 || u_mgr.mem_clear_req;
  assign core_stale_reset_ok = !core_stale || (!rst_core_n && core_reset_ticks < 4'd4);

  // Pointers against the counts
  assign accept_pointer_ok = core_stale || dut.accept_ptr == accepted[PTR_BITS-1:0];
  assign publish_pointer_ok = dut.publish_ptr == published[PTR_BITS-1:0] && from_gray(dut.publish_gray) == dut.publish_ptr;
  assign read_pointer_ok = dut.read_ptr == launched[PTR_BITS-1:0] && from_gray(dut.read_gray) == dut.read_ptr;
  assign counts_ordered_ok = published - launched <= DEPTH && accepted - stored <= 12'd1 && held == (published - launched) + (stored - published) + (accepted - stored);
  assign write_stages_ok = core_stale || !core_xclr_n || accepted - stored == 12'(write_owned) && stored - published == publish_stages;
  assign write_address_ok = !write_owned || core_stale || !core_xclr_n || dut.write_addr == stored[ADDR_BITS-1:0];
  assign write_leftover_ok = dut.write_valid == write_owned || !core_xclr_n || core_stale || accepted == 12'd0 && stored == 12'd0 && published == 12'd0 && launched == 12'd0 && !dut.ready_q;
  assign core_clear_idle_ok = core_xclr_n || launched == 12'd0;

  // Synchronized pointers lie between the read and the published count
  assign publish_seen_order_ok = span(dut.publish_ptr, publish_seen_first) + span(publish_seen_first, publish_seen) + span(publish_seen, dut.read_ptr) == published - launched;
  assign read_seen_order_ok = span(dut.read_ptr, read_seen_first) + span(read_seen_first, read_seen) == launched - seen_second;
  assign read_seen_count_ok = read_seen_first == seen_first[PTR_BITS-1:0] && read_seen == seen_second[PTR_BITS-1:0];
  assign core_seen_count_ok = core_stale || dut.read_ptr_seen == seen[PTR_BITS-1:0];
  assign seen_first_order_ok = launched - seen_first <= launched - seen_second && launched - seen_second <= accepted - seen_second && accepted - seen_second <= DEPTH;
  assign seen_order_ok = core_stale || accepted - seen_second <= accepted - seen;
  assign seen_room_ok = core_stale || accepted - seen <= DEPTH;
  assign ready_room_ok = core_stale || dut.ready_q == room;
  assign room_bound_ok = core_stale || !room || accepted - seen < DEPTH;

  // --------------------------------------------------------------------------
  // Start state
  // --------------------------------------------------------------------------

`ifdef WARM_START
  // A full buffer and a pointer wrap lie DEPTH and twice DEPTH core cycles
  // from reset, too deep to unroll. The covers and planted faults therefore
  // start with both links up in any state that meets the invariants, which
  // the prove task shows hold in every state reached from reset.
  always_comb begin
    if (first_cycle) begin
      assume (rst_core_n && rst_mem_n && rst_core_sync_n && rst_mem_sync_n);
      assume (core_xclr_n && mem_xclr_n && core_link_up && mem_link_up);
      assume (held <= DEPTH);
      assume (reset_stages_ok &&
              mem_reset_first_ok &&
              mem_reset_seen_ok &&
              mem_reset_isolated_ok &&
              mem_reset_cleared_ok &&
              core_reset_first_ok &&
              core_reset_seen_ok &&
              core_reset_isolated_ok &&
              core_reset_cleared_ok &&
              core_stale_reset_ok &&
              accept_pointer_ok &&
              publish_pointer_ok &&
              read_pointer_ok &&
              counts_ordered_ok &&
              write_stages_ok &&
              write_address_ok &&
              write_leftover_ok &&
              core_clear_idle_ok &&
              publish_seen_order_ok &&
              read_seen_order_ok &&
              read_seen_count_ok &&
              core_seen_count_ok &&
              seen_first_order_ok &&
              seen_order_ok &&
              seen_room_ok &&
              ready_room_ok &&
              room_bound_ok);
    end
  end
`else
  // Both resets start asserted
  always_comb begin
    if (first_cycle) begin
      assume (!rst_core_n && !rst_mem_n);
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------



  always_comb begin
    if (!first_cycle) begin
`ifdef CHECK_OVERFLOW
      // At most DEPTH words held, and none accepted at DEPTH
      wbuf_overflow: assert (held <= DEPTH);
      wbuf_full: assert (!(accept_now && held == DEPTH));
`endif

`ifdef CHECK_UNDERFLOW
      // Only published words are read, each written once and in order
      wbuf_underflow: assert (!(launch_now && launched == published));
      wbuf_read_order: assert (!(launch_now && wbuf_rd_addr != launched[ADDR_BITS-1:0]));
      wbuf_write_order: assert (!(store_now && wbuf_wr_addr != stored[ADDR_BITS-1:0]));
`ifdef PUBLISH_LATE
      wbuf_published: assert (!(publish_now && published == stored) && stored - published <= 12'd2);
`else
      wbuf_published: assert (!(publish_now && published == stored) && stored - published <= 12'd1);
`endif

      // A leftover write never lands on a word still to be read. Once the
      // reads pass the writes no such word is left, and wbuf_underflow fails.
      wbuf_leftover: assert (!(leftover_now && leftover_offset < stored - launched && stored - launched <= DEPTH));
`endif

`ifdef CHECK_READY
      // Ready exactly while the core side sees room
      wbuf_ready: assert (wb_ready == (core_link_up & room));
`endif

`ifdef CHECK_SUPPORT
      // Reset chain of each domain
      reset_stages: assert (reset_stages_ok);
      mem_reset_first: assert (mem_reset_first_ok);
      mem_reset_seen: assert (mem_reset_seen_ok);
      mem_reset_isolated: assert (mem_reset_isolated_ok);
      mem_reset_cleared: assert (mem_reset_cleared_ok);
      core_reset_first: assert (core_reset_first_ok);
      core_reset_seen: assert (core_reset_seen_ok);
      core_reset_isolated: assert (core_reset_isolated_ok);
      core_reset_cleared: assert (core_reset_cleared_ok);
      core_stale_reset: assert (core_stale_reset_ok);

      // Pointers against the counts
      accept_pointer: assert (accept_pointer_ok);
      publish_pointer: assert (publish_pointer_ok);
      read_pointer: assert (read_pointer_ok);
      counts_ordered: assert (counts_ordered_ok);
      write_stages: assert (write_stages_ok);
      write_address: assert (write_address_ok);
      write_leftover: assert (write_leftover_ok);
      core_clear_idle: assert (core_clear_idle_ok);

      // Synchronized pointers lie between the read and the published count
      publish_seen_order: assert (publish_seen_order_ok);
      read_seen_order: assert (read_seen_order_ok);
      read_seen_count: assert (read_seen_count_ok);
      core_seen_count: assert (core_seen_count_ok);
      seen_first_order: assert (seen_first_order_ok);
      seen_order: assert (seen_order_ok);
      seen_room: assert (seen_room_ok);
      ready_room: assert (ready_room_ok);
      room_bound: assert (room_bound_ok);
`endif

`ifdef WARM_START
      // Filled to DEPTH, filled as the accept pointer wraps, and a wrap of the
      // read pointer
      full: cover (accept_now && held == DEPTH - 12'd1);
      full_wrapped: cover (accept_now && held == DEPTH - 12'd1 && dut.accept_ptr == {PTR_BITS{1'b1}});
      read_wrap: cover (launch_now && dut.read_ptr == {PTR_BITS{1'b1}});
`else
      // First word read after reset, and a leftover write after a clear
      first_read: cover (launch_now);
      leftover_write: cover (leftover_now);
`endif
    end
  end

endmodule
