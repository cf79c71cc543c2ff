// ----------------------------------------------------------------------------
// dob_req_cdc.sv
// Read and fill request crossing to the memory clock
// ----------------------------------------------------------------------------

module dob_req_cdc (
  // Core side
  input  logic        clk_core_gated,
  input  logic        rst_core_sync_n,
  input  logic        core_xclr_n,
  input  logic        core_link_up,
  input  logic        scan_en,
  input  logic        rq_valid,
  output logic        rq_ready,
  input  logic [4:0]  rq_id,
  input  logic [31:0] rq_addr,
  input  logic [7:0]  rq_len,
  input  logic [2:0]  rq_size,
  input  logic [1:0]  rq_burst,
  input  logic [3:0]  rq_cache,
  input  logic [2:0]  rq_prot,
  input  logic [9:0]  rq_wseq,
  input  logic [9:0]  word_base,

  // Memory side
  input  logic        clk_mem_gated,
  input  logic        mem_xclr_n,
  input  logic        mem_link_up,
  output logic        req_valid,
  output logic [4:0]  req_id,
  output logic [31:0] req_addr,
  output logic [7:0]  req_len,
  output logic [2:0]  req_size,
  output logic [1:0]  req_burst,
  output logic [3:0]  req_cache,
  output logic [2:0]  req_prot,
  output logic [9:0]  req_wseq,
  input  logic        req_take
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 67;

  // Gray code conversion
  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int index = 2; index >= 0; index--) begin
      value[index] = value[index + 1] ^ gray[index];
    end
    return value;
  endfunction

  logic             core_link_rst_n;
  logic [WIDTH-1:0] entry [DEPTH];

  // Pointers that the other clock samples are cleared only by the crossing
  // clear, never directly by this side's reset.
  logic [3:0]       write_ptr;
  logic [3:0]       write_gray;
  logic [3:0]       read_ptr;
  logic [3:0]       read_gray;

  assign core_link_rst_n = core_xclr_n & rst_core_sync_n;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic       ready_q;
  logic       push;
  logic [3:0] write_ptr_next;
  logic [3:0] read_gray_seen;
  logic [3:0] read_ptr_seen;
  logic [9:0] wseq_relative;

  assign rq_ready       = ready_q & core_link_up;
  assign push           = rq_valid & rq_ready;
  assign write_ptr_next = write_ptr + {3'd0, push};

  // The memory side counts completions from its last crossing clear, which
  // is when the core side last captured the base.
  assign wseq_relative = rq_wseq - word_base;

  dob_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk   (clk_core_gated),
    .rst_n (core_xclr_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  always_ff @(posedge clk_core_gated or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      ready_q       <= 1'b0;
      read_ptr_seen <= 4'd0;
    end else begin
      ready_q       <= (write_ptr_next - read_ptr_seen) != 4'd8;
      read_ptr_seen <= from_gray(read_gray_seen);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_value;

    dob_icg u_entry_gate (
      .clk         (clk_core_gated),
      .enable      (push && (write_ptr[2:0] == index)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= {rq_id, rq_addr, rq_len, rq_size, rq_burst, rq_cache, rq_prot, wseq_relative};
    end

    assign entry[index] = entry_value;
  end

  always_ff @(posedge clk_core_gated or negedge core_xclr_n) begin
    if (!core_xclr_n) begin
      write_ptr  <= 4'd0;
      write_gray <= 4'd0;
    end else begin
      write_ptr  <= write_ptr_next;
      write_gray <= to_gray(write_ptr_next);
    end
  end

  // --------------------------------------------------------------------------
  // Memory side
  // --------------------------------------------------------------------------

  logic [3:0] write_gray_seen;

  dob_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk   (clk_mem_gated),
    .rst_n (mem_xclr_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign req_valid = mem_link_up & (read_gray != write_gray_seen);

  assign {req_id, req_addr, req_len, req_size, req_burst, req_cache, req_prot, req_wseq} = entry[read_ptr[2:0]];

  always_ff @(posedge clk_mem_gated or negedge mem_xclr_n) begin
    if (!mem_xclr_n) begin
      read_ptr  <= 4'd0;
      read_gray <= 4'd0;
    end else if (req_take) begin
      read_ptr  <= read_ptr + 4'd1;
      read_gray <= to_gray(read_ptr + 4'd1);
    end
  end

endmodule
