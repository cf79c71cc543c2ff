// ----------------------------------------------------------------------------
// dob_csr.sv
// AXI4-Lite configuration and error log registers
// ----------------------------------------------------------------------------

module dob_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiesce,
  output logic        csr_idle,

  // AXI4-Lite subordinate
  input  logic        csr_awvalid,
  output logic        csr_awready,
  // Address bits [1:0] and data bits [30:7] are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [11:0] csr_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        csr_irq,

  // Hand-off from the event collector
  input  logic [6:0]  window_events,
  input  logic        window_info_valid,
  input  logic [3:0]  window_info_event,
  input  logic [4:0]  window_info_id,
  input  logic [2:0]  window_info_replica,
  input  logic [1:0]  window_corr_count,
  input  logic [3:0]  window_unc_count,
  input  logic [2:0]  window_resync,
  input  logic [6:0]  window_inject_used,
  input  logic [5:0]  status,
  output logic [6:0]  inject_armed
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  // Word addresses, byte address divided by 4
  localparam logic [9:0]  WORD_ID             = 10'd0;
  localparam logic [9:0]  WORD_STATUS         = 10'd1;
  localparam logic [9:0]  WORD_IRQ_STATUS     = 10'd2;
  localparam logic [9:0]  WORD_IRQ_ENABLE     = 10'd3;
  localparam logic [9:0]  WORD_ERR_INFO       = 10'd4;
  localparam logic [9:0]  WORD_ERR_CORR_COUNT = 10'd5;
  localparam logic [9:0]  WORD_ERR_UNC_COUNT  = 10'd6;
  localparam logic [9:0]  WORD_RESYNC_COUNT   = 10'd7;
  localparam logic [9:0]  WORD_ERR_INJECT     = 10'd8;

  localparam logic [31:0] BLOCK_ID            = 32'h5D0B_0100;
  localparam logic [1:0]  RESP_OKAY           = 2'b00;
  localparam logic [1:0]  RESP_SLVERR         = 2'b10;

  logic [6:0]  irq_status;
  logic [6:0]  irq_enable;
  logic        info_valid;
  logic [3:0]  info_event;
  logic [4:0]  info_id;
  logic [2:0]  info_replica;
  logic [15:0] corr_count;
  logic [15:0] unc_count;
  logic [7:0]  resync_count [3];

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [6:0]  w_bits;
  logic        w_top_bit;
  logic [3:0]  w_strb;
  logic        write_fire;
  logic        aw_take;
  logic        w_take;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;

  assign aw_take    = csr_awvalid & csr_awready;
  assign w_take     = csr_wvalid & csr_wready;
  assign write_fire = aw_held & w_held & ~csr_bvalid;

  assign aw_held_next = (aw_held & ~write_fire) | aw_take;
  assign w_held_next  = (w_held & ~write_fire) | w_take;
  assign bvalid_next  = write_fire | (csr_bvalid & ~csr_bready);

  // Quiesce refuses a new write but still takes the missing half of one
  // already started, so the write can finish before the clock stops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      csr_awready <= 1'b0;
      csr_wready  <= 1'b0;
      csr_bvalid  <= 1'b0;
    end else begin
      aw_held     <= aw_held_next;
      w_held      <= w_held_next;
      csr_awready <= ~aw_held_next & ~bvalid_next & (~quiesce | w_held_next);
      csr_wready  <= ~w_held_next & ~bvalid_next & (~quiesce | aw_held_next);
      csr_bvalid  <= bvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_word <= csr_awaddr[11:2];
    end
    if (w_take) begin
      w_bits    <= csr_wdata[6:0];
      w_top_bit <= csr_wdata[31];
      w_strb    <= csr_wstrb;
    end
  end

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic [15:0] byte_mask;
  logic        write_known;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_err_info;
  logic        write_corr_count;
  logic        write_unc_count;
  logic        write_resync_count;
  logic        write_err_inject;

  assign byte_mask = {{8{w_strb[1]}}, {8{w_strb[0]}}};

  always_comb begin
    write_known        = 1'b1;
    write_irq_status   = 1'b0;
    write_irq_enable   = 1'b0;
    write_err_info     = 1'b0;
    write_corr_count   = 1'b0;
    write_unc_count    = 1'b0;
    write_resync_count = 1'b0;
    write_err_inject   = 1'b0;
    case (aw_word)
      WORD_ID:             ;
      WORD_STATUS:         ;
      WORD_IRQ_STATUS:     write_irq_status   = write_fire;
      WORD_IRQ_ENABLE:     write_irq_enable   = write_fire;
      WORD_ERR_INFO:       write_err_info     = write_fire;
      WORD_ERR_CORR_COUNT: write_corr_count   = write_fire;
      WORD_ERR_UNC_COUNT:  write_unc_count    = write_fire;
      WORD_RESYNC_COUNT:   write_resync_count = write_fire;
      WORD_ERR_INJECT:     write_err_inject   = write_fire;
      default:             write_known        = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csr_bresp <= RESP_OKAY;
    end else if (write_fire) begin
      csr_bresp <= write_known ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // Writes and the collector window meet on the same edge. Events of the
  // window are treated as arriving after the write, so a clear never hides
  // an event that software has not seen.
  logic [6:0]  irq_status_next;
  logic [6:0]  irq_enable_next;
  logic [16:0] corr_sum;
  logic [16:0] unc_sum;
  logic [15:0] corr_kept;
  logic [15:0] unc_kept;
  logic        info_clear;

  assign info_clear = write_err_info & w_strb[3] & w_top_bit;

  assign irq_status_next = (irq_status & ~(w_bits & byte_mask[6:0] & {7{write_irq_status}})) | window_events;
  assign irq_enable_next = write_irq_enable ? (((w_bits & byte_mask[6:0]) | (irq_enable & ~byte_mask[6:0])) | 7'd1) : irq_enable;

  assign corr_kept = write_corr_count ? (corr_count & ~byte_mask) : corr_count;
  assign unc_kept  = write_unc_count ? (unc_count & ~byte_mask) : unc_count;
  assign corr_sum  = {1'b0, corr_kept} + {15'd0, window_corr_count};
  assign unc_sum   = {1'b0, unc_kept} + {13'd0, window_unc_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 7'd0;
      irq_enable <= 7'd1;
      csr_irq    <= 1'b0;
      corr_count <= 16'd0;
      unc_count  <= 16'd0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      csr_irq    <= |(irq_status_next & irq_enable_next);
      corr_count <= corr_sum[16] ? 16'hFFFF : corr_sum[15:0];
      unc_count  <= unc_sum[16] ? 16'hFFFF : unc_sum[15:0];
    end
  end

  // First error since cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_valid   <= 1'b0;
      info_event   <= 4'd0;
      info_id      <= 5'd0;
      info_replica <= 3'd0;
    end else if ((!info_valid || info_clear) && window_info_valid) begin
      info_valid   <= 1'b1;
      info_event   <= window_info_event;
      info_id      <= window_info_id;
      info_replica <= window_info_replica;
    end else if (info_clear) begin
      info_valid   <= 1'b0;
      info_event   <= 4'd0;
      info_id      <= 5'd0;
      info_replica <= 3'd0;
    end
  end

  // Resynchronization counts, one byte a replica
  for (genvar replica = 0; replica < 3; replica++) begin : g_resync
    logic [7:0] kept;
    logic [8:0] sum;

    assign kept = (write_resync_count && w_strb[replica]) ? 8'd0 : resync_count[replica];
    assign sum  = {1'b0, kept} + {8'd0, window_resync[replica]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        resync_count[replica] <= 8'd0;
      end else begin
        resync_count[replica] <= sum[8] ? 8'hFF : sum[7:0];
      end
    end
  end

  // A written byte arms or disarms its bits, and a bit used in the window
  // that just closed is cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_armed <= 7'd0;
    end else if (write_err_inject) begin
      inject_armed <= (w_bits & byte_mask[6:0]) | (inject_armed & ~window_inject_used & ~byte_mask[6:0]);
    end else begin
      inject_armed <= inject_armed & ~window_inject_used;
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic       ar_held;
  logic [9:0] ar_word;
  logic       ar_take;
  logic       rvalid_next;
  logic       ar_held_next;
  logic       read_fire;
  logic [31:0] read_value;
  logic        read_known;

  assign ar_take      = csr_arvalid & csr_arready;
  assign read_fire    = ar_held & ~csr_rvalid;
  assign ar_held_next = (ar_held & ~read_fire) | ar_take;
  assign rvalid_next  = read_fire | (csr_rvalid & ~csr_rready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_held     <= 1'b0;
      csr_arready <= 1'b0;
      csr_rvalid  <= 1'b0;
    end else begin
      ar_held     <= ar_held_next;
      csr_arready <= ~ar_held_next & ~rvalid_next & ~quiesce;
      csr_rvalid  <= rvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      ar_word <= csr_araddr[11:2];
    end
  end

  always_comb begin
    read_known = 1'b1;
    read_value = 32'd0;
    case (ar_word)
      WORD_ID:             read_value = BLOCK_ID;
      WORD_STATUS:         read_value = {26'd0, status};
      WORD_IRQ_STATUS:     read_value = {25'd0, irq_status};
      WORD_IRQ_ENABLE:     read_value = {25'd0, irq_enable};
      WORD_ERR_INFO:       read_value = {info_valid, 19'd0, info_replica, info_id, info_event};
      WORD_ERR_CORR_COUNT: read_value = {16'd0, corr_count};
      WORD_ERR_UNC_COUNT:  read_value = {16'd0, unc_count};
      WORD_RESYNC_COUNT:   read_value = {8'd0, resync_count[2], resync_count[1], resync_count[0]};
      WORD_ERR_INJECT:     read_value = {25'd0, inject_armed & ~window_inject_used};
      default:             read_known = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csr_rdata <= 32'd0;
      csr_rresp <= RESP_OKAY;
    end else if (read_fire) begin
      csr_rdata <= read_value;
      csr_rresp <= read_known ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign csr_idle = ~(csr_awready | csr_wready | csr_bvalid | csr_arready | csr_rvalid | aw_held | w_held | ar_held);

endmodule
