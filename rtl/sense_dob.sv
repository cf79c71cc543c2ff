// ----------------------------------------------------------------------------
// sense_dob.sv
// Sense-DOB lockstep DMA ordering bridge, top level
// ----------------------------------------------------------------------------

module sense_dob
  import dob_pkg::*;
(
  // Clocks, resets and test
  input  logic         clk_core,
  input  logic         clk_mem,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_mem_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // Replica 0
  input  logic         rep0_awvalid,
  output logic         rep0_awready,
  input  logic [3:0]   rep0_awid,
  input  logic [31:0]  rep0_awaddr,
  input  logic [7:0]   rep0_awlen,
  input  logic [2:0]   rep0_awsize,
  input  logic [1:0]   rep0_awburst,
  input  logic [3:0]   rep0_awcache,
  input  logic [2:0]   rep0_awprot,
  input  logic         rep0_wvalid,
  output logic         rep0_wready,
  input  logic [63:0]  rep0_wdata,
  input  logic [7:0]   rep0_wstrb,
  input  logic         rep0_wlast,
  output logic         rep0_bvalid,
  input  logic         rep0_bready,
  output logic [3:0]   rep0_bid,
  output logic [1:0]   rep0_bresp,
  input  logic         rep0_arvalid,
  output logic         rep0_arready,
  input  logic [3:0]   rep0_arid,
  input  logic [31:0]  rep0_araddr,
  input  logic [7:0]   rep0_arlen,
  input  logic [2:0]   rep0_arsize,
  input  logic [1:0]   rep0_arburst,
  input  logic [3:0]   rep0_arcache,
  input  logic [2:0]   rep0_arprot,
  output logic         rep0_rvalid,
  input  logic         rep0_rready,
  output logic [3:0]   rep0_rid,
  output logic [63:0]  rep0_rdata,
  output logic [1:0]   rep0_rresp,
  output logic         rep0_rlast,

  // Replica 1
  input  logic         rep1_awvalid,
  output logic         rep1_awready,
  input  logic [3:0]   rep1_awid,
  input  logic [31:0]  rep1_awaddr,
  input  logic [7:0]   rep1_awlen,
  input  logic [2:0]   rep1_awsize,
  input  logic [1:0]   rep1_awburst,
  input  logic [3:0]   rep1_awcache,
  input  logic [2:0]   rep1_awprot,
  input  logic         rep1_wvalid,
  output logic         rep1_wready,
  input  logic [63:0]  rep1_wdata,
  input  logic [7:0]   rep1_wstrb,
  input  logic         rep1_wlast,
  output logic         rep1_bvalid,
  input  logic         rep1_bready,
  output logic [3:0]   rep1_bid,
  output logic [1:0]   rep1_bresp,
  input  logic         rep1_arvalid,
  output logic         rep1_arready,
  input  logic [3:0]   rep1_arid,
  input  logic [31:0]  rep1_araddr,
  input  logic [7:0]   rep1_arlen,
  input  logic [2:0]   rep1_arsize,
  input  logic [1:0]   rep1_arburst,
  input  logic [3:0]   rep1_arcache,
  input  logic [2:0]   rep1_arprot,
  output logic         rep1_rvalid,
  input  logic         rep1_rready,
  output logic [3:0]   rep1_rid,
  output logic [63:0]  rep1_rdata,
  output logic [1:0]   rep1_rresp,
  output logic         rep1_rlast,

  // Replica 2
  input  logic         rep2_awvalid,
  output logic         rep2_awready,
  input  logic [3:0]   rep2_awid,
  input  logic [31:0]  rep2_awaddr,
  input  logic [7:0]   rep2_awlen,
  input  logic [2:0]   rep2_awsize,
  input  logic [1:0]   rep2_awburst,
  input  logic [3:0]   rep2_awcache,
  input  logic [2:0]   rep2_awprot,
  input  logic         rep2_wvalid,
  output logic         rep2_wready,
  input  logic [63:0]  rep2_wdata,
  input  logic [7:0]   rep2_wstrb,
  input  logic         rep2_wlast,
  output logic         rep2_bvalid,
  input  logic         rep2_bready,
  output logic [3:0]   rep2_bid,
  output logic [1:0]   rep2_bresp,
  input  logic         rep2_arvalid,
  output logic         rep2_arready,
  input  logic [3:0]   rep2_arid,
  input  logic [31:0]  rep2_araddr,
  input  logic [7:0]   rep2_arlen,
  input  logic [2:0]   rep2_arsize,
  input  logic [1:0]   rep2_arburst,
  input  logic [3:0]   rep2_arcache,
  input  logic [2:0]   rep2_arprot,
  output logic         rep2_rvalid,
  input  logic         rep2_rready,
  output logic [3:0]   rep2_rid,
  output logic [63:0]  rep2_rdata,
  output logic [1:0]   rep2_rresp,
  output logic         rep2_rlast,

  // Memory port
  output logic         mem_awvalid,
  input  logic         mem_awready,
  output logic [4:0]   mem_awid,
  output logic [31:0]  mem_awaddr,
  output logic [7:0]   mem_awlen,
  output logic [2:0]   mem_awsize,
  output logic [1:0]   mem_awburst,
  output logic [3:0]   mem_awcache,
  output logic [2:0]   mem_awprot,
  output logic         mem_wvalid,
  input  logic         mem_wready,
  output logic [63:0]  mem_wdata,
  output logic [7:0]   mem_wstrb,
  output logic         mem_wlast,
  output logic [7:0]   mem_wuser,
  input  logic         mem_bvalid,
  output logic         mem_bready,
  input  logic [4:0]   mem_bid,
  input  logic [1:0]   mem_bresp,
  output logic         mem_arvalid,
  input  logic         mem_arready,
  output logic [4:0]   mem_arid,
  output logic [31:0]  mem_araddr,
  output logic [7:0]   mem_arlen,
  output logic [2:0]   mem_arsize,
  output logic [1:0]   mem_arburst,
  output logic [3:0]   mem_arcache,
  output logic [2:0]   mem_arprot,
  input  logic         mem_rvalid,
  output logic         mem_rready,
  input  logic [4:0]   mem_rid,
  input  logic [63:0]  mem_rdata,
  input  logic [1:0]   mem_rresp,
  input  logic         mem_rlast,
  input  logic [7:0]   mem_ruser,

  // Configuration port
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [11:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_irq,

  // Lockstep, stop and phase
  output logic [2:0]   lock_resync_req,
  input  logic [2:0]   lock_resync_ack,
  input  logic         stop_core_req,
  output logic         stop_core_ack,
  input  logic         stop_mem_req,
  output logic         stop_mem_ack,
  output logic         cfg_phase
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk_core_free;
  logic clk_core_gated;
  logic clk_cfg_gated;
  logic clk_mem_free;
  logic clk_mem_gated;
  logic rst_core_sync_n;
  logic rst_mem_sync_n;
  logic core_quiesce;
  logic mem_quiesce;
  logic core_idle;
  logic mem_idle;

  dob_rst_sync u_rst_core (
    .clk         (clk_core_free),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_core_sync_n)
  );

  dob_rst_sync u_rst_mem (
    .clk         (clk_mem_free),
    .rst_async_n (rst_mem_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_mem_sync_n)
  );

  dob_clk_ctrl u_clk_ctrl (
    .clk_core        (clk_core),
    .clk_mem         (clk_mem),
    .clk_scan        (clk_scan),
    .test_mode       (test_mode),
    .rst_core_sync_n (rst_core_sync_n),
    .rst_mem_sync_n  (rst_mem_sync_n),
    .stop_core_req   (stop_core_req),
    .stop_mem_req    (stop_mem_req),
    .core_idle       (core_idle),
    .mem_idle        (mem_idle),
    .clk_core_free   (clk_core_free),
    .clk_core_gated  (clk_core_gated),
    .clk_cfg_gated   (clk_cfg_gated),
    .clk_mem_free    (clk_mem_free),
    .clk_mem_gated   (clk_mem_gated),
    .cfg_phase       (cfg_phase),
    .stop_core_ack   (stop_core_ack),
    .stop_mem_ack    (stop_mem_ack),
    .core_quiesce    (core_quiesce),
    .mem_quiesce     (mem_quiesce)
  );

  // The flow stitches the scan chains.
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Boundary between the replica side and the memory side
  // --------------------------------------------------------------------------

  logic        wb_valid;
  logic        wb_ready;
  logic [63:0] wb_data;
  logic [31:3] wb_addr;
  logic [3:0]  wb_cache;
  logic [2:0]  wb_prot;
  logic        cmp_valid;
  logic        cmp_ready;
  logic [1:0]  cmp_status;
  logic        rq_valid;
  logic        rq_ready;
  logic [4:0]  rq_id;
  logic [31:0] rq_addr;
  logic [7:0]  rq_len;
  logic [2:0]  rq_size;
  logic [1:0]  rq_burst;
  logic [3:0]  rq_cache;
  logic [2:0]  rq_prot;
  logic [9:0]  rq_wseq;
  logic        rd_valid;
  logic        rd_ready;
  logic [4:0]  rd_id;
  logic [63:0] rd_data;
  logic [1:0]  rd_resp;
  logic        rd_last;
  logic        mem_down;
  logic        core_drained;
  logic [6:0]  back_evt_pulse;
  logic [4:0]  back_evt_id;
  logic        back_fatal;
  logic [6:0]  inject_req;
  logic [6:0]  inject_done;

  // --------------------------------------------------------------------------
  // Replica ports
  // --------------------------------------------------------------------------

  logic [2:0] awready_next;
  logic [2:0] wready_next;
  logic [2:0] arready_next;
  logic [2:0] can_take_aw;
  logic [2:0] can_take_w;
  logic [2:0] can_take_ar;
  logic [2:0] port_empty;
  logic [2:0] head_valid;
  logic [2:0] pop;
  logic [2:0] port_flush;
  request_t   head0;
  request_t   head1;
  request_t   head2;

  dob_rep_port u_rep0 (
    .clk          (clk_core_gated),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .awvalid      (rep0_awvalid),
    .awready      (rep0_awready),
    .awid         (rep0_awid),
    .awaddr       (rep0_awaddr),
    .awlen        (rep0_awlen),
    .awsize       (rep0_awsize),
    .awburst      (rep0_awburst),
    .awcache      (rep0_awcache),
    .awprot       (rep0_awprot),
    .wvalid       (rep0_wvalid),
    .wready       (rep0_wready),
    .wdata        (rep0_wdata),
    .wstrb        (rep0_wstrb),
    .wlast        (rep0_wlast),
    .arvalid      (rep0_arvalid),
    .arready      (rep0_arready),
    .arid         (rep0_arid),
    .araddr       (rep0_araddr),
    .arlen        (rep0_arlen),
    .arsize       (rep0_arsize),
    .arburst      (rep0_arburst),
    .arcache      (rep0_arcache),
    .arprot       (rep0_arprot),
    .awready_next (awready_next[0]),
    .wready_next  (wready_next[0]),
    .arready_next (arready_next[0]),
    .can_take_aw  (can_take_aw[0]),
    .can_take_w   (can_take_w[0]),
    .can_take_ar  (can_take_ar[0]),
    .empty        (port_empty[0]),
    .head_valid   (head_valid[0]),
    .head         (head0),
    .pop          (pop[0]),
    .flush        (port_flush[0])
  );

  dob_rep_port u_rep1 (
    .clk          (clk_core_gated),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .awvalid      (rep1_awvalid),
    .awready      (rep1_awready),
    .awid         (rep1_awid),
    .awaddr       (rep1_awaddr),
    .awlen        (rep1_awlen),
    .awsize       (rep1_awsize),
    .awburst      (rep1_awburst),
    .awcache      (rep1_awcache),
    .awprot       (rep1_awprot),
    .wvalid       (rep1_wvalid),
    .wready       (rep1_wready),
    .wdata        (rep1_wdata),
    .wstrb        (rep1_wstrb),
    .wlast        (rep1_wlast),
    .arvalid      (rep1_arvalid),
    .arready      (rep1_arready),
    .arid         (rep1_arid),
    .araddr       (rep1_araddr),
    .arlen        (rep1_arlen),
    .arsize       (rep1_arsize),
    .arburst      (rep1_arburst),
    .arcache      (rep1_arcache),
    .arprot       (rep1_arprot),
    .awready_next (awready_next[1]),
    .wready_next  (wready_next[1]),
    .arready_next (arready_next[1]),
    .can_take_aw  (can_take_aw[1]),
    .can_take_w   (can_take_w[1]),
    .can_take_ar  (can_take_ar[1]),
    .empty        (port_empty[1]),
    .head_valid   (head_valid[1]),
    .head         (head1),
    .pop          (pop[1]),
    .flush        (port_flush[1])
  );

  dob_rep_port u_rep2 (
    .clk          (clk_core_gated),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .awvalid      (rep2_awvalid),
    .awready      (rep2_awready),
    .awid         (rep2_awid),
    .awaddr       (rep2_awaddr),
    .awlen        (rep2_awlen),
    .awsize       (rep2_awsize),
    .awburst      (rep2_awburst),
    .awcache      (rep2_awcache),
    .awprot       (rep2_awprot),
    .wvalid       (rep2_wvalid),
    .wready       (rep2_wready),
    .wdata        (rep2_wdata),
    .wstrb        (rep2_wstrb),
    .wlast        (rep2_wlast),
    .arvalid      (rep2_arvalid),
    .arready      (rep2_arready),
    .arid         (rep2_arid),
    .araddr       (rep2_araddr),
    .arlen        (rep2_arlen),
    .arsize       (rep2_arsize),
    .arburst      (rep2_arburst),
    .arcache      (rep2_arcache),
    .arprot       (rep2_arprot),
    .awready_next (awready_next[2]),
    .wready_next  (wready_next[2]),
    .arready_next (arready_next[2]),
    .can_take_aw  (can_take_aw[2]),
    .can_take_w   (can_take_w[2]),
    .can_take_ar  (can_take_ar[2]),
    .empty        (port_empty[2]),
    .head_valid   (head_valid[2]),
    .head         (head2),
    .pop          (pop[2]),
    .flush        (port_flush[2])
  );

  // --------------------------------------------------------------------------
  // Vote
  // --------------------------------------------------------------------------

  request_t   voted;
  logic       voted_valid;
  logic       accept;
  logic [2:0] admitted;
  logic [2:0] ready_differ;
  logic       reads_ended;
  logic       flush_active;
  logic [1:0] front_evt_pulse;
  logic [2:0] front_evt_replica;
  logic [2:0] status_flagged;
  logic       status_fatal;
  logic       status_ports_closed;

  dob_voter u_voter (
    .clk                 (clk_core_gated),
    .rst_n               (rst_core_sync_n),
    .head_valid          (head_valid),
    .head0               (head0),
    .head1               (head1),
    .head2               (head2),
    .voted               (voted),
    .voted_valid         (voted_valid),
    .accept              (accept),
    .pop                 (pop),
    .can_take_aw         (can_take_aw),
    .can_take_w          (can_take_w),
    .can_take_ar         (can_take_ar),
    .port_empty          (port_empty),
    .awready_next        (awready_next),
    .wready_next         (wready_next),
    .arready_next        (arready_next),
    .port_flush          (port_flush),
    .admitted            (admitted),
    .ready_differ        (ready_differ),
    .lock_resync_req     (lock_resync_req),
    .lock_resync_ack     (lock_resync_ack),
    .quiesce             (core_quiesce),
    .mem_down            (mem_down),
    .core_drained        (core_drained),
    .back_fatal          (back_fatal),
    .reads_ended         (reads_ended),
    .flush_active        (flush_active),
    .evt_pulse           (front_evt_pulse),
    .evt_replica         (front_evt_replica),
    .status_flagged      (status_flagged),
    .status_fatal        (status_fatal),
    .status_ports_closed (status_ports_closed)
  );

  // --------------------------------------------------------------------------
  // Merge window
  // --------------------------------------------------------------------------

  logic [TAG_BITS-1:0]     beat_tag;
  logic                    tag_room;
  logic                    read_room;
  logic [TAG_PTR_BITS-1:0] tag_head;
  logic [TAG_PTR_BITS-1:0] tag_floor;
  logic                    completion_room;
  logic                    completion_push;
  completion_t             completion;
  logic                    rd_take;
  logic                    fill_valid;
  logic                    read_beat;
  logic                    r_ready;

  // Read data is taken whenever the response stage has room. While the
  // memory side is lost every beat is dropped, since the reads it belongs
  // to are ended by the tracker.
  assign rd_ready   = flush_active | r_ready;
  assign rd_take    = rd_valid & rd_ready & ~flush_active;
  assign fill_valid = rd_take & rd_id[4];
  assign read_beat  = rd_take & ~rd_id[4];

  dob_merge_window u_window (
    .clk             (clk_core_gated),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .flush           (flush_active),
    .voted           (voted),
    .voted_valid     (voted_valid),
    .accept          (accept),
    .beat_tag        (beat_tag),
    .tag_room        (tag_room),
    .read_room       (read_room),
    .tag_head        (tag_head),
    .tag_floor       (tag_floor),
    .completion_room (completion_room),
    .completion_push (completion_push),
    .completion      (completion),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_data         (wb_data),
    .wb_addr         (wb_addr),
    .wb_cache        (wb_cache),
    .wb_prot         (wb_prot),
    .rq_valid        (rq_valid),
    .rq_ready        (rq_ready),
    .rq_id           (rq_id),
    .rq_addr         (rq_addr),
    .rq_len          (rq_len),
    .rq_size         (rq_size),
    .rq_burst        (rq_burst),
    .rq_cache        (rq_cache),
    .rq_prot         (rq_prot),
    .rq_wseq         (rq_wseq),
    .fill_valid      (fill_valid),
    .fill_entry      (rd_id[3:0]),
    .fill_data       (rd_data),
    .fill_error      (rd_resp != RESP_OKAY)
  );

  // --------------------------------------------------------------------------
  // Tracker and its SRAMs
  // --------------------------------------------------------------------------

  logic        b_valid;
  logic        b_ready;
  logic [3:0]  b_id;
  logic [1:0]  b_resp;
  logic        end_valid;
  logic [3:0]  end_id;
  logic        end_last;
  logic [1:0]  trk_enable;
  logic [1:0]  trk_write;
  logic [7:0]  trk_addr  [2];
  logic [31:0] trk_wdata [2];
  logic [31:0] trk_rdata [2];

  dob_tracker u_tracker (
    .clk             (clk_core_gated),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .flush           (flush_active),
    .take            (voted_valid & accept),
    .take_read       (voted.read),
    .take_first      (voted.first),
    .take_last       (voted.last),
    .take_id         (voted.id),
    .take_len        (voted.data[READ_LEN_LSB +: 8]),
    .beat_tag        (beat_tag),
    .tag_room        (tag_room),
    .read_room       (read_room),
    .tag_head        (tag_head),
    .tag_floor       (tag_floor),
    .completion_push (completion_push),
    .completion      (completion),
    .completion_room (completion_room),
    .cmp_valid       (cmp_valid),
    .cmp_ready       (cmp_ready),
    .cmp_status      (cmp_status),
    .read_beat       (read_beat),
    .read_beat_id    (rd_id[3:0]),
    .read_beat_last  (rd_last),
    .b_valid         (b_valid),
    .b_ready         (b_ready),
    .b_id            (b_id),
    .b_resp          (b_resp),
    .end_valid       (end_valid),
    .end_ready       (r_ready),
    .end_id          (end_id),
    .end_last        (end_last),
    .reads_ended     (reads_ended),
    .ram_enable      (trk_enable),
    .ram_write       (trk_write),
    .ram_addr        (trk_addr),
    .ram_wdata       (trk_wdata),
    .ram_rdata       (trk_rdata)
  );

  dob_sram_1p u_trk_ram0 (
    .clk    (clk_core_gated),
    .enable (trk_enable[0]),
    .write  (trk_write[0]),
    .addr   (trk_addr[0]),
    .wdata  (trk_wdata[0]),
    .rdata  (trk_rdata[0])
  );

  dob_sram_1p u_trk_ram1 (
    .clk    (clk_core_gated),
    .enable (trk_enable[1]),
    .write  (trk_write[1]),
    .addr   (trk_addr[1]),
    .wdata  (trk_wdata[1]),
    .rdata  (trk_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Responses to the replicas
  // --------------------------------------------------------------------------

  logic        r_valid;
  logic [3:0]  r_id;
  logic [63:0] r_data;
  logic [1:0]  r_resp;
  logic        r_last;
  logic        resp_idle;
  logic [2:0]  rep_bvalid;
  logic [2:0]  rep_rvalid;

  // Beats that end lost reads take the place of the memory side's
  assign r_valid = flush_active ? end_valid : rd_valid & ~rd_id[4];
  assign r_id    = flush_active ? end_id : rd_id[3:0];
  assign r_data  = flush_active ? 64'd0 : rd_data;
  assign r_resp  = flush_active ? RESP_SLVERR : rd_resp;
  assign r_last  = flush_active ? end_last : rd_last;

  dob_resp u_resp (
    .clk          (clk_core_gated),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .quiesce      (core_quiesce),
    .admitted     (admitted),
    .b_valid      (b_valid),
    .b_ready      (b_ready),
    .b_id         (b_id),
    .b_resp       (b_resp),
    .r_valid      (r_valid),
    .r_ready      (r_ready),
    .r_id         (r_id),
    .r_data       (r_data),
    .r_resp       (r_resp),
    .r_last       (r_last),
    .rep_bvalid   (rep_bvalid),
    .rep_bready   ({rep2_bready, rep1_bready, rep0_bready}),
    .rep0_bid     (rep0_bid),
    .rep0_bresp   (rep0_bresp),
    .rep1_bid     (rep1_bid),
    .rep1_bresp   (rep1_bresp),
    .rep2_bid     (rep2_bid),
    .rep2_bresp   (rep2_bresp),
    .rep_rvalid   (rep_rvalid),
    .rep_rready   ({rep2_rready, rep1_rready, rep0_rready}),
    .rep0_rid     (rep0_rid),
    .rep0_rdata   (rep0_rdata),
    .rep0_rresp   (rep0_rresp),
    .rep0_rlast   (rep0_rlast),
    .rep1_rid     (rep1_rid),
    .rep1_rdata   (rep1_rdata),
    .rep1_rresp   (rep1_rresp),
    .rep1_rlast   (rep1_rlast),
    .rep2_rid     (rep2_rid),
    .rep2_rdata   (rep2_rdata),
    .rep2_rresp   (rep2_rresp),
    .rep2_rlast   (rep2_rlast),
    .ready_differ (ready_differ),
    .idle         (resp_idle)
  );

  assign {rep2_bvalid, rep1_bvalid, rep0_bvalid} = rep_bvalid;
  assign {rep2_rvalid, rep1_rvalid, rep0_rvalid} = rep_rvalid;

  // --------------------------------------------------------------------------
  // Memory side
  // --------------------------------------------------------------------------

  logic        core_xclr_n;
  logic        core_link_up;
  logic        mem_xclr_n;
  logic        mem_link_up;
  logic [9:0]  word_base;
  logic        word_credit;
  logic        word_take;
  logic        word_pending;
  logic        word_valid;
  logic [63:0] word_data;
  logic [31:3] word_addr;
  logic [3:0]  word_cache;
  logic [2:0]  word_prot;
  logic        word_data_error;
  logic        word_addr_error;
  logic [7:0]  word_check;
  logic        req_valid;
  logic [4:0]  req_id;
  logic [31:0] req_addr;
  logic [7:0]  req_len;
  logic [2:0]  req_size;
  logic [1:0]  req_burst;
  logic [3:0]  req_cache;
  logic [2:0]  req_prot;
  logic [9:0]  req_wseq;
  logic        req_take;
  logic        reserve_valid;
  logic [8:0]  reserve_beats;
  logic [8:0]  rbuf_free;
  logic        beat_valid;
  logic [4:0]  beat_id;
  logic [63:0] beat_data;
  logic [1:0]  beat_resp;
  logic        beat_last;
  logic [7:0]  beat_check;
  logic [63:0] dec_data_in;
  logic [7:0]  dec_check_in;
  logic [63:0] dec_data_out;
  logic        dec_corrected;
  logic        dec_uncorrectable;
  logic        wevt_parity;
  logic        wevt_resp;
  logic        wevt_hold;
  logic        wbuf_wr_enable;
  logic [7:0]  wbuf_wr_addr;
  logic [95:0] wbuf_wr_data;
  logic        wbuf_rd_enable;
  logic [7:0]  wbuf_rd_addr;
  logic [95:0] wbuf_rd_data;
  logic        rbuf_wr_enable;
  logic [7:0]  rbuf_wr_addr;
  logic [95:0] rbuf_wr_data;
  logic        rbuf_rd_enable;
  logic [7:0]  rbuf_rd_addr;
  logic [95:0] rbuf_rd_data;

  dob_wbuf u_wbuf (
    .clk_core_gated  (clk_core_gated),
    .rst_core_sync_n (rst_core_sync_n),
    .core_xclr_n     (core_xclr_n),
    .core_link_up    (core_link_up),
    .scan_en         (scan_en),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_data         (wb_data),
    .wb_addr         (wb_addr),
    .wb_cache        (wb_cache),
    .wb_prot         (wb_prot),
    .inject_req      (inject_req[2:0]),
    .inject_done     (inject_done[2:0]),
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

  dob_req_cdc u_req_cdc (
    .clk_core_gated  (clk_core_gated),
    .rst_core_sync_n (rst_core_sync_n),
    .core_xclr_n     (core_xclr_n),
    .core_link_up    (core_link_up),
    .scan_en         (scan_en),
    .rq_valid        (rq_valid),
    .rq_ready        (rq_ready),
    .rq_id           (rq_id),
    .rq_addr         (rq_addr),
    .rq_len          (rq_len),
    .rq_size         (rq_size),
    .rq_burst        (rq_burst),
    .rq_cache        (rq_cache),
    .rq_prot         (rq_prot),
    .rq_wseq         (rq_wseq),
    .word_base       (word_base),
    .clk_mem_gated   (clk_mem_gated),
    .mem_xclr_n      (mem_xclr_n),
    .mem_link_up     (mem_link_up),
    .req_valid       (req_valid),
    .req_id          (req_id),
    .req_addr        (req_addr),
    .req_len         (req_len),
    .req_size        (req_size),
    .req_burst       (req_burst),
    .req_cache       (req_cache),
    .req_prot        (req_prot),
    .req_wseq        (req_wseq),
    .req_take        (req_take)
  );

  dob_ecc_enc u_ecc_enc (
    .data   (word_data),
    .poison (word_data_error),
    .check  (word_check)
  );

  dob_ecc_dec u_ecc_dec (
    .data_in       (dec_data_in),
    .check_in      (dec_check_in),
    .data_out      (dec_data_out),
    .corrected     (dec_corrected),
    .uncorrectable (dec_uncorrectable)
  );

  dob_rbuf u_rbuf (
    .clk_mem_gated     (clk_mem_gated),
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
    .rbuf_wr_enable    (rbuf_wr_enable),
    .rbuf_wr_addr      (rbuf_wr_addr),
    .rbuf_wr_data      (rbuf_wr_data),
    .clk_core_gated    (clk_core_gated),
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
    .inject_req        (inject_req[6:3]),
    .inject_done       (inject_done[6:3]),
    .wevt_parity       (wevt_parity),
    .wevt_resp         (wevt_resp),
    .wevt_hold         (wevt_hold),
    .back_evt_pulse    (back_evt_pulse),
    .back_evt_id       (back_evt_id),
    .back_fatal        (back_fatal)
  );

  dob_mem_mgr u_mem_mgr (
    .clk_core_free   (clk_core_free),
    .clk_core_gated  (clk_core_gated),
    .rst_core_n      (rst_core_n),
    .rst_core_sync_n (rst_core_sync_n),
    .clk_mem_free    (clk_mem_free),
    .clk_mem_gated   (clk_mem_gated),
    .rst_mem_n       (rst_mem_n),
    .rst_mem_sync_n  (rst_mem_sync_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .core_xclr_n     (core_xclr_n),
    .core_link_up    (core_link_up),
    .mem_xclr_n      (mem_xclr_n),
    .mem_link_up     (mem_link_up),
    .mem_down        (mem_down),
    .core_drained    (core_drained),
    .mem_quiesce     (mem_quiesce),
    .mem_idle        (mem_idle),
    .word_pending    (word_pending),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_addr       (word_addr),
    .word_cache      (word_cache),
    .word_prot       (word_prot),
    .word_data_error (word_data_error),
    .word_addr_error (word_addr_error),
    .word_check      (word_check),
    .word_credit     (word_credit),
    .word_take       (word_take),
    .req_valid       (req_valid),
    .req_id          (req_id),
    .req_addr        (req_addr),
    .req_len         (req_len),
    .req_size        (req_size),
    .req_burst       (req_burst),
    .req_cache       (req_cache),
    .req_prot        (req_prot),
    .req_wseq        (req_wseq),
    .req_take        (req_take),
    .reserve_valid   (reserve_valid),
    .reserve_beats   (reserve_beats),
    .rbuf_free       (rbuf_free),
    .beat_valid      (beat_valid),
    .beat_id         (beat_id),
    .beat_data       (beat_data),
    .beat_resp       (beat_resp),
    .beat_last       (beat_last),
    .beat_check      (beat_check),
    .cmp_valid       (cmp_valid),
    .cmp_ready       (cmp_ready),
    .cmp_status      (cmp_status),
    .wevt_parity     (wevt_parity),
    .wevt_resp       (wevt_resp),
    .wevt_hold       (wevt_hold),
    .mem_awvalid     (mem_awvalid),
    .mem_awready     (mem_awready),
    .mem_awid        (mem_awid),
    .mem_awaddr      (mem_awaddr),
    .mem_awlen       (mem_awlen),
    .mem_awsize      (mem_awsize),
    .mem_awburst     (mem_awburst),
    .mem_awcache     (mem_awcache),
    .mem_awprot      (mem_awprot),
    .mem_wvalid      (mem_wvalid),
    .mem_wready      (mem_wready),
    .mem_wdata       (mem_wdata),
    .mem_wstrb       (mem_wstrb),
    .mem_wlast       (mem_wlast),
    .mem_wuser       (mem_wuser),
    .mem_bvalid      (mem_bvalid),
    .mem_bready      (mem_bready),
    .mem_bid         (mem_bid),
    .mem_bresp       (mem_bresp),
    .mem_arvalid     (mem_arvalid),
    .mem_arready     (mem_arready),
    .mem_arid        (mem_arid),
    .mem_araddr      (mem_araddr),
    .mem_arlen       (mem_arlen),
    .mem_arsize      (mem_arsize),
    .mem_arburst     (mem_arburst),
    .mem_arcache     (mem_arcache),
    .mem_arprot      (mem_arprot),
    .mem_rvalid      (mem_rvalid),
    .mem_rready      (mem_rready),
    .mem_rid         (mem_rid),
    .mem_rdata       (mem_rdata),
    .mem_rresp       (mem_rresp),
    .mem_rlast       (mem_rlast),
    .mem_ruser       (mem_ruser)
  );

  // --------------------------------------------------------------------------
  // Buffer SRAMs, 96-bit entries over three macros each
  // --------------------------------------------------------------------------

  dob_sram_2p u_wbuf_ram0 (
    .wr_clk    (clk_core_gated),
    .wr_enable (wbuf_wr_enable),
    .wr_addr   (wbuf_wr_addr),
    .wr_data   (wbuf_wr_data[31:0]),
    .rd_clk    (clk_mem_gated),
    .rd_enable (wbuf_rd_enable),
    .rd_addr   (wbuf_rd_addr),
    .rd_data   (wbuf_rd_data[31:0])
  );

  dob_sram_2p u_wbuf_ram1 (
    .wr_clk    (clk_core_gated),
    .wr_enable (wbuf_wr_enable),
    .wr_addr   (wbuf_wr_addr),
    .wr_data   (wbuf_wr_data[63:32]),
    .rd_clk    (clk_mem_gated),
    .rd_enable (wbuf_rd_enable),
    .rd_addr   (wbuf_rd_addr),
    .rd_data   (wbuf_rd_data[63:32])
  );

  dob_sram_2p u_wbuf_ram2 (
    .wr_clk    (clk_core_gated),
    .wr_enable (wbuf_wr_enable),
    .wr_addr   (wbuf_wr_addr),
    .wr_data   (wbuf_wr_data[95:64]),
    .rd_clk    (clk_mem_gated),
    .rd_enable (wbuf_rd_enable),
    .rd_addr   (wbuf_rd_addr),
    .rd_data   (wbuf_rd_data[95:64])
  );

  dob_sram_2p u_rbuf_ram0 (
    .wr_clk    (clk_mem_gated),
    .wr_enable (rbuf_wr_enable),
    .wr_addr   (rbuf_wr_addr),
    .wr_data   (rbuf_wr_data[31:0]),
    .rd_clk    (clk_core_gated),
    .rd_enable (rbuf_rd_enable),
    .rd_addr   (rbuf_rd_addr),
    .rd_data   (rbuf_rd_data[31:0])
  );

  dob_sram_2p u_rbuf_ram1 (
    .wr_clk    (clk_mem_gated),
    .wr_enable (rbuf_wr_enable),
    .wr_addr   (rbuf_wr_addr),
    .wr_data   (rbuf_wr_data[63:32]),
    .rd_clk    (clk_core_gated),
    .rd_enable (rbuf_rd_enable),
    .rd_addr   (rbuf_rd_addr),
    .rd_data   (rbuf_rd_data[63:32])
  );

  dob_sram_2p u_rbuf_ram2 (
    .wr_clk    (clk_mem_gated),
    .wr_enable (rbuf_wr_enable),
    .wr_addr   (rbuf_wr_addr),
    .wr_data   (rbuf_wr_data[95:64]),
    .rd_clk    (clk_core_gated),
    .rd_enable (rbuf_rd_enable),
    .rd_addr   (rbuf_rd_addr),
    .rd_data   (rbuf_rd_data[95:64])
  );


  // --------------------------------------------------------------------------
  // Configuration registers and events
  // --------------------------------------------------------------------------

  logic [6:0] evt_pulse;
  logic [4:0] evt_id;
  logic [2:0] evt_replica;
  logic       front_event;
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
  logic [6:0] inject_armed;
  logic       csr_idle;
  logic       front_idle;

  // FATAL and RESYNC are the two lowest bits, so the replica side's event
  // describes the cycle whenever it pulses.
  assign front_event = |front_evt_pulse;
  assign evt_pulse   = back_evt_pulse | {5'd0, front_evt_pulse};
  assign evt_id      = front_event ? 5'd0 : back_evt_id;
  assign evt_replica = front_event ? front_evt_replica : 3'd0;

  dob_csr_events u_csr_events (
    .clk                 (clk_core_gated),
    .rst_n               (rst_core_sync_n),
    .cfg_phase           (cfg_phase),
    .evt_pulse           (evt_pulse),
    .evt_id              (evt_id),
    .evt_replica         (evt_replica),
    .status_flagged      (status_flagged),
    .status_fatal        (status_fatal),
    .status_mem_reset    (mem_down),
    .status_ports_closed (status_ports_closed),
    .inject_req          (inject_req),
    .inject_done         (inject_done),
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

  dob_csr u_csr (
    .clk                 (clk_cfg_gated),
    .rst_n               (rst_core_sync_n),
    .quiesce             (core_quiesce),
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
  // Idle for the core clock stop
  // --------------------------------------------------------------------------

  assign front_idle = resp_idle & ~|{rep0_awready, rep0_wready, rep0_arready,
                                     rep1_awready, rep1_wready, rep1_arready,
                                     rep2_awready, rep2_wready, rep2_arready};
  assign core_idle  = front_idle & csr_idle;

endmodule
