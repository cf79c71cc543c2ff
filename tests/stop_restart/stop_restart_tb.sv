// ============================================================
// stop_restart_tb.sv  Stop-restart testbench of Sense-DOB
// ============================================================

`timescale 1ns/1ps

module stop_restart_tb;

  import dob_model_pkg::*;
  import dob_tb_pkg::*;
  import dob_pulse_pkg::*;
  import stop_restart_pkg::*;

  // ------------------------------------------------------------
  // Clocks, resets and test inputs
  // ------------------------------------------------------------

  logic        clk_core      = 1'b0;
  logic        clk_mem       = 1'b0;
  logic        clk_scan      = 1'b0;
  wire         rst_core_n;
  wire         rst_mem_n;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [15:0] scan_in       = 16'h0000;
  wire  [15:0] scan_out;
  wire         stop_core_req;
  wire         stop_mem_req;
  wire         stop_core_ack;
  wire         stop_mem_ack;
  wire         cfg_phase;
  wire  [2:0]  lock_resync_req;
  wire  [2:0]  lock_resync_ack;

  real         core_period   = 7.142;
  real         mem_period    = 8.000;
  real         mem_offset    = 1.313;

  // ------------------------------------------------------------
  // Replica ports
  // ------------------------------------------------------------

  logic [2:0]       rep_awvalid;
  logic [2:0]       rep_awready;
  logic [2:0][3:0]  rep_awid;
  logic [2:0][31:0] rep_awaddr;
  logic [2:0][7:0]  rep_awlen;
  logic [2:0][2:0]  rep_awsize;
  logic [2:0][1:0]  rep_awburst;
  logic [2:0][3:0]  rep_awcache;
  logic [2:0][2:0]  rep_awprot;
  logic [2:0]       rep_wvalid;
  logic [2:0]       rep_wready;
  logic [2:0][63:0] rep_wdata;
  logic [2:0][7:0]  rep_wstrb;
  logic [2:0]       rep_wlast;
  logic [2:0]       rep_bvalid;
  logic [2:0]       rep_bready;
  logic [2:0][3:0]  rep_bid;
  logic [2:0][1:0]  rep_bresp;
  logic [2:0]       rep_arvalid;
  logic [2:0]       rep_arready;
  logic [2:0][3:0]  rep_arid;
  logic [2:0][31:0] rep_araddr;
  logic [2:0][7:0]  rep_arlen;
  logic [2:0][2:0]  rep_arsize;
  logic [2:0][1:0]  rep_arburst;
  logic [2:0][3:0]  rep_arcache;
  logic [2:0][2:0]  rep_arprot;
  logic [2:0]       rep_rvalid;
  logic [2:0]       rep_rready;
  logic [2:0][3:0]  rep_rid;
  logic [2:0][63:0] rep_rdata;
  logic [2:0][1:0]  rep_rresp;
  logic [2:0]       rep_rlast;

  // ------------------------------------------------------------
  // Memory and configuration ports
  // ------------------------------------------------------------

  wire         mem_awvalid;
  logic        mem_awready;
  wire  [4:0]  mem_awid;
  wire  [31:0] mem_awaddr;
  wire  [7:0]  mem_awlen;
  wire  [2:0]  mem_awsize;
  wire  [1:0]  mem_awburst;
  wire  [3:0]  mem_awcache;
  wire  [2:0]  mem_awprot;
  wire         mem_wvalid;
  logic        mem_wready;
  wire  [63:0] mem_wdata;
  wire  [7:0]  mem_wstrb;
  wire         mem_wlast;
  wire  [7:0]  mem_wuser;
  logic        mem_bvalid;
  wire         mem_bready;
  logic [4:0]  mem_bid;
  logic [1:0]  mem_bresp;
  wire         mem_arvalid;
  logic        mem_arready;
  wire  [4:0]  mem_arid;
  wire  [31:0] mem_araddr;
  wire  [7:0]  mem_arlen;
  wire  [2:0]  mem_arsize;
  wire  [1:0]  mem_arburst;
  wire  [3:0]  mem_arcache;
  wire  [2:0]  mem_arprot;
  logic        mem_rvalid;
  wire         mem_rready;
  logic [4:0]  mem_rid;
  logic [63:0] mem_rdata;
  logic [1:0]  mem_rresp;
  logic        mem_rlast;
  logic [7:0]  mem_ruser;

  logic        csr_awvalid;
  wire         csr_awready;
  logic [11:0] csr_awaddr;
  logic        csr_wvalid;
  wire         csr_wready;
  logic [31:0] csr_wdata;
  logic [3:0]  csr_wstrb;
  wire         csr_bvalid;
  logic        csr_bready;
  wire  [1:0]  csr_bresp;
  logic        csr_arvalid;
  wire         csr_arready;
  logic [11:0] csr_araddr;
  wire         csr_rvalid;
  logic        csr_rready;
  wire  [31:0] csr_rdata;
  wire  [1:0]  csr_rresp;
  wire         csr_irq;

  // ------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------

  sense_dob dut (
    .clk_core       (clk_core),
    .clk_mem        (clk_mem),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_mem_n      (rst_mem_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rep0_awvalid  (rep_awvalid[0]),
    .rep0_awready  (rep_awready[0]),
    .rep0_awid     (rep_awid[0]),
    .rep0_awaddr   (rep_awaddr[0]),
    .rep0_awlen    (rep_awlen[0]),
    .rep0_awsize   (rep_awsize[0]),
    .rep0_awburst  (rep_awburst[0]),
    .rep0_awcache  (rep_awcache[0]),
    .rep0_awprot   (rep_awprot[0]),
    .rep0_wvalid   (rep_wvalid[0]),
    .rep0_wready   (rep_wready[0]),
    .rep0_wdata    (rep_wdata[0]),
    .rep0_wstrb    (rep_wstrb[0]),
    .rep0_wlast    (rep_wlast[0]),
    .rep0_bvalid   (rep_bvalid[0]),
    .rep0_bready   (rep_bready[0]),
    .rep0_bid      (rep_bid[0]),
    .rep0_bresp    (rep_bresp[0]),
    .rep0_arvalid  (rep_arvalid[0]),
    .rep0_arready  (rep_arready[0]),
    .rep0_arid     (rep_arid[0]),
    .rep0_araddr   (rep_araddr[0]),
    .rep0_arlen    (rep_arlen[0]),
    .rep0_arsize   (rep_arsize[0]),
    .rep0_arburst  (rep_arburst[0]),
    .rep0_arcache  (rep_arcache[0]),
    .rep0_arprot   (rep_arprot[0]),
    .rep0_rvalid   (rep_rvalid[0]),
    .rep0_rready   (rep_rready[0]),
    .rep0_rid      (rep_rid[0]),
    .rep0_rdata    (rep_rdata[0]),
    .rep0_rresp    (rep_rresp[0]),
    .rep0_rlast    (rep_rlast[0]),
    .rep1_awvalid  (rep_awvalid[1]),
    .rep1_awready  (rep_awready[1]),
    .rep1_awid     (rep_awid[1]),
    .rep1_awaddr   (rep_awaddr[1]),
    .rep1_awlen    (rep_awlen[1]),
    .rep1_awsize   (rep_awsize[1]),
    .rep1_awburst  (rep_awburst[1]),
    .rep1_awcache  (rep_awcache[1]),
    .rep1_awprot   (rep_awprot[1]),
    .rep1_wvalid   (rep_wvalid[1]),
    .rep1_wready   (rep_wready[1]),
    .rep1_wdata    (rep_wdata[1]),
    .rep1_wstrb    (rep_wstrb[1]),
    .rep1_wlast    (rep_wlast[1]),
    .rep1_bvalid   (rep_bvalid[1]),
    .rep1_bready   (rep_bready[1]),
    .rep1_bid      (rep_bid[1]),
    .rep1_bresp    (rep_bresp[1]),
    .rep1_arvalid  (rep_arvalid[1]),
    .rep1_arready  (rep_arready[1]),
    .rep1_arid     (rep_arid[1]),
    .rep1_araddr   (rep_araddr[1]),
    .rep1_arlen    (rep_arlen[1]),
    .rep1_arsize   (rep_arsize[1]),
    .rep1_arburst  (rep_arburst[1]),
    .rep1_arcache  (rep_arcache[1]),
    .rep1_arprot   (rep_arprot[1]),
    .rep1_rvalid   (rep_rvalid[1]),
    .rep1_rready   (rep_rready[1]),
    .rep1_rid      (rep_rid[1]),
    .rep1_rdata    (rep_rdata[1]),
    .rep1_rresp    (rep_rresp[1]),
    .rep1_rlast    (rep_rlast[1]),
    .rep2_awvalid  (rep_awvalid[2]),
    .rep2_awready  (rep_awready[2]),
    .rep2_awid     (rep_awid[2]),
    .rep2_awaddr   (rep_awaddr[2]),
    .rep2_awlen    (rep_awlen[2]),
    .rep2_awsize   (rep_awsize[2]),
    .rep2_awburst  (rep_awburst[2]),
    .rep2_awcache  (rep_awcache[2]),
    .rep2_awprot   (rep_awprot[2]),
    .rep2_wvalid   (rep_wvalid[2]),
    .rep2_wready   (rep_wready[2]),
    .rep2_wdata    (rep_wdata[2]),
    .rep2_wstrb    (rep_wstrb[2]),
    .rep2_wlast    (rep_wlast[2]),
    .rep2_bvalid   (rep_bvalid[2]),
    .rep2_bready   (rep_bready[2]),
    .rep2_bid      (rep_bid[2]),
    .rep2_bresp    (rep_bresp[2]),
    .rep2_arvalid  (rep_arvalid[2]),
    .rep2_arready  (rep_arready[2]),
    .rep2_arid     (rep_arid[2]),
    .rep2_araddr   (rep_araddr[2]),
    .rep2_arlen    (rep_arlen[2]),
    .rep2_arsize   (rep_arsize[2]),
    .rep2_arburst  (rep_arburst[2]),
    .rep2_arcache  (rep_arcache[2]),
    .rep2_arprot   (rep_arprot[2]),
    .rep2_rvalid   (rep_rvalid[2]),
    .rep2_rready   (rep_rready[2]),
    .rep2_rid      (rep_rid[2]),
    .rep2_rdata    (rep_rdata[2]),
    .rep2_rresp    (rep_rresp[2]),
    .rep2_rlast    (rep_rlast[2]),
    .mem_awvalid    (mem_awvalid),
    .mem_awready    (mem_awready),
    .mem_awid       (mem_awid),
    .mem_awaddr     (mem_awaddr),
    .mem_awlen      (mem_awlen),
    .mem_awsize     (mem_awsize),
    .mem_awburst    (mem_awburst),
    .mem_awcache    (mem_awcache),
    .mem_awprot     (mem_awprot),
    .mem_wvalid     (mem_wvalid),
    .mem_wready     (mem_wready),
    .mem_wdata      (mem_wdata),
    .mem_wstrb      (mem_wstrb),
    .mem_wlast      (mem_wlast),
    .mem_wuser      (mem_wuser),
    .mem_bvalid     (mem_bvalid),
    .mem_bready     (mem_bready),
    .mem_bid        (mem_bid),
    .mem_bresp      (mem_bresp),
    .mem_arvalid    (mem_arvalid),
    .mem_arready    (mem_arready),
    .mem_arid       (mem_arid),
    .mem_araddr     (mem_araddr),
    .mem_arlen      (mem_arlen),
    .mem_arsize     (mem_arsize),
    .mem_arburst    (mem_arburst),
    .mem_arcache    (mem_arcache),
    .mem_arprot     (mem_arprot),
    .mem_rvalid     (mem_rvalid),
    .mem_rready     (mem_rready),
    .mem_rid        (mem_rid),
    .mem_rdata      (mem_rdata),
    .mem_rresp      (mem_rresp),
    .mem_rlast      (mem_rlast),
    .mem_ruser      (mem_ruser),
    .csr_awvalid    (csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_awaddr     (csr_awaddr),
    .csr_wvalid     (csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_bresp      (csr_bresp),
    .csr_arvalid    (csr_arvalid),
    .csr_arready    (csr_arready),
    .csr_araddr     (csr_araddr),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .csr_irq        (csr_irq),
    .lock_resync_req(lock_resync_req),
    .lock_resync_ack(lock_resync_ack),
    .stop_core_req  (stop_core_req),
    .stop_core_ack  (stop_core_ack),
    .stop_mem_req   (stop_mem_req),
    .stop_mem_ack   (stop_mem_ack),
    .cfg_phase      (cfg_phase)
  );

  // ------------------------------------------------------------
  // Agents
  // ------------------------------------------------------------

  dob_rep_agent u_replicas (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_mem_n      (rst_mem_n),
    .stop_core_ack  (stop_core_ack),
    .awvalid  (rep_awvalid),
    .awready  (rep_awready),
    .awid     (rep_awid),
    .awaddr   (rep_awaddr),
    .awlen    (rep_awlen),
    .awsize   (rep_awsize),
    .awburst  (rep_awburst),
    .awcache  (rep_awcache),
    .awprot   (rep_awprot),
    .wvalid   (rep_wvalid),
    .wready   (rep_wready),
    .wdata    (rep_wdata),
    .wstrb    (rep_wstrb),
    .wlast    (rep_wlast),
    .bvalid   (rep_bvalid),
    .bready   (rep_bready),
    .bid      (rep_bid),
    .bresp    (rep_bresp),
    .arvalid  (rep_arvalid),
    .arready  (rep_arready),
    .arid     (rep_arid),
    .araddr   (rep_araddr),
    .arlen    (rep_arlen),
    .arsize   (rep_arsize),
    .arburst  (rep_arburst),
    .arcache  (rep_arcache),
    .arprot   (rep_arprot),
    .rvalid   (rep_rvalid),
    .rready   (rep_rready),
    .rid      (rep_rid),
    .rdata    (rep_rdata),
    .rresp    (rep_rresp),
    .rlast    (rep_rlast),
    .lock_resync_req(lock_resync_req),
    .lock_resync_ack(lock_resync_ack)
  );

  dob_mem_agent u_memory (
    .clk_mem        (clk_mem),
    .rst_mem_n      (rst_mem_n),
    .rst_core_n     (rst_core_n),
    .stop_mem_ack   (stop_mem_ack),
    .awvalid        (mem_awvalid),
    .awready        (mem_awready),
    .awid           (mem_awid),
    .awaddr         (mem_awaddr),
    .awlen          (mem_awlen),
    .awsize         (mem_awsize),
    .awburst        (mem_awburst),
    .awcache        (mem_awcache),
    .awprot         (mem_awprot),
    .wvalid         (mem_wvalid),
    .wready         (mem_wready),
    .wdata          (mem_wdata),
    .wstrb          (mem_wstrb),
    .wlast          (mem_wlast),
    .wuser          (mem_wuser),
    .bvalid         (mem_bvalid),
    .bready         (mem_bready),
    .bid            (mem_bid),
    .bresp          (mem_bresp),
    .arvalid        (mem_arvalid),
    .arready        (mem_arready),
    .arid           (mem_arid),
    .araddr         (mem_araddr),
    .arlen          (mem_arlen),
    .arsize         (mem_arsize),
    .arburst        (mem_arburst),
    .arcache        (mem_arcache),
    .arprot         (mem_arprot),
    .rvalid         (mem_rvalid),
    .rready         (mem_rready),
    .rid            (mem_rid),
    .rdata          (mem_rdata),
    .rresp          (mem_rresp),
    .rlast          (mem_rlast),
    .ruser          (mem_ruser)
  );

  dob_csr_agent u_config (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .cfg_phase      (cfg_phase),
    .stop_core_ack  (stop_core_ack),
    .csr_awvalid    (csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_awaddr     (csr_awaddr),
    .csr_wvalid     (csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_bresp      (csr_bresp),
    .csr_arvalid    (csr_arvalid),
    .csr_arready    (csr_arready),
    .csr_araddr     (csr_araddr),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .csr_irq        (csr_irq)
  );

  // ------------------------------------------------------------
  // Clocks and watchdog
  // ------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.142;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(mem_offset);
    forever #(mem_period / 2.0) clk_mem = ~clk_mem;
  end

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  always @(posedge clk_core)
    if (error_count >= error_limit) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end

  // Acknowledges rise only on request.
  bit last_core_ack;
  bit last_mem_ack;
  always @(negedge clk_core) begin
    if (checks_on && rst_core_n && stop_core_ack === 1'b1 && !last_core_ack && stop_core_req !== 1'b1)
      fail("stop_core_ack rose without stop_core_req");
    if (checks_on && rst_core_n && $isunknown({stop_core_ack, lock_resync_req}))
      fail("stop_core_ack or lock_resync_req unknown");
    last_core_ack = stop_core_ack === 1'b1;
  end
  always @(negedge clk_mem) begin
    if (checks_on && rst_mem_n && stop_mem_ack === 1'b1 && !last_mem_ack && stop_mem_req !== 1'b1)
      fail("stop_mem_ack rose without stop_mem_req");
    if (checks_on && rst_mem_n && $isunknown(stop_mem_ack))
      fail("stop_mem_ack unknown");
    last_mem_ack = stop_mem_ack === 1'b1;
  end

  // BREADY and RREADY stay high while no memory stop is requested, whatever
  // the core does. Eight cycles after each stop and reset are left for the
  // ready registers to reopen.
  int mem_open_cycles;
  always @(negedge clk_mem) begin
    if (rst_mem_n !== 1'b1 || stop_mem_req !== 1'b0 || stop_mem_ack !== 1'b0)
      mem_open_cycles = 0;
    else if (mem_open_cycles < 8)
      mem_open_cycles++;
    else if (checks_on) begin
      if (mem_bvalid === 1'b1 && mem_bready !== 1'b1)
        fail("mem_bready low with a B presented and no memory stop requested");
      if (mem_rvalid === 1'b1 && mem_rready !== 1'b1)
        fail("mem_rready low with an R beat presented and no memory stop requested");
    end
  end

  // ------------------------------------------------------------
  // Connection to the test sequences
  // ------------------------------------------------------------

  assign rst_core_n    = drive_rst_core_n;
  assign rst_mem_n     = drive_rst_mem_n;
  assign stop_core_req = drive_stop_core_req;
  assign stop_mem_req  = drive_stop_mem_req;

  always @(posedge clk_core)
    -> core_rise;
  always @(negedge clk_core)
    -> core_fall;
  always @(posedge clk_mem)
    -> mem_rise;

  // Copied on each change: the test sequences read these from class code,
  // which a combinational block does not count as a reader.
  always @(stop_core_ack)
    seen_stop_core_ack = stop_core_ack;
  always @(stop_mem_ack)
    seen_stop_mem_ack = stop_mem_ack;
  always @(csr_irq)
    seen_csr_irq = csr_irq;

  // ------------------------------------------------------------
  // Run
  // ------------------------------------------------------------

  initial begin
    stop_restart_run run;
    int              seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace_from_ns = -1.0;
    trace_to_ns   = -1.0;
    test_name     = "stop_restart";
    model         = new;
    rng           = new(64'(seed) * 64'h1000_0001 + 64'(test_name.len()));
    run           = new(64'(seed));

    // The watchdog ends the run past 40,000 core cycles.
    watchdog_ns = 40000.0 * core_period + 200.0;

    // Both resets asserted from a defined level, then released apart. The
    // outputs and clocks are judged only once this first reset has acted
    // everywhere.
    #(1.0);
    drive_rst_core_n = 1'b0;
    drive_rst_mem_n  = 1'b0;
    #(122.0);
    drive_rst_mem_n = 1'b1;
    #(30.0);
    drive_rst_core_n = 1'b1;
    repeat (12)
      @(posedge clk_core);
    checks_on   = 1'b1;
    pulse_armed = 1'b1;

    run.core_cycles(8);
    run.run_stop_restart();
  end

endmodule
