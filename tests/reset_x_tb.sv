// ============================================================
// reset_x_tb.sv  Control outputs known after reset, four states
// ============================================================

module reset_x_tb;
  logic clk_core   = 1'b0;
  logic clk_mem    = 1'b0;
  logic clk_scan   = 1'b0;
  logic test_mode  = 1'b0;
  logic scan_en    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mem_n  = 1'b0;

  // Inputs held at 0
  logic csr_arvalid = '0;
  logic csr_awvalid = '0;
  logic csr_bready = '0;
  logic csr_rready = '0;
  logic csr_wvalid = '0;
  logic mem_arready = '0;
  logic mem_awready = '0;
  logic mem_bvalid = '0;
  logic mem_rlast = '0;
  logic mem_rvalid = '0;
  logic mem_wready = '0;
  logic rep0_arvalid = '0;
  logic rep0_awvalid = '0;
  logic rep0_bready = '0;
  logic rep0_rready = '0;
  logic rep0_wlast = '0;
  logic rep0_wvalid = '0;
  logic rep1_arvalid = '0;
  logic rep1_awvalid = '0;
  logic rep1_bready = '0;
  logic rep1_rready = '0;
  logic rep1_wlast = '0;
  logic rep1_wvalid = '0;
  logic rep2_arvalid = '0;
  logic rep2_awvalid = '0;
  logic rep2_bready = '0;
  logic rep2_rready = '0;
  logic rep2_wlast = '0;
  logic rep2_wvalid = '0;
  logic stop_core_req = '0;
  logic stop_mem_req = '0;
  logic [11:0] csr_araddr = '0;
  logic [11:0] csr_awaddr = '0;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic [2:0] lock_resync_ack = '0;
  logic [4:0] mem_bid = '0;
  logic [1:0] mem_bresp = '0;
  logic [63:0] mem_rdata = '0;
  logic [4:0] mem_rid = '0;
  logic [1:0] mem_rresp = '0;
  logic [7:0] mem_ruser = '0;
  logic [31:0] rep0_araddr = '0;
  logic [1:0] rep0_arburst = '0;
  logic [3:0] rep0_arcache = '0;
  logic [3:0] rep0_arid = '0;
  logic [7:0] rep0_arlen = '0;
  logic [2:0] rep0_arprot = '0;
  logic [2:0] rep0_arsize = '0;
  logic [31:0] rep0_awaddr = '0;
  logic [1:0] rep0_awburst = '0;
  logic [3:0] rep0_awcache = '0;
  logic [3:0] rep0_awid = '0;
  logic [7:0] rep0_awlen = '0;
  logic [2:0] rep0_awprot = '0;
  logic [2:0] rep0_awsize = '0;
  logic [63:0] rep0_wdata = '0;
  logic [7:0] rep0_wstrb = '0;
  logic [31:0] rep1_araddr = '0;
  logic [1:0] rep1_arburst = '0;
  logic [3:0] rep1_arcache = '0;
  logic [3:0] rep1_arid = '0;
  logic [7:0] rep1_arlen = '0;
  logic [2:0] rep1_arprot = '0;
  logic [2:0] rep1_arsize = '0;
  logic [31:0] rep1_awaddr = '0;
  logic [1:0] rep1_awburst = '0;
  logic [3:0] rep1_awcache = '0;
  logic [3:0] rep1_awid = '0;
  logic [7:0] rep1_awlen = '0;
  logic [2:0] rep1_awprot = '0;
  logic [2:0] rep1_awsize = '0;
  logic [63:0] rep1_wdata = '0;
  logic [7:0] rep1_wstrb = '0;
  logic [31:0] rep2_araddr = '0;
  logic [1:0] rep2_arburst = '0;
  logic [3:0] rep2_arcache = '0;
  logic [3:0] rep2_arid = '0;
  logic [7:0] rep2_arlen = '0;
  logic [2:0] rep2_arprot = '0;
  logic [2:0] rep2_arsize = '0;
  logic [31:0] rep2_awaddr = '0;
  logic [1:0] rep2_awburst = '0;
  logic [3:0] rep2_awcache = '0;
  logic [3:0] rep2_awid = '0;
  logic [7:0] rep2_awlen = '0;
  logic [2:0] rep2_awprot = '0;
  logic [2:0] rep2_awsize = '0;
  logic [63:0] rep2_wdata = '0;
  logic [7:0] rep2_wstrb = '0;
  logic [15:0] scan_in = '0;

  // Outputs
  logic cfg_phase;
  logic csr_arready;
  logic csr_awready;
  logic csr_bvalid;
  logic csr_irq;
  logic csr_rvalid;
  logic csr_wready;
  logic mem_arvalid;
  logic mem_awvalid;
  logic mem_bready;
  logic mem_rready;
  logic mem_wlast;
  logic mem_wvalid;
  logic rep0_arready;
  logic rep0_awready;
  logic rep0_bvalid;
  logic rep0_rlast;
  logic rep0_rvalid;
  logic rep0_wready;
  logic rep1_arready;
  logic rep1_awready;
  logic rep1_bvalid;
  logic rep1_rlast;
  logic rep1_rvalid;
  logic rep1_wready;
  logic rep2_arready;
  logic rep2_awready;
  logic rep2_bvalid;
  logic rep2_rlast;
  logic rep2_rvalid;
  logic rep2_wready;
  logic stop_core_ack;
  logic stop_mem_ack;
  logic [1:0] csr_bresp;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic [2:0] lock_resync_req;
  logic [31:0] mem_araddr;
  logic [1:0] mem_arburst;
  logic [3:0] mem_arcache;
  logic [4:0] mem_arid;
  logic [7:0] mem_arlen;
  logic [2:0] mem_arprot;
  logic [2:0] mem_arsize;
  logic [31:0] mem_awaddr;
  logic [1:0] mem_awburst;
  logic [3:0] mem_awcache;
  logic [4:0] mem_awid;
  logic [7:0] mem_awlen;
  logic [2:0] mem_awprot;
  logic [2:0] mem_awsize;
  logic [63:0] mem_wdata;
  logic [7:0] mem_wstrb;
  logic [7:0] mem_wuser;
  logic [3:0] rep0_bid;
  logic [1:0] rep0_bresp;
  logic [63:0] rep0_rdata;
  logic [3:0] rep0_rid;
  logic [1:0] rep0_rresp;
  logic [3:0] rep1_bid;
  logic [1:0] rep1_bresp;
  logic [63:0] rep1_rdata;
  logic [3:0] rep1_rid;
  logic [1:0] rep1_rresp;
  logic [3:0] rep2_bid;
  logic [1:0] rep2_bresp;
  logic [63:0] rep2_rdata;
  logic [3:0] rep2_rid;
  logic [1:0] rep2_rresp;
  logic [15:0] scan_out;

  sense_dob dut (.*);

  always #3.571 clk_core = ~clk_core;
  always #4.000 clk_mem  = ~clk_mem;

  // Handshake, request, acknowledge, phase and interrupt outputs. The
  // channel payloads (data, address, ID, last and response) count only
  // with their valid and may stay unknown until the first transfer.
  function automatic string unknown_controls();
    string names;
    names = "";
    if ($isunknown(cfg_phase)) names = {names, " cfg_phase"};
    if ($isunknown(csr_arready)) names = {names, " csr_arready"};
    if ($isunknown(csr_awready)) names = {names, " csr_awready"};
    if ($isunknown(csr_bvalid)) names = {names, " csr_bvalid"};
    if ($isunknown(csr_irq)) names = {names, " csr_irq"};
    if ($isunknown(csr_rvalid)) names = {names, " csr_rvalid"};
    if ($isunknown(csr_wready)) names = {names, " csr_wready"};
    if ($isunknown(mem_arvalid)) names = {names, " mem_arvalid"};
    if ($isunknown(mem_awvalid)) names = {names, " mem_awvalid"};
    if ($isunknown(mem_bready)) names = {names, " mem_bready"};
    if ($isunknown(mem_rready)) names = {names, " mem_rready"};
    if ($isunknown(mem_wvalid)) names = {names, " mem_wvalid"};
    if ($isunknown(rep0_arready)) names = {names, " rep0_arready"};
    if ($isunknown(rep0_awready)) names = {names, " rep0_awready"};
    if ($isunknown(rep0_bvalid)) names = {names, " rep0_bvalid"};
    if ($isunknown(rep0_rvalid)) names = {names, " rep0_rvalid"};
    if ($isunknown(rep0_wready)) names = {names, " rep0_wready"};
    if ($isunknown(rep1_arready)) names = {names, " rep1_arready"};
    if ($isunknown(rep1_awready)) names = {names, " rep1_awready"};
    if ($isunknown(rep1_bvalid)) names = {names, " rep1_bvalid"};
    if ($isunknown(rep1_rvalid)) names = {names, " rep1_rvalid"};
    if ($isunknown(rep1_wready)) names = {names, " rep1_wready"};
    if ($isunknown(rep2_arready)) names = {names, " rep2_arready"};
    if ($isunknown(rep2_awready)) names = {names, " rep2_awready"};
    if ($isunknown(rep2_bvalid)) names = {names, " rep2_bvalid"};
    if ($isunknown(rep2_rvalid)) names = {names, " rep2_rvalid"};
    if ($isunknown(rep2_wready)) names = {names, " rep2_wready"};
    if ($isunknown(stop_core_ack)) names = {names, " stop_core_ack"};
    if ($isunknown(stop_mem_ack)) names = {names, " stop_mem_ack"};
    if ($isunknown(lock_resync_req)) names = {names, " lock_resync_req"};
    return names;
  endfunction

  function automatic string unknown_payload();
    string names;
    names = "";
    if ($isunknown(mem_wlast)) names = {names, " mem_wlast"};
    if ($isunknown(rep0_rlast)) names = {names, " rep0_rlast"};
    if ($isunknown(rep1_rlast)) names = {names, " rep1_rlast"};
    if ($isunknown(rep2_rlast)) names = {names, " rep2_rlast"};
    if ($isunknown(csr_bresp)) names = {names, " csr_bresp"};
    if ($isunknown(csr_rresp)) names = {names, " csr_rresp"};
    if ($isunknown(rep0_bresp)) names = {names, " rep0_bresp"};
    if ($isunknown(rep0_rresp)) names = {names, " rep0_rresp"};
    if ($isunknown(rep1_bresp)) names = {names, " rep1_bresp"};
    if ($isunknown(rep1_rresp)) names = {names, " rep1_rresp"};
    if ($isunknown(rep2_bresp)) names = {names, " rep2_bresp"};
    if ($isunknown(rep2_rresp)) names = {names, " rep2_rresp"};
    return names;
  endfunction

  int errors;

  initial begin
    string names;

    // Both resets for 32 cycles of the slower clock, then released apart
    repeat (32) @(posedge clk_mem);
    rst_mem_n = 1'b1;
    repeat (3) @(posedge clk_core);
    rst_core_n = 1'b1;

    // Synchronizers, the clk_cfg divider and the drain after reset
    repeat (16) @(posedge clk_core);

    repeat (200) begin
      @(negedge clk_core);
      names = unknown_controls();
      if (names != "") begin
        errors++;
        if (errors <= 5) $display("%0t unknown:%s", $time, names);
      end
    end

    names = unknown_payload();
    if (names != "") $display("payload unknown while its valid is low:%s", names);

    if (errors) begin
      $error("RESET X FAIL: %0d cycles with unknown control outputs", errors);
      $finish;
    end
    $display("RESET X PASS: 30 control outputs known for 200 cycles");
    $finish;
  end
endmodule
