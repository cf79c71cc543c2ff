// ============================================================
// crossing_race_tb.sv  Core reset at a crossing FIFO push
// ============================================================

`timescale 1ns/1ps

module crossing_race_tb;

  localparam real CORE_PERIOD = 7.142;
  localparam real MEM_PERIOD  = 8.000;
  localparam real RESET_NS    = 80.0;
  localparam real SETUP_NS    = 0.25;
  localparam int  TRIALS      = 8;
  localparam int  AFTER_LIMIT = 3000;

  localparam bit [31:0] READ_BASE  = 32'h0010_0000;
  localparam bit [31:0] WRITE_BASE = 32'h0020_0000;

  // ------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------

  logic clk_core   = 1'b0;
  logic clk_mem    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mem_n  = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(1.313);
    forever #(MEM_PERIOD / 2.0) clk_mem = ~clk_mem;
  end

  // ------------------------------------------------------------
  // Replica ports, all three driven alike
  // ------------------------------------------------------------

  logic        awvalid;
  logic [3:0]  awid;
  logic [31:0] awaddr;
  logic [3:0]  awcache;
  logic        wvalid;
  logic [63:0] wdata;
  logic        arvalid;
  logic [3:0]  arid;
  logic [31:0] araddr;

  logic [2:0]       rep_awready;
  logic [2:0]       rep_wready;
  logic [2:0]       rep_bvalid;
  logic [2:0][3:0]  rep_bid;
  logic [2:0][1:0]  rep_bresp;
  logic [2:0]       rep_arready;
  logic [2:0]       rep_rvalid;
  logic [2:0][3:0]  rep_rid;
  logic [2:0][63:0] rep_rdata;
  logic [2:0][1:0]  rep_rresp;
  logic [2:0]       rep_rlast;

  // ------------------------------------------------------------
  // Memory port
  // ------------------------------------------------------------

  wire         mem_awvalid;
  wire  [4:0]  mem_awid;
  wire  [31:0] mem_awaddr;
  wire  [7:0]  mem_awlen;
  wire  [2:0]  mem_awsize;
  wire  [1:0]  mem_awburst;
  wire  [3:0]  mem_awcache;
  wire  [2:0]  mem_awprot;
  wire         mem_wvalid;
  wire  [63:0] mem_wdata;
  wire  [7:0]  mem_wstrb;
  wire         mem_wlast;
  wire  [7:0]  mem_wuser;
  logic        mem_bvalid = 1'b0;
  wire         mem_bready;
  wire         mem_arvalid;
  wire  [4:0]  mem_arid;
  wire  [31:0] mem_araddr;
  wire  [7:0]  mem_arlen;
  wire  [2:0]  mem_arsize;
  wire  [1:0]  mem_arburst;
  wire  [3:0]  mem_arcache;
  wire  [2:0]  mem_arprot;
  logic        mem_rvalid = 1'b0;
  wire         mem_rready;
  logic [4:0]  mem_rid    = 5'd0;
  logic        mem_rlast  = 1'b0;

  // ------------------------------------------------------------
  // Design
  // ------------------------------------------------------------

  sense_dob dut (
    .clk_core        (clk_core),
    .clk_mem         (clk_mem),
    .clk_scan        (1'b0),
    .rst_core_n      (rst_core_n),
    .rst_mem_n       (rst_mem_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (),
    .rep0_awvalid    (awvalid),
    .rep0_awready    (rep_awready[0]),
    .rep0_awid       (awid),
    .rep0_awaddr     (awaddr),
    .rep0_awlen      (8'd0),
    .rep0_awsize     (3'd3),
    .rep0_awburst    (2'b01),
    .rep0_awcache    (awcache),
    .rep0_awprot     (3'd0),
    .rep0_wvalid     (wvalid),
    .rep0_wready     (rep_wready[0]),
    .rep0_wdata      (wdata),
    .rep0_wstrb      (8'hFF),
    .rep0_wlast      (1'b1),
    .rep0_bvalid     (rep_bvalid[0]),
    .rep0_bready     (1'b1),
    .rep0_bid        (rep_bid[0]),
    .rep0_bresp      (rep_bresp[0]),
    .rep0_arvalid    (arvalid),
    .rep0_arready    (rep_arready[0]),
    .rep0_arid       (arid),
    .rep0_araddr     (araddr),
    .rep0_arlen      (8'd0),
    .rep0_arsize     (3'd3),
    .rep0_arburst    (2'b01),
    .rep0_arcache    (4'h3),
    .rep0_arprot     (3'd0),
    .rep0_rvalid     (rep_rvalid[0]),
    .rep0_rready     (1'b1),
    .rep0_rid        (rep_rid[0]),
    .rep0_rdata      (rep_rdata[0]),
    .rep0_rresp      (rep_rresp[0]),
    .rep0_rlast      (rep_rlast[0]),
    .rep1_awvalid    (awvalid),
    .rep1_awready    (rep_awready[1]),
    .rep1_awid       (awid),
    .rep1_awaddr     (awaddr),
    .rep1_awlen      (8'd0),
    .rep1_awsize     (3'd3),
    .rep1_awburst    (2'b01),
    .rep1_awcache    (awcache),
    .rep1_awprot     (3'd0),
    .rep1_wvalid     (wvalid),
    .rep1_wready     (rep_wready[1]),
    .rep1_wdata      (wdata),
    .rep1_wstrb      (8'hFF),
    .rep1_wlast      (1'b1),
    .rep1_bvalid     (rep_bvalid[1]),
    .rep1_bready     (1'b1),
    .rep1_bid        (rep_bid[1]),
    .rep1_bresp      (rep_bresp[1]),
    .rep1_arvalid    (arvalid),
    .rep1_arready    (rep_arready[1]),
    .rep1_arid       (arid),
    .rep1_araddr     (araddr),
    .rep1_arlen      (8'd0),
    .rep1_arsize     (3'd3),
    .rep1_arburst    (2'b01),
    .rep1_arcache    (4'h3),
    .rep1_arprot     (3'd0),
    .rep1_rvalid     (rep_rvalid[1]),
    .rep1_rready     (1'b1),
    .rep1_rid        (rep_rid[1]),
    .rep1_rdata      (rep_rdata[1]),
    .rep1_rresp      (rep_rresp[1]),
    .rep1_rlast      (rep_rlast[1]),
    .rep2_awvalid    (awvalid),
    .rep2_awready    (rep_awready[2]),
    .rep2_awid       (awid),
    .rep2_awaddr     (awaddr),
    .rep2_awlen      (8'd0),
    .rep2_awsize     (3'd3),
    .rep2_awburst    (2'b01),
    .rep2_awcache    (awcache),
    .rep2_awprot     (3'd0),
    .rep2_wvalid     (wvalid),
    .rep2_wready     (rep_wready[2]),
    .rep2_wdata      (wdata),
    .rep2_wstrb      (8'hFF),
    .rep2_wlast      (1'b1),
    .rep2_bvalid     (rep_bvalid[2]),
    .rep2_bready     (1'b1),
    .rep2_bid        (rep_bid[2]),
    .rep2_bresp      (rep_bresp[2]),
    .rep2_arvalid    (arvalid),
    .rep2_arready    (rep_arready[2]),
    .rep2_arid       (arid),
    .rep2_araddr     (araddr),
    .rep2_arlen      (8'd0),
    .rep2_arsize     (3'd3),
    .rep2_arburst    (2'b01),
    .rep2_arcache    (4'h3),
    .rep2_arprot     (3'd0),
    .rep2_rvalid     (rep_rvalid[2]),
    .rep2_rready     (1'b1),
    .rep2_rid        (rep_rid[2]),
    .rep2_rdata      (rep_rdata[2]),
    .rep2_rresp      (rep_rresp[2]),
    .rep2_rlast      (rep_rlast[2]),
    .mem_awvalid     (mem_awvalid),
    .mem_awready     (1'b1),
    .mem_awid        (mem_awid),
    .mem_awaddr      (mem_awaddr),
    .mem_awlen       (mem_awlen),
    .mem_awsize      (mem_awsize),
    .mem_awburst     (mem_awburst),
    .mem_awcache     (mem_awcache),
    .mem_awprot      (mem_awprot),
    .mem_wvalid      (mem_wvalid),
    .mem_wready      (1'b1),
    .mem_wdata       (mem_wdata),
    .mem_wstrb       (mem_wstrb),
    .mem_wlast       (mem_wlast),
    .mem_wuser       (mem_wuser),
    .mem_bvalid      (mem_bvalid),
    .mem_bready      (mem_bready),
    .mem_bid         (5'd0),
    .mem_bresp       (2'd0),
    .mem_arvalid     (mem_arvalid),
    .mem_arready     (1'b1),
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
    .mem_rdata       (64'd0),
    .mem_rresp       (2'd0),
    .mem_rlast       (mem_rlast),
    .mem_ruser       (8'd0),
    .csr_awvalid     (1'b0),
    .csr_awready     (),
    .csr_awaddr      (12'd0),
    .csr_wvalid      (1'b0),
    .csr_wready      (),
    .csr_wdata       (32'd0),
    .csr_wstrb       (4'h0),
    .csr_bvalid      (),
    .csr_bready      (1'b1),
    .csr_bresp       (),
    .csr_arvalid     (1'b0),
    .csr_arready     (),
    .csr_araddr      (12'd0),
    .csr_rvalid      (),
    .csr_rready      (1'b1),
    .csr_rdata       (),
    .csr_rresp       (),
    .csr_irq         (),
    .lock_resync_req (),
    .lock_resync_ack (3'b000),
    .stop_core_req   (1'b0),
    .stop_core_ack   (),
    .stop_mem_req    (1'b0),
    .stop_mem_ack    (),
    .cfg_phase       ()
  );

  // ------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------

  int errors;

  function automatic void fail(string text);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, text);
  endfunction

  // ------------------------------------------------------------
  // Replica drivers
  // ------------------------------------------------------------

  // Each request is presented on all three ports until its handshake,
  // which the drivers judge from the ready values seen mid-cycle.
  int reads_wanted;
  int reads_sent;
  int writes_wanted;
  int aw_sent;
  int w_sent;
  bit ar_taking;
  bit aw_taking;
  bit w_taking;

  function automatic bit [3:0] write_cache(int n);
    return n[0] ? 4'h7 : 4'h3;
  endfunction

  function automatic bit [63:0] write_data(int n);
    return {32'hA77A_0000 | 32'(n), 32'(n) ^ 32'h5A5A_5A5A};
  endfunction

  always @(negedge clk_core) begin
    arvalid   = rst_core_n && reads_sent < reads_wanted;
    arid      = 4'(reads_sent % 16);
    araddr    = READ_BASE + 32'(8 * reads_sent);
    awvalid   = rst_core_n && aw_sent < writes_wanted;
    awid      = 4'(aw_sent % 16);
    awaddr    = WRITE_BASE + 32'(8 * aw_sent);
    awcache   = write_cache(aw_sent);
    wvalid    = rst_core_n && w_sent < aw_sent;
    wdata     = write_data(w_sent);
    ar_taking = arvalid && rep_arready === 3'b111;
    aw_taking = awvalid && rep_awready === 3'b111;
    w_taking  = wvalid && rep_wready === 3'b111;
  end

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && ar_taking)
      reads_sent++;
    if (rst_core_n === 1'b1 && aw_taking)
      aw_sent++;
    if (rst_core_n === 1'b1 && w_taking)
      w_sent++;
    ar_taking = 1'b0;
    aw_taking = 1'b0;
    w_taking  = 1'b0;
  end

  // A core reset ends the open write, so its W is never presented.
  always @(negedge rst_core_n)
    w_sent = aw_sent;

  // ------------------------------------------------------------
  // Pushes that completed on the core side
  // ------------------------------------------------------------

  typedef struct packed {
    logic [4:0]  id;
    logic [31:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [3:0]  cache;
    logic [2:0]  prot;
  } request_t;

  typedef struct {
    request_t request;
    realtime  pushed;
  } pushed_t;

  pushed_t  pushed  [$];
  request_t taken   [$];
  int       pushes;
  int       attr_pushes;
  bit       forcing;
  realtime  last_reset;

  always @(posedge clk_core)
    if (dut.u_req_cdc.push === 1'b1 && !forcing) begin
      pushed.push_back('{request: '{dut.u_req_cdc.rq_id, dut.u_req_cdc.rq_addr, dut.u_req_cdc.rq_len,
                                    dut.u_req_cdc.rq_size, dut.u_req_cdc.rq_burst, dut.u_req_cdc.rq_cache,
                                    dut.u_req_cdc.rq_prot},
                         pushed: $realtime});
      pushes++;
    end

  always @(posedge clk_core)
    if (dut.u_wbuf.attr_push === 1'b1 && !forcing)
      attr_pushes++;

  // Whether the last core edge pushed, for trials that need a whole entry
  // pushed in the cycle before the reset
  bit request_pushed_last;
  bit attr_pushed_last;
  bit follows_push;

  always @(posedge clk_core) begin
    request_pushed_last = dut.u_req_cdc.push === 1'b1;
    attr_pushed_last    = dut.u_wbuf.attr_push === 1'b1;
  end

  // ------------------------------------------------------------
  // Memory port: reads
  // ------------------------------------------------------------

  // Every AR must be a request pushed whole, each once and in push order.
  // Requests pushed before a core reset may be dropped, never those after.
  function automatic string show(request_t request);
    return $sformatf("ARID %0d ARADDR %08h ARLEN %0d ARSIZE %0d ARBURST %0d", request.id, request.addr,
                     request.len, request.size, request.burst);
  endfunction

  int       ars_after_reset;
  int       published_late;
  int       r_beats [$];
  bit [4:0] r_ids   [$];
  int       r_delay;

  always @(posedge clk_mem) begin
    request_t request;
    int       found;
    bit       repeated;
    if (rst_mem_n === 1'b1 && mem_arvalid === 1'b1) begin
      request = '{mem_arid, mem_araddr, mem_arlen, mem_arsize, mem_arburst, mem_arcache, mem_arprot};
      found   = -1;
      foreach (pushed[k])
        if (pushed[k].request === request) begin
          found = k;
          break;
        end
      if (found < 0) begin
        repeated = 1'b0;
        foreach (taken[k])
          repeated |= taken[k] === request;
        fail($sformatf("memory port presented %s, %s", show(request),
                       repeated ? "a request that it had presented before" : "which matches no request pushed whole"));
      end else begin
        for (int k = 0; k < found; k++)
          if (pushed[k].pushed > last_reset)
            fail($sformatf("memory port presented %s ahead of %s, pushed before it", show(request),
                           show(pushed[k].request)));
        if (pushed[found].pushed < last_reset && $realtime > last_reset)
          published_late++;
        repeat (found + 1)
          void'(pushed.pop_front());
        taken.push_back(request);
      end
      if (!$isunknown({mem_arid, mem_arlen})) begin
        r_beats.push_back(int'(mem_arlen) + 1);
        r_ids.push_back(mem_arid);
      end
      if (rst_core_n === 1'b1 && $realtime > last_reset + RESET_NS)
        ars_after_reset++;
    end
  end

  // One clean zero word a beat, four cycles after the AR
  always @(posedge clk_mem) begin
    if (rst_mem_n !== 1'b1) begin
      mem_rvalid = 1'b0;
      r_beats.delete();
      r_ids.delete();
    end else begin
      if (mem_rvalid && mem_rready === 1'b1) begin
        r_beats[0]--;
        if (r_beats[0] == 0) begin
          void'(r_beats.pop_front());
          void'(r_ids.pop_front());
        end
        mem_rvalid = 1'b0;
      end
      if (!mem_rvalid && r_beats.size() > 0) begin
        if (r_delay < 4)
          r_delay++;
        else begin
          mem_rvalid = 1'b1;
          mem_rid    = r_ids[0];
          mem_rlast  = r_beats[0] == 1;
        end
      end else
        r_delay = 0;
    end
  end

  // ------------------------------------------------------------
  // Memory port: writes
  // ------------------------------------------------------------

  // Every memory write must carry its own write's attributes and data,
  // once, and only for a write that the replicas issued.
  bit [31:0] aw_queue [$];
  bit [3:0]  aw_cache [$];
  bit [2:0]  aw_prot  [$];
  bit [63:0] w_queue  [$];
  bit        written  [int];
  int        b_owed;
  int        writes_after_reset;

  always @(posedge clk_mem) begin
    bit [31:0] address;
    bit [63:0] data;
    int        n;
    if (rst_mem_n === 1'b1) begin
      if (mem_awvalid === 1'b1) begin
        aw_queue.push_back(mem_awaddr);
        aw_cache.push_back(mem_awcache);
        aw_prot.push_back(mem_awprot);
      end
      if (mem_wvalid === 1'b1)
        w_queue.push_back(mem_wdata);
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        address = aw_queue.pop_front();
        data    = w_queue.pop_front();
        n       = int'((address - WRITE_BASE) >> 3);
        if (address < WRITE_BASE || n >= aw_sent)
          fail($sformatf("memory write to %08h, which no replica wrote", address));
        else begin
          if (written.exists(n))
            fail($sformatf("memory write to %08h a second time", address));
          if (aw_cache[0] !== write_cache(n) || aw_prot[0] !== 3'd0)
            fail($sformatf("memory write to %08h with AWCACHE %0h AWPROT %0d, its write has %0h and 0", address,
                           aw_cache[0], aw_prot[0], write_cache(n)));
          if (data !== write_data(n))
            fail($sformatf("memory write to %08h with %016h, its write has %016h", address, data, write_data(n)));
        end
        written[n] = 1'b1;
        void'(aw_cache.pop_front());
        void'(aw_prot.pop_front());
        b_owed++;
        if (rst_core_n === 1'b1 && $realtime > last_reset + RESET_NS)
          writes_after_reset++;
      end
      if (mem_bvalid && mem_bready === 1'b1) begin
        mem_bvalid = 1'b0;
        b_owed--;
      end
      if (!mem_bvalid && b_owed > 0)
        mem_bvalid = 1'b1;
    end
  end

  // ------------------------------------------------------------
  // Forces on one clock gate of each FIFO
  // ------------------------------------------------------------

  // The race that a real reset can cause, where the gate of the entry
  // and the pointer take different values of the push, is set up by
  // forcing them apart for one edge.
  int   force_index;
  event request_gate_off;
  event request_gate_on;
  event attr_gate_off;
  event attr_gate_on;

  for (genvar n = 0; n < 8; n++) begin : g_request_force
    always @(request_gate_off)
      if (force_index == n)
        force dut.u_req_cdc.g_entry[n].u_entry_gate.enable = 1'b0;
    always @(request_gate_on)
      if (force_index == n)
        release dut.u_req_cdc.g_entry[n].u_entry_gate.enable;
  end

  for (genvar n = 0; n < 4; n++) begin : g_attr_force
    always @(attr_gate_off)
      if (force_index == n)
        force dut.u_wbuf.g_attr[n].u_entry_gate.enable = 1'b0;
    always @(attr_gate_on)
      if (force_index == n)
        release dut.u_wbuf.g_attr[n].u_entry_gate.enable;
  end

  // ------------------------------------------------------------
  // Trials
  // ------------------------------------------------------------

  // +unforced runs the same resets without the forces, as a control.
  // +attribute runs the trials on the write buffer's attribute FIFO in
  // place of the request FIFO. +after asserts the reset just after the
  // forced edge, at which a FIFO that publishes a cycle after the write
  // still steps its pointer for the whole entry pushed in the cycle
  // before. That entry may then reach the memory port once.
  bit unforced;
  bit attribute;
  bit after;

  initial begin
    unforced  = $test$plusargs("unforced");
    attribute = $test$plusargs("attribute");
    after     = $test$plusargs("after");
  end

  // The entry that a push writes, found by its enabled gate, since the
  // pointer that selects it differs between the FIFO's forms
  function automatic int request_entry_written();
    if (dut.u_req_cdc.g_entry[0].u_entry_gate.enable === 1'b1) return 0;
    if (dut.u_req_cdc.g_entry[1].u_entry_gate.enable === 1'b1) return 1;
    if (dut.u_req_cdc.g_entry[2].u_entry_gate.enable === 1'b1) return 2;
    if (dut.u_req_cdc.g_entry[3].u_entry_gate.enable === 1'b1) return 3;
    if (dut.u_req_cdc.g_entry[4].u_entry_gate.enable === 1'b1) return 4;
    if (dut.u_req_cdc.g_entry[5].u_entry_gate.enable === 1'b1) return 5;
    if (dut.u_req_cdc.g_entry[6].u_entry_gate.enable === 1'b1) return 6;
    if (dut.u_req_cdc.g_entry[7].u_entry_gate.enable === 1'b1) return 7;
    return -1;
  endfunction

  function automatic int attribute_entry_written();
    if (dut.u_wbuf.g_attr[0].u_entry_gate.enable === 1'b1) return 0;
    if (dut.u_wbuf.g_attr[1].u_entry_gate.enable === 1'b1) return 1;
    if (dut.u_wbuf.g_attr[2].u_entry_gate.enable === 1'b1) return 2;
    if (dut.u_wbuf.g_attr[3].u_entry_gate.enable === 1'b1) return 3;
    return -1;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // The reset falls SETUP_NS before the push edge, or SETUP_NS after it
  // with +after, and is held RESET_NS. With +after a push that follows a
  // push is preferred for 24 core cycles, then any push is taken, since
  // a FIFO that publishes with the write never pushes twice in a row.
  task automatic reset_at_push_edge(bit attribute, output int index);
    int  waited;
    bit  push_now;
    bit  push_last;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      push_now  = attribute ? dut.u_wbuf.attr_push === 1'b1 : dut.u_req_cdc.push === 1'b1;
      push_last = attribute ? attr_pushed_last : request_pushed_last;
    end while ((!push_now || (after && !push_last && waited < 24)) && waited < AFTER_LIMIT);
    follows_push = push_last;
    if (!push_now) begin
      fail($sformatf("no push in %0d core cycles to reset at", AFTER_LIMIT));
      index = -1;
      return;
    end
    index = attribute ? attribute_entry_written() : request_entry_written();
    if (index < 0)
      fail("no entry gate enabled at a push");
    force_index = index;
    forcing     = !unforced;
    if (unforced) begin
      if (after) begin
        @(posedge clk_core);
        #(SETUP_NS);
      end else
        #(CORE_PERIOD / 2.0 - SETUP_NS);
      rst_core_n = 1'b0;
      last_reset = $realtime;
      #(RESET_NS);
      rst_core_n = 1'b1;
      return;
    end
    if (attribute) begin
      -> attr_gate_off;
      force dut.u_wbuf.attr_push = 1'b1;
    end else begin
      -> request_gate_off;
      force dut.u_req_cdc.push = 1'b1;
    end
    if (after) begin
      @(posedge clk_core);
      #(SETUP_NS);
    end else
      #(CORE_PERIOD / 2.0 - SETUP_NS);
    rst_core_n = 1'b0;
    last_reset = $realtime;
    if (!after)
      @(posedge clk_core);
    #(0.5);
    if (attribute) begin
      release dut.u_wbuf.attr_push;
      -> attr_gate_on;
    end else begin
      release dut.u_req_cdc.push;
      -> request_gate_on;
    end
    forcing = 1'b0;
    #(RESET_NS - SETUP_NS - 0.5);
    rst_core_n = 1'b1;
  endtask

  task automatic request_trial(int trial);
    int start;
    int index;
    int waited;
    bit from_idle;
    start        = pushes;
    reads_wanted = reads_sent + 40;
    waited       = 0;

    // With +after, even trials reset at the second push from idle, so that
    // the entry written at the reset is the next one but one that the
    // memory side reads. In traffic it can sit behind older entries until
    // the memory side is isolated. Other trials reset after nine pushes.
    from_idle = after && trial % 2 == 0;
    while (!from_idle && pushes < start + 9 && waited < AFTER_LIMIT) begin
      wait_core(1);
      waited++;
    end
    if (!from_idle && pushes < start + 9) begin
      fail($sformatf("request trial %0d: %0d reads pushed in %0d core cycles", trial, pushes - start, waited));
      return;
    end
    reset_at_push_edge(1'b0, index);
    if (index < 0)
      return;
    ars_after_reset = 0;
    reads_wanted    = reads_sent + 6;
    waited          = 0;
    while (ars_after_reset < 6 && waited < AFTER_LIMIT) begin
      wait_core(1);
      waited++;
    end
    $display("[%0.3f ns] request trial %0d: reset at the push of entry %0d%s%s, %0d reads presented after it",
             $realtime, trial, index, from_idle ? " from idle" : "",
             follows_push ? ", the edge after another push" : "", ars_after_reset);
    if (ars_after_reset < 6)
      fail($sformatf("request trial %0d: %0d of 6 reads presented on the memory port in %0d core cycles after the reset",
                     trial, ars_after_reset, AFTER_LIMIT));
    wait_core(40);
  endtask

  task automatic attribute_trial(int trial);
    int start;
    int index;
    int waited;
    start         = attr_pushes;
    writes_wanted = aw_sent + 40;
    waited        = 0;
    while (attr_pushes < start + 5 && waited < AFTER_LIMIT) begin
      wait_core(1);
      waited++;
    end
    if (attr_pushes < start + 5) begin
      fail($sformatf("attribute trial %0d: %0d attribute changes pushed in %0d core cycles", trial,
                     attr_pushes - start, waited));
      return;
    end
    reset_at_push_edge(1'b1, index);
    if (index < 0)
      return;
    writes_after_reset = 0;
    writes_wanted      = aw_sent + 6;
    waited             = 0;
    while (writes_after_reset < 6 && waited < AFTER_LIMIT) begin
      wait_core(1);
      waited++;
    end
    $display("[%0.3f ns] attribute trial %0d: reset at the push of entry %0d%s, %0d words written after it",
             $realtime, trial, index, follows_push ? ", the edge after another push" : "", writes_after_reset);
    if (writes_after_reset < 6)
      fail($sformatf("attribute trial %0d: %0d of 6 writes reached the memory port in %0d core cycles after the reset",
                     trial, writes_after_reset, AFTER_LIMIT));
    wait_core(40);
  endtask

  initial begin
    last_reset = 0.0;
    #(122.0);
    rst_mem_n = 1'b1;
    #(30.0);
    rst_core_n = 1'b1;
    wait_core(12);

    if (attribute)
      for (int trial = 0; trial < TRIALS; trial++)
        attribute_trial(trial);
    else
      for (int trial = 0; trial < TRIALS; trial++)
        request_trial(trial);

    $display("SUMMARY %0d %s trials%s%s, %0d reads presented, %0d of them pushed before a reset and presented after it, %0d words written, %0d errors",
             TRIALS, attribute ? "attribute" : "request", unforced ? " without forces" : "",
             after ? " with the reset after the edge" : "", taken.size(), published_late, written.num(), errors);
    if (errors == 0)
      $display("RACE PASS");
    else
      $display("RACE FAIL");
    $finish;
  end

  initial begin
    #(2_000_000.0);
    fail("watchdog: run still going after 2 ms");
    $display("RACE FAIL");
    $finish;
  end

endmodule
