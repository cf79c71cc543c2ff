// ----------------------------------------------------------------------------
// record_room.sv
// Completion records against the tracker's ring
// ----------------------------------------------------------------------------

module record_room
  import dob_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // Vote, write buffer, read path and memory side, free
  input  request_t    voted,
  input  logic        voted_valid,
  input  logic        wb_ready,
  input  logic        rq_ready,
`ifdef FILL_QUEUE
  input  logic        fill_rq_ready,
`endif
  input  logic        fill_valid,
  input  logic [3:0]  fill_entry,
  input  logic [63:0] fill_data,
  input  logic        fill_error,
  input  logic        cmp_valid,
  input  logic [1:0]  cmp_status,
  input  logic        read_beat,
  input  logic [3:0]  read_beat_id,
  input  logic        read_beat_last,
  input  logic        b_ready,
  input  logic        end_ready,
`ifdef RING_256
  input  logic [31:0] ram_rdata [2]
`else
  input  logic [63:0] ram_rdata [2]
`endif
);

`ifdef RING_256
  localparam int RECORD_BITS = 8;
  localparam int DATA_BITS   = 32;
`else
  localparam int RECORD_BITS = 10;
  localparam int DATA_BITS   = 64;
`endif
  localparam logic [10:0] RING = 11'(1 << RECORD_BITS);
`ifdef CQ_SLOTS_8
  localparam int CQ_SLOTS = 8;
`else
  localparam int CQ_SLOTS = 4;
`endif

  // --------------------------------------------------------------------------
  // Merge window and tracker
  // --------------------------------------------------------------------------

  // clk is clk_core_gated. Both units run on it alone, so a stopped clock
  // adds nothing that a cycle without activity does not.
  logic                    accept;
  logic [TAG_BITS-1:0]     beat_tag;
  logic                    tag_room;
  logic                    read_room;
  logic [TAG_PTR_BITS-1:0] tag_head;
  logic [TAG_PTR_BITS-1:0] tag_floor;
  logic                    completion_room;
  logic                    completion_push;
  completion_t             completion;
  logic                    wb_valid;
  logic [63:0]             wb_data;
  logic [31:3]             wb_addr;
  logic [3:0]              wb_cache;
  logic [2:0]              wb_prot;
  logic                    rq_valid;
  logic [4:0]              rq_id;
  logic [31:0]             rq_addr;
  logic [7:0]              rq_len;
  logic [2:0]              rq_size;
  logic [1:0]              rq_burst;
  logic [3:0]              rq_cache;
  logic [2:0]              rq_prot;
  logic [SEQ_BITS-1:0]     rq_wseq;
`ifdef FILL_QUEUE
  logic                    fill_rq_valid;
  logic [3:0]              fill_rq_entry;
  logic [31:3]             fill_rq_addr;
  logic [3:0]              fill_rq_cache;
  logic [2:0]              fill_rq_prot;
  logic [SEQ_BITS-1:0]     fill_rq_wseq;
`endif
  logic                    cmp_ready;
  logic                    b_valid;
  logic [3:0]              b_id;
  logic [1:0]              b_resp;
  logic                    end_valid;
  logic [3:0]              end_id;
  logic                    end_last;
  logic                    reads_ended;
  logic [1:0]              ram_enable;
  logic [1:0]              ram_write;
  logic [7:0]              ram_addr  [2];
  logic [63:0]             ram_mask  [2];
  logic [DATA_BITS-1:0]    ram_wdata [2];

  dob_merge_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .flush           (flush),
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
`ifdef FILL_QUEUE
    .fill_rq_valid   (fill_rq_valid),
    .fill_rq_ready   (fill_rq_ready),
    .fill_rq_entry   (fill_rq_entry),
    .fill_rq_addr    (fill_rq_addr),
    .fill_rq_cache   (fill_rq_cache),
    .fill_rq_prot    (fill_rq_prot),
    .fill_rq_wseq    (fill_rq_wseq),
`endif
    .fill_valid      (fill_valid),
    .fill_entry      (fill_entry),
    .fill_data       (fill_data),
    .fill_error      (fill_error)
  );

  dob_tracker dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .flush           (flush),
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
    .read_beat_id    (read_beat_id),
    .read_beat_last  (read_beat_last),
    .b_valid         (b_valid),
    .b_ready         (b_ready),
    .b_id            (b_id),
    .b_resp          (b_resp),
    .end_valid       (end_valid),
    .end_ready       (end_ready),
    .end_id          (end_id),
    .end_last        (end_last),
    .reads_ended     (reads_ended),
    .ram_enable      (ram_enable),
    .ram_write       (ram_write),
    .ram_addr        (ram_addr),
`ifndef RING_256
    .ram_mask        (ram_mask),
`endif
    .ram_wdata       (ram_wdata),
    .ram_rdata       (ram_rdata)
  );

  // --------------------------------------------------------------------------
  // Record counts
  // --------------------------------------------------------------------------

  logic [10:0] outstanding;
  logic [10:0] staged;
  logic [10:0] unfetched;
  logic [10:0] fetched;
  logic [2:0]  reading;

  // Ring distances, taken at the pointer width
  function automatic logic [10:0] ring_span(input logic [RECORD_BITS:0] later, input logic [RECORD_BITS:0] earlier);
    logic [RECORD_BITS:0] difference;
    difference = later - earlier;
    return 11'(difference);
  endfunction

  assign outstanding = ring_span(dut.cq_tail, dut.cq_head);
  assign staged      = ring_span(dut.cq_tail, dut.cq_written);
  assign unfetched   = ring_span(dut.cq_written, dut.cq_fetch);
  assign fetched     = ring_span(dut.cq_fetch, dut.cq_head);
  assign reading     = 3'($countones(dut.read_was_cq)) + 3'($countones(dut.capture_cq));

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  // A drained word's record reaches the tail two cycles after the room
  // check, so one record may be on its way beside those counted.
  logic on_way_ok;
  logic stage_ok;
  logic order_ok;
  logic slots_ok;
  logic reads_ok;

  assign on_way_ok = 12'(outstanding) + 12'(u_window.drain_loaded) <= 12'(RING) - 12'd1;
  assign stage_ok  = staged == 11'(dut.cq_stage_valid);
  assign order_ok  = 12'(staged) + 12'(unfetched) + 12'(fetched) == 12'(outstanding);
  assign slots_ok  = fetched == 11'(dut.cq_slots) && 32'(dut.cq_slots) <= CQ_SLOTS;
  assign reads_ok  = $countones(dut.read_was_cq) <= 1 && $countones(dut.capture_cq) <= 1 &&
                     5'(dut.cq_stored) + 5'(reading) == 5'(dut.cq_slots);

  // --------------------------------------------------------------------------
  // Start state
  // --------------------------------------------------------------------------

  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

`ifdef WARM_START
  // A thousand records lie a thousand cycles from reset, too deep to
  // unroll. The covers and planted faults therefore start out of reset in
  // any state that meets the invariants, which the prove task shows hold in
  // every state reached from reset.
  always_comb begin
    if (first_cycle) begin
      assume (rst_n && on_way_ok && stage_ok && order_ok && slots_ok && reads_ok);
    end
  end
`else
  // The reset starts asserted and is free afterwards
  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  always_comb begin
    if (!first_cycle) begin
`ifdef CHECK_ROOM
      // Records outstanding never exceed the ring
      record_room: assert (outstanding <= RING);
`endif

`ifdef CHECK_SUPPORT
      record_on_way: assert (on_way_ok);
      record_stage: assert (stage_ok);
      record_order: assert (order_ok);
      record_slots: assert (slots_ok);
      record_reads: assert (reads_ok);
`endif

`ifdef WARM_START
      // The ring filled to its limit, and its pointers wrapping
      records_full: cover (completion_push && outstanding == RING - 11'd2);
      records_wrap: cover (completion_push && dut.cq_tail == {(RECORD_BITS + 1){1'b1}});
`else
      // First record staged after reset
      first_record: cover (dut.cq_stage_valid);
`endif
    end
  end

endmodule
