// ----------------------------------------------------------------------------
// dob_wbuf.sv
// Write buffer control from the core clock to the memory clock
// ----------------------------------------------------------------------------

module dob_wbuf (
  // Core side
  input  logic        clk_core_gated,
  input  logic        rst_core_sync_n,
  input  logic        core_xclr_n,
  input  logic        core_link_up,
  input  logic        scan_en,
  input  logic        wb_valid,
  output logic        wb_ready,
  input  logic [63:0] wb_data,
  input  logic [31:3] wb_addr,
  input  logic [3:0]  wb_cache,
  input  logic [2:0]  wb_prot,
  input  logic [2:0]  inject_req,
  output logic [2:0]  inject_done,
  output logic [9:0]  word_base,
  output logic        wbuf_wr_enable,
  output logic [7:0]  wbuf_wr_addr,
  output logic [95:0] wbuf_wr_data,

  // Memory side
  input  logic        clk_mem_gated,
  input  logic        rst_mem_sync_n,
  input  logic        mem_xclr_n,
  input  logic        mem_link_up,
  output logic        wbuf_rd_enable,
  output logic [7:0]  wbuf_rd_addr,
  input  logic [95:0] wbuf_rd_data,
  input  logic        word_credit,
  input  logic        word_take,
  output logic        word_pending,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [31:3] word_addr,
  output logic [3:0]  word_cache,
  output logic [2:0]  word_prot,
  output logic        word_data_error,
  output logic        word_addr_error
);

  localparam int ATTR_DEPTH = 4;

  // Gray code conversion
  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] gray);
    logic [8:0] value;
    value[8] = gray[8];
    for (int index = 7; index >= 0; index--) begin
      value[index] = value[index + 1] ^ gray[index];
    end
    return value;
  endfunction

  logic        core_link_rst_n;
  logic        mem_link_rst_n;

  // Pointers that the other clock samples are cleared only by the crossing
  // clear, never directly by this side's reset.
  logic [8:0]  publish_ptr;
  logic [8:0]  publish_gray;
  logic [2:0]  attr_write_ptr;
  logic [2:0]  attr_write_gray;
  logic [8:0]  read_ptr;
  logic [8:0]  read_gray;
  logic [2:0]  attr_read_ptr;
  logic [2:0]  attr_read_gray;

  // {cache, prot, index of the first word}
  logic [15:0] attr_entry [ATTR_DEPTH];

  assign core_link_rst_n = core_xclr_n & rst_core_sync_n;
  assign mem_link_rst_n  = mem_xclr_n & rst_mem_sync_n;

  // --------------------------------------------------------------------------
  // Core side: acceptance and space
  // --------------------------------------------------------------------------

  logic       ready_q;
  logic       accept;
  logic [8:0] accept_ptr;
  logic [8:0] accept_ptr_next;
  logic [8:0] read_gray_seen;
  logic [8:0] read_ptr_seen;
  logic [2:0] attr_read_gray_seen;
  logic [2:0] attr_read_ptr_seen;
  logic       attr_last_valid;
  logic [3:0] attr_last_cache;
  logic [2:0] attr_last_prot;
  logic       attr_push;
  logic [2:0] attr_write_ptr_next;

  assign wb_ready = ready_q & core_link_up;
  assign accept   = wb_valid & wb_ready;

  assign accept_ptr_next     = accept_ptr + {8'd0, accept};
  assign attr_push           = accept & (~attr_last_valid | (wb_cache != attr_last_cache) | (wb_prot != attr_last_prot));
  assign attr_write_ptr_next = attr_write_ptr + {2'd0, attr_push};

  dob_sync #(
    .WIDTH (9)
  ) u_read_sync (
    .clk   (clk_core_gated),
    .rst_n (core_xclr_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  dob_sync #(
    .WIDTH (3)
  ) u_attr_read_sync (
    .clk   (clk_core_gated),
    .rst_n (core_xclr_n),
    .d     (attr_read_gray),
    .q     (attr_read_gray_seen)
  );

  // Registered ready and pointers
  always_ff @(posedge clk_core_gated or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      ready_q            <= 1'b0;
      accept_ptr         <= 9'd0;
      read_ptr_seen      <= 9'd0;
      attr_read_ptr_seen <= 3'd0;
      attr_last_valid    <= 1'b0;
      attr_last_cache    <= 4'd0;
      attr_last_prot     <= 3'd0;
    end else begin
      ready_q            <= ((accept_ptr_next - read_ptr_seen) != 9'd256) && ((attr_write_ptr_next - attr_read_ptr_seen) != 3'd4);
      accept_ptr         <= accept_ptr_next;
      read_ptr_seen      <= from_gray(read_gray_seen);
      attr_read_ptr_seen <= from_gray({6'd0, attr_read_gray_seen})[2:0];
      if (accept) begin
        attr_last_valid <= 1'b1;
        attr_last_cache <= wb_cache;
        attr_last_prot  <= wb_prot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core side: error injection
  // --------------------------------------------------------------------------

  logic [2:0] inject_used;
  logic [2:0] inject_apply;

  assign inject_apply = accept ? (inject_req & ~inject_used) : 3'b000;

  always_ff @(posedge clk_core_gated or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      inject_done <= 3'b000;
      inject_used <= 3'b000;
    end else begin
      inject_done <= inject_apply;
      inject_used <= inject_req & (inject_used | inject_apply);
    end
  end

  // --------------------------------------------------------------------------
  // Core side: buffer write
  // --------------------------------------------------------------------------

  logic        write_clk;
  logic        write_valid;
  logic        written;
  logic [7:0]  write_addr;
  logic [95:0] write_data;
  logic [63:0] data_flip;
  logic [31:3] addr_flip;
  logic [2:0]  parity;

  // Parity is taken before the injected flips so that they are detected
  assign parity[0] = ~(^wb_data[31:0]);
  assign parity[1] = ~(^wb_data[63:32]);
  assign parity[2] = ~(^wb_addr);

  always_comb begin
    data_flip     = 64'd0;
    data_flip[0]  = inject_apply[0];
    data_flip[32] = inject_apply[1];
    addr_flip     = 29'd0;
    addr_flip[3]  = inject_apply[2];
  end

  dob_icg u_write_gate (
    .clk         (clk_core_gated),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= accept_ptr[7:0];
    write_data <= {parity, wb_addr ^ addr_flip, wb_data ^ data_flip};
  end

  // The SRAM write enable is cleared by the core reset alone. A crossing
  // clear after a memory reset then never moves an SRAM write pin just after
  // the edge that samples it, and the word it writes is never published.
  always_ff @(posedge clk_core_gated or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  always_ff @(posedge clk_core_gated or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      written <= 1'b0;
    end else begin
      written <= write_valid;
    end
  end

  assign wbuf_wr_enable = write_valid;
  assign wbuf_wr_addr   = write_addr;
  assign wbuf_wr_data   = write_data;

  // The word becomes visible one cycle after its SRAM write, and two cycles
  // after its attribute entry, so the memory side never sees a word before
  // its attributes.
  always_ff @(posedge clk_core_gated or negedge core_xclr_n) begin
    if (!core_xclr_n) begin
      publish_ptr  <= 9'd0;
      publish_gray <= 9'd0;
    end else if (written) begin
      publish_ptr  <= publish_ptr + 9'd1;
      publish_gray <= to_gray(publish_ptr + 9'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Core side: attribute FIFO
  // --------------------------------------------------------------------------

  for (genvar entry = 0; entry < ATTR_DEPTH; entry++) begin : g_attr
    logic        entry_clk;
    logic [15:0] entry_value;

    dob_icg u_entry_gate (
      .clk         (clk_core_gated),
      .enable      (attr_push && (attr_write_ptr[1:0] == entry)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= {wb_cache, wb_prot, accept_ptr};
    end

    assign attr_entry[entry] = entry_value;
  end

  always_ff @(posedge clk_core_gated or negedge core_xclr_n) begin
    if (!core_xclr_n) begin
      attr_write_ptr  <= 3'd0;
      attr_write_gray <= 3'd0;
    end else begin
      attr_write_ptr  <= attr_write_ptr_next;
      attr_write_gray <= to_gray({6'd0, attr_write_ptr_next})[2:0];
    end
  end

  // --------------------------------------------------------------------------
  // Core side: word count base for the request crossing
  // --------------------------------------------------------------------------

  logic [9:0] handed;

  // The base follows the count while the link is down, so after a memory
  // reset the requests count only words handed over since.
  always_ff @(posedge clk_core_gated or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      handed    <= 10'd0;
      word_base <= 10'd0;
    end else begin
      handed <= handed + {9'd0, accept};
      if (!core_link_up) begin
        word_base <= handed;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory side: buffer read
  // --------------------------------------------------------------------------

  logic [8:0]  publish_gray_seen;
  logic [2:0]  attr_write_gray_seen;
  logic        launch;
  logic        attr_ready;
  logic [15:0] attr_head;
  logic        attr_hit;
  logic [3:0]  current_cache;
  logic [2:0]  current_prot;
  logic [3:0]  launch_cache;
  logic [2:0]  launch_prot;
  logic [3:0]  pending_cache;
  logic [2:0]  pending_prot;

  dob_sync #(
    .WIDTH (9)
  ) u_publish_sync (
    .clk   (clk_mem_gated),
    .rst_n (mem_xclr_n),
    .d     (publish_gray),
    .q     (publish_gray_seen)
  );

  dob_sync #(
    .WIDTH (3)
  ) u_attr_write_sync (
    .clk   (clk_mem_gated),
    .rst_n (mem_xclr_n),
    .d     (attr_write_gray),
    .q     (attr_write_gray_seen)
  );

  assign launch         = mem_link_up & (read_gray != publish_gray_seen) & word_credit;
  assign wbuf_rd_enable = launch;
  assign wbuf_rd_addr   = read_ptr[7:0];

  // Attributes of the word being read
  assign attr_ready   = attr_read_gray != attr_write_gray_seen;
  assign attr_head    = attr_entry[attr_read_ptr[1:0]];
  assign attr_hit     = attr_ready & (attr_head[8:0] == read_ptr);
  assign launch_cache = attr_hit ? attr_head[15:12] : current_cache;
  assign launch_prot  = attr_hit ? attr_head[11:9] : current_prot;

  always_ff @(posedge clk_mem_gated or negedge mem_xclr_n) begin
    if (!mem_xclr_n) begin
      read_ptr       <= 9'd0;
      read_gray      <= 9'd0;
      attr_read_ptr  <= 3'd0;
      attr_read_gray <= 3'd0;
    end else if (launch) begin
      read_ptr  <= read_ptr + 9'd1;
      read_gray <= to_gray(read_ptr + 9'd1);
      if (attr_hit) begin
        attr_read_ptr  <= attr_read_ptr + 3'd1;
        attr_read_gray <= to_gray({6'd0, attr_read_ptr + 3'd1})[2:0];
      end
    end
  end

  // The current attributes may change before the launch of the first word
  // that carries them, since every earlier word has been read. This keeps
  // the late credit out of their enables.
  always_ff @(posedge clk_mem_gated or negedge mem_link_rst_n) begin
    if (!mem_link_rst_n) begin
      word_pending  <= 1'b0;
      current_cache <= 4'd0;
      current_prot  <= 3'd0;
      pending_cache <= 4'd0;
      pending_prot  <= 3'd0;
    end else begin
      word_pending  <= launch;
      pending_cache <= launch_cache;
      pending_prot  <= launch_prot;
      if (attr_hit) begin
        current_cache <= attr_head[15:12];
        current_prot  <= attr_head[11:9];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory side: capture and parity check
  // --------------------------------------------------------------------------

  logic        capture_clk;
  logic [95:0] capture_data;

  // The credit from the memory manager guarantees that the capture register
  // is free, or is being taken, whenever a read lands.
  dob_icg u_capture_gate (
    .clk         (clk_mem_gated),
    .enable      (word_pending),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= wbuf_rd_data;
    word_cache   <= pending_cache;
    word_prot    <= pending_prot;
  end

  always_ff @(posedge clk_mem_gated or negedge mem_link_rst_n) begin
    if (!mem_link_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_pending | (word_valid & ~word_take);
    end
  end

  // Odd parity, so an all-zero entry is an error
  assign word_data       = capture_data[63:0];
  assign word_addr       = capture_data[92:64];
  assign word_data_error = ~(^{capture_data[93], capture_data[31:0]}) | ~(^{capture_data[94], capture_data[63:32]});
  assign word_addr_error = ~(^{capture_data[95], capture_data[92:64]});

endmodule
