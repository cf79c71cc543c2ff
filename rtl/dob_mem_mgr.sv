// ----------------------------------------------------------------------------
// dob_mem_mgr.sv
// Memory port manager, completion crossing and crossing resets
// ----------------------------------------------------------------------------

module dob_mem_mgr #(
  parameter int WRITE_LIMIT_LOG2 = 6
) (
  // Clocks, resets and test
  input  logic        clk_core_free,
  input  logic        clk_core_gated,
  input  logic        rst_core_n,
  input  logic        rst_core_sync_n,
  input  logic        clk_mem_free,
  input  logic        clk_mem_gated,
  input  logic        rst_mem_n,
  input  logic        rst_mem_sync_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // Crossing state
  output logic        core_xclr_n,
  output logic        core_link_up,
  output logic        mem_xclr_n,
  output logic        mem_link_up,
  output logic        mem_down,
  output logic        core_drained,

  // Stop handshake
  input  logic        mem_quiesce,
  output logic        mem_idle,

  // Words from the write buffer
  input  logic        word_pending,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [31:3] word_addr,
  input  logic [3:0]  word_cache,
  input  logic [2:0]  word_prot,
  input  logic        word_data_error,
  input  logic        word_addr_error,
  input  logic [7:0]  word_check,
  output logic        word_credit,
  output logic        word_take,

  // Requests from the request crossing
  input  logic        req_valid,
  input  logic [4:0]  req_id,
  input  logic [31:0] req_addr,
  input  logic [7:0]  req_len,
  input  logic [2:0]  req_size,
  input  logic [1:0]  req_burst,
  input  logic [3:0]  req_cache,
  input  logic [2:0]  req_prot,
  input  logic [9:0]  req_wseq,
  output logic        req_take,

  // Read buffer
  output logic        reserve_valid,
  output logic [8:0]  reserve_beats,
  input  logic [8:0]  rbuf_free,
  output logic        beat_valid,
  output logic [4:0]  beat_id,
  output logic [63:0] beat_data,
  output logic [1:0]  beat_resp,
  output logic        beat_last,
  output logic [7:0]  beat_check,

  // Completions, core side
  output logic        cmp_valid,
  input  logic        cmp_ready,
  output logic [1:0]  cmp_status,
  output logic        wevt_parity,
  output logic        wevt_resp,
  input  logic        wevt_hold,

  // Memory port
  output logic        mem_awvalid,
  input  logic        mem_awready,
  output logic [4:0]  mem_awid,
  output logic [31:0] mem_awaddr,
  output logic [7:0]  mem_awlen,
  output logic [2:0]  mem_awsize,
  output logic [1:0]  mem_awburst,
  output logic [3:0]  mem_awcache,
  output logic [2:0]  mem_awprot,
  output logic        mem_wvalid,
  input  logic        mem_wready,
  output logic [63:0] mem_wdata,
  output logic [7:0]  mem_wstrb,
  output logic        mem_wlast,
  output logic [7:0]  mem_wuser,
  input  logic        mem_bvalid,
  output logic        mem_bready,
  input  logic [4:0]  mem_bid,
  input  logic [1:0]  mem_bresp,
  output logic        mem_arvalid,
  input  logic        mem_arready,
  output logic [4:0]  mem_arid,
  output logic [31:0] mem_araddr,
  output logic [7:0]  mem_arlen,
  output logic [2:0]  mem_arsize,
  output logic [1:0]  mem_arburst,
  output logic [3:0]  mem_arcache,
  output logic [2:0]  mem_arprot,
  input  logic        mem_rvalid,
  output logic        mem_rready,
  input  logic [4:0]  mem_rid,
  input  logic [63:0] mem_rdata,
  input  logic [1:0]  mem_rresp,
  input  logic        mem_rlast,
  input  logic [7:0]  mem_ruser
);

  // Words taken from the write buffer and not yet completed
  localparam int          WRITE_LIMIT = 1 << WRITE_LIMIT_LOG2;
  localparam int          PTR_BITS    = WRITE_LIMIT_LOG2 + 1;
  localparam logic [2:0]  PIPE_LIMIT  = 3'd3;
  localparam logic [PTR_BITS:0] LOAD_LIMIT = WRITE_LIMIT[PTR_BITS:0];

  // Completion crossing and B queue
  localparam int          CMP_DEPTH_LOG2 = 6;
  localparam int          CMP_DEPTH      = 1 << CMP_DEPTH_LOG2;
  localparam int          CMP_BITS       = CMP_DEPTH_LOG2 + 1;
  localparam int          B_DEPTH        = 2;
  localparam int          OWED_BITS      = CMP_BITS + 1;
  localparam logic [OWED_BITS-1:0] OWED_LIMIT = OWED_BITS'(CMP_DEPTH + B_DEPTH);

  // Gray code conversion
  function automatic logic [CMP_BITS-1:0] to_gray(input logic [CMP_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [CMP_BITS-1:0] from_gray(input logic [CMP_BITS-1:0] gray);
    logic [CMP_BITS-1:0] value;
    value[CMP_BITS-1] = gray[CMP_BITS-1];
    for (int index = CMP_BITS - 2; index >= 0; index--) begin
      value[index] = value[index + 1] ^ gray[index];
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Peer reset watch
  // --------------------------------------------------------------------------

  // Each side watches the other's reset port on its own free-running root,
  // so a reset is seen even while this side's gate is closed or this side is
  // in reset itself. These registers are reset only while both ports are
  // low, when no logic samples any crossing.
  logic core_watch_rst_n;
  logic mem_watch_rst_n;
  logic core_sees_mem_up;
  logic mem_sees_core_up;
  logic core_isolated;
  logic mem_isolated;
  logic core_clear_req;
  logic mem_clear_req;
  logic clear_req_n;
  logic core_clear_in_n;
  logic mem_clear_in_n;

  assign core_watch_rst_n = test_mode ? rst_core_n : (rst_core_n | rst_mem_n);
  assign mem_watch_rst_n  = test_mode ? rst_mem_n : (rst_mem_n | rst_core_n);

  dob_sync #(
    .WIDTH (1)
  ) u_core_peer_sync (
    .clk   (clk_core_free),
    .rst_n (core_watch_rst_n),
    .d     (rst_mem_n),
    .q     (core_sees_mem_up)
  );

  dob_sync #(
    .WIDTH (1)
  ) u_mem_peer_sync (
    .clk   (clk_mem_free),
    .rst_n (mem_watch_rst_n),
    .d     (rst_core_n),
    .q     (mem_sees_core_up)
  );

  // Isolate, then clear
  always_ff @(posedge clk_core_free or negedge core_watch_rst_n) begin
    if (!core_watch_rst_n) begin
      core_isolated  <= 1'b1;
      core_clear_req <= 1'b1;
    end else begin
      core_isolated  <= ~core_sees_mem_up;
      core_clear_req <= core_isolated;
    end
  end

  always_ff @(posedge clk_mem_free or negedge mem_watch_rst_n) begin
    if (!mem_watch_rst_n) begin
      mem_isolated  <= 1'b1;
      mem_clear_req <= 1'b1;
    end else begin
      mem_isolated  <= ~mem_sees_core_up;
      mem_clear_req <= mem_isolated;
    end
  end

  // --------------------------------------------------------------------------
  // Crossing clears
  // --------------------------------------------------------------------------

  // A request can only rise while the peer that it clears is in reset, so the
  // OR of the two requests never shows a spurious pulse. Each side releases
  // its clear through its own synchronizer.
  assign clear_req_n     = ~(core_clear_req | mem_clear_req);
  assign core_clear_in_n = test_mode ? rst_core_n : clear_req_n;
  assign mem_clear_in_n  = test_mode ? rst_mem_n : clear_req_n;

  dob_rst_sync u_core_xclr (
    .clk         (clk_core_free),
    .rst_async_n (core_clear_in_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_xclr_n)
  );

  dob_rst_sync u_mem_xclr (
    .clk         (clk_mem_free),
    .rst_async_n (mem_clear_in_n),
    .test_mode   (test_mode),
    .rst_sync_n  (mem_xclr_n)
  );

  // --------------------------------------------------------------------------
  // Links
  // --------------------------------------------------------------------------

  logic core_link_rst_n;
  logic mem_link_rst_n;
  logic core_link_wait;
  logic mem_link_wait;

  assign core_link_rst_n = core_xclr_n & rst_core_sync_n;
  assign mem_link_rst_n  = mem_xclr_n & rst_mem_sync_n;

  // The link comes up two gated cycles after the clear is released, so
  // mem_down is seen by the core logic even when a whole memory reset passed
  // while the core clock was stopped.
  always_ff @(posedge clk_core_gated or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      core_link_wait <= 1'b0;
      core_link_up   <= 1'b0;
    end else begin
      core_link_wait <= core_sees_mem_up;
      core_link_up   <= core_link_wait & core_sees_mem_up;
    end
  end

  always_ff @(posedge clk_mem_gated or negedge mem_link_rst_n) begin
    if (!mem_link_rst_n) begin
      mem_link_wait <= 1'b0;
      mem_link_up   <= 1'b0;
    end else begin
      mem_link_wait <= mem_sees_core_up;
      mem_link_up   <= mem_link_wait & mem_sees_core_up;
    end
  end

  assign mem_down = ~core_link_up;

  // --------------------------------------------------------------------------
  // Drain after a core reset
  // --------------------------------------------------------------------------

  logic discard;
  logic mem_busy;
  logic drained_level;

  // Responses are dropped and nothing is issued from the core reset until
  // nothing is outstanding. A stopped gated clock has nothing outstanding,
  // so the flag needs no clock then.
  always_ff @(posedge clk_mem_gated or negedge rst_mem_sync_n) begin
    if (!rst_mem_sync_n) begin
      discard <= 1'b0;
    end else if (!mem_sees_core_up) begin
      discard <= 1'b1;
    end else if (!mem_busy) begin
      discard <= 1'b0;
    end
  end

  assign drained_level = ~discard;

  dob_sync #(
    .WIDTH (1)
  ) u_drained_sync (
    .clk   (clk_core_gated),
    .rst_n (rst_core_sync_n),
    .d     (drained_level),
    .q     (core_drained)
  );

  // --------------------------------------------------------------------------
  // Write issue
  // --------------------------------------------------------------------------

  logic       pass_open;
  logic       issue_open;
  logic       issue_valid;
  logic       issue_depart;
  logic       issue_free;
  logic       issue_load;
  logic       queued_valid;
  logic       queued_to_issue;
  logic       word_ok;
  logic       word_to_issue;
  logic       word_to_queue;
  logic       word_dropped;
  logic [2:0] pipe_count;
  logic [2:0] pipe_leave;
  logic [PTR_BITS-1:0] order_count;
  logic [PTR_BITS:0]   write_load;
  logic                owed_room;

  assign pass_open  = mem_link_up & ~discard;
  assign issue_open = pass_open & ~mem_quiesce;

  assign issue_valid  = mem_awvalid | mem_wvalid;
  assign issue_depart = issue_valid & (~mem_awvalid | mem_awready) & (~mem_wvalid | mem_wready);
  assign issue_free   = ~issue_valid | issue_depart;

  // The queued word is older than the captured one
  assign word_ok         = word_valid & ~word_addr_error;
  assign issue_load      = issue_free & issue_open & (queued_valid | word_ok);
  assign queued_to_issue = issue_load & queued_valid;
  assign word_to_issue   = issue_load & ~queued_valid;
  assign word_to_queue   = pass_open & word_ok & ~word_to_issue & (~queued_valid | queued_to_issue);
  assign word_dropped    = pass_open & word_valid & word_addr_error;
  assign word_take       = word_to_issue | word_to_queue | word_dropped;

  // Three words fit between the buffer read and the port: the capture
  // register, the queued word and the issue registers. The credit counts the
  // word leaving this cycle, so one word a cycle streams through.
  assign pipe_count  = {2'd0, word_pending} + {2'd0, word_valid} + {2'd0, issue_valid} + {2'd0, queued_valid};
  assign pipe_leave  = {2'd0, issue_depart} + {2'd0, word_dropped};
  assign write_load  = {1'b0, order_count} + {{PTR_BITS{1'b0}}, word_pending} + {{PTR_BITS{1'b0}}, word_valid};
  assign word_credit = issue_open & ((pipe_count - pipe_leave) < PIPE_LIMIT) & (write_load < LOAD_LIMIT) & owed_room;

  // Queued word
  logic        queued_clk;
  logic [63:0] queued_data;
  logic [31:3] queued_addr;
  logic [3:0]  queued_cache;
  logic [2:0]  queued_prot;
  logic [7:0]  queued_check;

  dob_icg u_queued_gate (
    .clk         (clk_mem_gated),
    .enable      (word_to_queue),
    .test_enable (scan_en),
    .gclk        (queued_clk)
  );

  always_ff @(posedge queued_clk) begin
    queued_data  <= word_data;
    queued_addr  <= word_addr;
    queued_cache <= word_cache;
    queued_prot  <= word_prot;
    queued_check <= word_check;
  end

  always_ff @(posedge clk_mem_gated or negedge mem_link_rst_n) begin
    if (!mem_link_rst_n) begin
      queued_valid <= 1'b0;
    end else if (word_to_queue) begin
      queued_valid <= 1'b1;
    end else if (queued_to_issue) begin
      queued_valid <= 1'b0;
    end
  end

  // Issue registers drive AW and W. A pair once presented always completes,
  // so they are cleared only by the memory reset.
  logic issue_clk;

  dob_icg u_issue_gate (
    .clk         (clk_mem_gated),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gclk        (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    mem_awaddr[31:3] <= queued_valid ? queued_addr : word_addr;
    mem_awcache      <= queued_valid ? queued_cache : word_cache;
    mem_awprot       <= queued_valid ? queued_prot : word_prot;
    mem_wdata        <= queued_valid ? queued_data : word_data;
    mem_wuser        <= queued_valid ? queued_check : word_check;
  end

  always_ff @(posedge clk_mem_gated or negedge rst_mem_sync_n) begin
    if (!rst_mem_sync_n) begin
      mem_awvalid <= 1'b0;
      mem_wvalid  <= 1'b0;
    end else if (issue_load) begin
      mem_awvalid <= 1'b1;
      mem_wvalid  <= 1'b1;
    end else begin
      if (mem_awready) begin
        mem_awvalid <= 1'b0;
      end
      if (mem_wready) begin
        mem_wvalid <= 1'b0;
      end
    end
  end

  assign mem_awaddr[2:0] = 3'b000;
  assign mem_awid        = 5'd0;
  assign mem_awlen       = 8'd0;
  assign mem_awsize      = 3'd3;
  assign mem_awburst     = 2'b01;
  assign mem_wstrb       = 8'hFF;
  assign mem_wlast       = 1'b1;

  // --------------------------------------------------------------------------
  // Write completion order
  // --------------------------------------------------------------------------

  // One entry per word taken from the write buffer, in buffer order:
  // [1] written poisoned, [0] dropped after an address parity error.
  logic [1:0]          order_entry [WRITE_LIMIT];
  logic [PTR_BITS-1:0] order_write;
  logic [PTR_BITS-1:0] order_read;
  logic                head_valid;
  logic                head_poisoned;
  logic                head_dropped;
  logic                complete;
  logic                cmp_space;

  assign order_count = order_write - order_read;
  assign head_valid  = order_count != '0;

  assign {head_poisoned, head_dropped} = order_entry[order_read[WRITE_LIMIT_LOG2-1:0]];

  always_ff @(posedge clk_mem_gated) begin
    if (word_take) begin
      order_entry[order_write[WRITE_LIMIT_LOG2-1:0]] <= {word_data_error & ~word_addr_error, word_addr_error};
    end
  end

  always_ff @(posedge clk_mem_gated or negedge mem_link_rst_n) begin
    if (!mem_link_rst_n) begin
      order_write <= '0;
      order_read  <= '0;
    end else begin
      order_write <= order_write + {{(PTR_BITS-1){1'b0}}, word_take};
      order_read  <= order_read + {{(PTR_BITS-1){1'b0}}, complete};
    end
  end

  // --------------------------------------------------------------------------
  // Completion credit
  // --------------------------------------------------------------------------

  // A word is read from the buffer only while its completion, and that of
  // every older word not yet taken by the core, is sure of a place in the
  // completion crossing or the B queue. BREADY can then stay high while the
  // core clock is stopped, so the memory domain always drains and can stop
  // on its own.
  logic [CMP_BITS-1:0]  cmp_used;
  logic [OWED_BITS-1:0] owed_count;

  assign owed_count = OWED_BITS'(write_load) + OWED_BITS'(cmp_used);
  assign owed_room  = owed_count < OWED_LIMIT;

  // --------------------------------------------------------------------------
  // Write responses
  // --------------------------------------------------------------------------

  logic       b_fire;
  logic       b_error;
  logic       b_push;
  logic       b_pop;
  logic [1:0] b_count;
  logic [1:0] b_count_after;
  logic [1:0] b_count_next;
  logic [1:0] b_queue;
  logic [PTR_BITS-1:0] writes_outstanding;
  logic [8:0] reads_outstanding;
  logic       idle_stop;
  logic [9:0] done_count;

  assign b_fire        = mem_bvalid & mem_bready;
  assign b_error       = (mem_bresp != 2'b00) | (mem_bid != 5'd0);
  assign b_push        = b_fire & ~discard;
  assign b_pop         = complete & ~head_dropped;
  assign b_count_after = b_count - {1'b0, b_pop};
  assign b_count_next  = b_count_after + {1'b0, b_push};

  // A dropped word completes in order without a response
  assign complete = pass_open & head_valid & cmp_space & (head_dropped | (b_count != 2'd0));

  always_ff @(posedge clk_mem_gated or negedge mem_link_rst_n) begin
    if (!mem_link_rst_n) begin
      b_count    <= 2'd0;
      b_queue    <= 2'b00;
      done_count <= 10'd0;
    end else begin
      b_count <= b_count_next;
      if (b_pop) begin
        b_queue[0] <= b_queue[1];
      end
      if (b_push) begin
        b_queue[b_count_after[0]] <= b_error;
      end
      done_count <= done_count + {9'd0, complete};
    end
  end

  // --------------------------------------------------------------------------
  // Outstanding counts, ready and idle
  // --------------------------------------------------------------------------

  logic r_fire;

  assign r_fire = mem_rvalid & mem_rready;

  always_ff @(posedge clk_mem_gated or negedge rst_mem_sync_n) begin
    if (!rst_mem_sync_n) begin
      writes_outstanding <= '0;
      reads_outstanding  <= 9'd0;
    end else begin
      writes_outstanding <= writes_outstanding + {{(PTR_BITS-1){1'b0}}, mem_awvalid & mem_awready} - {{(PTR_BITS-1){1'b0}}, b_fire};
      reads_outstanding  <= reads_outstanding + {8'd0, mem_arvalid & mem_arready} - {8'd0, r_fire & mem_rlast};
    end
  end

  assign mem_busy  = (writes_outstanding != '0) | (reads_outstanding != 9'd0) | issue_valid | mem_arvalid;
  assign idle_stop = mem_quiesce & ~mem_busy;

  always_ff @(posedge clk_mem_gated or negedge rst_mem_sync_n) begin
    if (!rst_mem_sync_n) begin
      mem_rready <= 1'b0;
      mem_bready <= 1'b0;
    end else begin
      mem_rready <= ~idle_stop;
      mem_bready <= ~idle_stop;
    end
  end

  assign mem_idle = idle_stop & ~mem_rready & ~mem_bready;

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  logic       ar_free;
  logic       ar_load;
  logic [9:0] wseq_gap;
  logic       wseq_wait;
  logic [8:0] req_beats;
  logic       ar_clk;

  // The request waits while fewer words than its count have completed. The
  // gap stays below 512 since at most 256 words are buffered.
  assign wseq_gap  = req_wseq - done_count;
  assign wseq_wait = (wseq_gap != 10'd0) & ~wseq_gap[9];
  assign req_beats = {1'b0, req_len} + 9'd1;
  assign ar_free   = ~mem_arvalid | mem_arready;
  assign ar_load   = issue_open & req_valid & ar_free & ~wseq_wait & (req_beats <= rbuf_free);

  assign req_take      = ar_load;
  assign reserve_valid = ar_load;
  assign reserve_beats = req_beats;

  dob_icg u_ar_gate (
    .clk         (clk_mem_gated),
    .enable      (ar_load),
    .test_enable (scan_en),
    .gclk        (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    mem_arid    <= req_id;
    mem_araddr  <= req_addr;
    mem_arlen   <= req_len;
    mem_arsize  <= req_size;
    mem_arburst <= req_burst;
    mem_arcache <= req_cache;
    mem_arprot  <= req_prot;
  end

  always_ff @(posedge clk_mem_gated or negedge rst_mem_sync_n) begin
    if (!rst_mem_sync_n) begin
      mem_arvalid <= 1'b0;
    end else if (ar_load) begin
      mem_arvalid <= 1'b1;
    end else if (mem_arready) begin
      mem_arvalid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic r_clk;

  dob_icg u_r_gate (
    .clk         (clk_mem_gated),
    .enable      (r_fire),
    .test_enable (scan_en),
    .gclk        (r_clk)
  );

  always_ff @(posedge r_clk) begin
    beat_id    <= mem_rid;
    beat_data  <= mem_rdata;
    beat_resp  <= mem_rresp;
    beat_last  <= mem_rlast;
    beat_check <= mem_ruser;
  end

  always_ff @(posedge clk_mem_gated or negedge mem_link_rst_n) begin
    if (!mem_link_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= r_fire & pass_open;
    end
  end

  // --------------------------------------------------------------------------
  // Completion crossing, memory side
  // --------------------------------------------------------------------------

  // [2] memory response error, [1:0] parity status
  logic [2:0]          cmp_entry [CMP_DEPTH];
  logic [CMP_BITS-1:0] cmp_write;
  logic [CMP_BITS-1:0] cmp_write_gray;
  logic [CMP_BITS-1:0] cmp_read;
  logic [CMP_BITS-1:0] cmp_read_gray;
  logic [CMP_BITS-1:0] cmp_read_gray_seen;
  logic [CMP_BITS-1:0] cmp_read_seen;
  logic [1:0]          complete_parity;
  logic                complete_resp;

  assign complete_parity = head_dropped ? 2'd3 : (head_poisoned ? 2'd2 : 2'd0);
  assign complete_resp   = ~head_dropped & b_queue[0];

  dob_sync #(
    .WIDTH (CMP_BITS)
  ) u_cmp_read_sync (
    .clk   (clk_mem_gated),
    .rst_n (mem_xclr_n),
    .d     (cmp_read_gray),
    .q     (cmp_read_gray_seen)
  );

  always_ff @(posedge clk_mem_gated or negedge mem_link_rst_n) begin
    if (!mem_link_rst_n) begin
      cmp_read_seen <= '0;
    end else begin
      cmp_read_seen <= from_gray(cmp_read_gray_seen);
    end
  end

  assign cmp_used  = cmp_write - cmp_read_seen;
  assign cmp_space = cmp_used != CMP_BITS'(CMP_DEPTH);

  always_ff @(posedge clk_mem_gated) begin
    if (complete) begin
      cmp_entry[cmp_write[CMP_DEPTH_LOG2-1:0]] <= {complete_resp, complete_parity};
    end
  end

  always_ff @(posedge clk_mem_gated or negedge mem_xclr_n) begin
    if (!mem_xclr_n) begin
      cmp_write      <= '0;
      cmp_write_gray <= '0;
    end else if (complete) begin
      cmp_write      <= cmp_write + CMP_BITS'(1);
      cmp_write_gray <= to_gray(cmp_write + CMP_BITS'(1));
    end
  end

  // --------------------------------------------------------------------------
  // Completion crossing, core side
  // --------------------------------------------------------------------------

  logic [CMP_BITS-1:0] cmp_write_gray_seen;
  logic                cmp_present;
  logic                cmp_pop;
  logic [CMP_BITS-1:0] cmp_read_next;
  logic                cmp_available;
  logic [2:0]          cmp_head;

  dob_sync #(
    .WIDTH (CMP_BITS)
  ) u_cmp_write_sync (
    .clk   (clk_core_gated),
    .rst_n (core_xclr_n),
    .d     (cmp_write_gray),
    .q     (cmp_write_gray_seen)
  );

  assign cmp_head      = cmp_entry[cmp_read[CMP_DEPTH_LOG2-1:0]];
  assign cmp_valid     = cmp_present & core_link_up;
  assign cmp_pop       = cmp_valid & cmp_ready;
  assign cmp_read_next = cmp_read + CMP_BITS'(cmp_pop);
  assign cmp_available = to_gray(cmp_read_next) != cmp_write_gray_seen;
  assign cmp_status    = (cmp_head[1:0] != 2'd0) ? cmp_head[1:0] : {1'b0, cmp_head[2]};

  always_ff @(posedge clk_core_gated or negedge core_xclr_n) begin
    if (!core_xclr_n) begin
      cmp_read      <= '0;
      cmp_read_gray <= '0;
    end else begin
      cmp_read      <= cmp_read_next;
      cmp_read_gray <= to_gray(cmp_read_next);
    end
  end

  // An entry once presented stays until taken. A new one is not presented
  // while the read side owes a response event.
  always_ff @(posedge clk_core_gated or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      cmp_present <= 1'b0;
    end else begin
      cmp_present <= (cmp_present & ~cmp_pop) | (cmp_available & ~wevt_hold);
    end
  end

  always_ff @(posedge clk_core_gated or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      wevt_parity <= 1'b0;
      wevt_resp   <= 1'b0;
    end else begin
      wevt_parity <= cmp_pop & (cmp_head[1:0] != 2'd0);
      wevt_resp   <= cmp_pop & cmp_head[2];
    end
  end

endmodule
