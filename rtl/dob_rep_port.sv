// ----------------------------------------------------------------------------
// dob_rep_port.sv
// Replica AXI4 port, burst addresses, request queue, head
// ----------------------------------------------------------------------------

module dob_rep_port
  import dob_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AXI4 subordinate
  input  logic        awvalid,
  output logic        awready,
  input  logic [3:0]  awid,
  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
  input  logic [3:0]  awcache,
  input  logic [2:0]  awprot,
  input  logic        wvalid,
  output logic        wready,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        wlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        arvalid,
  output logic        arready,
  input  logic [3:0]  arid,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  input  logic [3:0]  arcache,
  input  logic [2:0]  arprot,

  // Ready control
  input  logic        awready_next,
  input  logic        wready_next,
  input  logic        arready_next,
  output logic        can_take_aw,
  output logic        can_take_w,
  output logic        can_take_ar,
  output logic        empty,

  // Head of the queue
  output logic        head_valid,
  output request_t    head,
  input  logic        pop,
  input  logic        flush
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 2) + 1;

  // --------------------------------------------------------------------------
  // Ready registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready  <= 1'b0;
      arready <= 1'b0;
    end else begin
      awready <= awready_next;
      wready  <= wready_next;
      arready <= arready_next;
    end
  end

  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;

  assign aw_handshake = awvalid & awready;
  assign w_handshake  = wvalid & wready;
  assign ar_handshake = arvalid & arready;

  // --------------------------------------------------------------------------
  // Active burst and pending AW
  // --------------------------------------------------------------------------

  logic        active_valid;
  logic [3:0]  active_id;
  logic [31:0] active_addr;
  logic [7:0]  active_len;
  logic [2:0]  active_size;
  logic [1:0]  active_burst;
  logic [3:0]  active_cache;
  logic [2:0]  active_prot;
  logic [7:0]  active_index;

  logic        pending_valid;
  logic [3:0]  pending_id;
  logic [31:0] pending_addr;
  logic [7:0]  pending_len;
  logic [2:0]  pending_size;
  logic [1:0]  pending_burst;
  logic [3:0]  pending_cache;
  logic [2:0]  pending_prot;

  logic        beat_last;
  logic        active_end;
  logic        active_from_pending;
  logic        active_from_aw;
  logic        aw_to_pending;
  logic        active_valid_next;
  logic        pending_valid_next;

  assign beat_last           = active_index == active_len;
  assign active_end          = w_handshake & beat_last;
  assign active_from_pending = pending_valid & (~active_valid | active_end);
  assign active_from_aw      = aw_handshake & ~pending_valid & (~active_valid | active_end);
  assign aw_to_pending       = aw_handshake & ~active_from_aw;
  assign active_valid_next   = active_from_pending | active_from_aw | (active_valid & ~active_end);
  assign pending_valid_next  = aw_to_pending | (pending_valid & ~active_from_pending);

  // Next beat address, inside the 4 KB page
  logic [11:0] beat_bytes;
  logic [11:0] aligned_offset;
  logic [11:0] incremented_offset;
  logic [11:0] wrap_mask;
  logic [11:0] next_offset;

  assign beat_bytes         = 12'd1 << active_size;
  assign aligned_offset     = active_addr[11:0] & ~(beat_bytes - 12'd1);
  assign incremented_offset = aligned_offset + beat_bytes;
  assign wrap_mask          = (({4'd0, active_len} + 12'd1) << active_size) - 12'd1;

  always_comb begin
    case (active_burst)
      BURST_FIXED: next_offset = active_addr[11:0];
      BURST_WRAP:  next_offset = (active_addr[11:0] & ~wrap_mask) | (incremented_offset & wrap_mask);
      default:     next_offset = incremented_offset;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid  <= 1'b0;
      pending_valid <= 1'b0;
    end else if (flush) begin
      active_valid  <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      active_valid  <= active_valid_next;
      pending_valid <= pending_valid_next;
    end
  end

  // Burst registers, each bank behind its own clock gate
  logic active_clock;
  logic pending_clock;

  dob_icg u_active_gate (
    .clk         (clk),
    .enable      (active_from_pending | active_from_aw | w_handshake),
    .test_enable (scan_en),
    .gclk        (active_clock)
  );

  dob_icg u_pending_gate (
    .clk         (clk),
    .enable      (aw_to_pending),
    .test_enable (scan_en),
    .gclk        (pending_clock)
  );

  always_ff @(posedge active_clock) begin
    if (active_from_pending) begin
      active_id    <= pending_id;
      active_addr  <= pending_addr;
      active_len   <= pending_len;
      active_size  <= pending_size;
      active_burst <= pending_burst;
      active_cache <= pending_cache;
      active_prot  <= pending_prot;
      active_index <= 8'd0;
    end else if (active_from_aw) begin
      active_id    <= awid;
      active_addr  <= awaddr;
      active_len   <= awlen;
      active_size  <= awsize;
      active_burst <= awburst;
      active_cache <= awcache;
      active_prot  <= awprot;
      active_index <= 8'd0;
    end else begin
      active_addr[11:0] <= next_offset;
      active_index      <= active_index + 8'd1;
    end
  end

  always_ff @(posedge pending_clock) begin
    pending_id    <= awid;
    pending_addr  <= awaddr;
    pending_len   <= awlen;
    pending_size  <= awsize;
    pending_burst <= awburst;
    pending_cache <= awcache;
    pending_prot  <= awprot;
  end

  // --------------------------------------------------------------------------
  // Held AR
  // --------------------------------------------------------------------------

  // An AR waits here for a cycle without a W beat, because the queue takes
  // one entry a cycle. WREADY is dropped while an AR waits, so it never
  // waits more than one cycle behind a burst.
  logic     ar_valid;
  request_t ar_entry;
  logic     ar_push;
  logic     ar_valid_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else if (flush) begin
      ar_valid <= 1'b0;
    end else begin
      ar_valid <= ar_valid_next;
    end
  end

  logic ar_clock;

  dob_icg u_ar_gate (
    .clk         (clk),
    .enable      (ar_handshake),
    .test_enable (scan_en),
    .gclk        (ar_clock)
  );

  // Constant fields of a read entry are not stored
  logic [3:0]  ar_id;
  logic [31:0] ar_addr;
  logic [3:0]  ar_cache;
  logic [2:0]  ar_prot;
  logic [12:0] ar_shape;

  always_ff @(posedge ar_clock) begin
    ar_id    <= arid;
    ar_addr  <= araddr;
    ar_cache <= arcache;
    ar_prot  <= arprot;
    ar_shape <= {arburst, arsize, arlen};
  end

  always_comb begin
    ar_entry.read  = 1'b1;
    ar_entry.id    = ar_id;
    ar_entry.addr  = ar_addr;
    ar_entry.cache = ar_cache;
    ar_entry.prot  = ar_prot;
    ar_entry.data  = {51'd0, ar_shape};
    ar_entry.strb  = 8'd0;
    ar_entry.first = 1'b1;
    ar_entry.last  = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Request queue and head register
  // --------------------------------------------------------------------------

  // Both queue pointers are one-hot, so the read is an AND-OR of the
  // entries and never selects outside the queue.
  wire  [REQUEST_BITS-1:0] queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  write_slot;
  logic [QUEUE_DEPTH-1:0]  read_slot;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   occupancy_bound;

  request_t beat_entry;
  request_t push_entry;
  logic     push;
  logic     queued;

  always_comb begin
    beat_entry.read  = 1'b0;
    beat_entry.id    = active_id;
    beat_entry.addr  = active_addr;
    beat_entry.cache = active_cache;
    beat_entry.prot  = active_prot;
    beat_entry.data  = wdata;
    beat_entry.strb  = wstrb;
    beat_entry.first = active_index == 8'd0;
    beat_entry.last  = beat_last;
  end

  assign ar_push       = ar_valid & ~w_handshake & (32'(count) + 32'(head_valid) < QUEUE_DEPTH + 1);
  assign ar_valid_next = ar_handshake | (ar_valid & ~ar_push);
  assign push          = w_handshake | ar_push;
  assign push_entry    = w_handshake ? beat_entry : ar_entry;
  assign queued        = count != '0;

  function automatic logic [QUEUE_DEPTH-1:0] rotate(input logic [QUEUE_DEPTH-1:0] slot);
    return {slot[QUEUE_DEPTH-2:0], slot[QUEUE_DEPTH-1]};
  endfunction

  // Every push writes the entry at the write slot, also when it goes
  // straight on to the head. The slot is always free at a push, and a
  // bypassed entry moves both pointers, so its copy is never read. The
  // entry enables therefore do not wait for the vote.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic                    entry_clock;
    logic [REQUEST_BITS-1:0] entry_q;

    assign queue[entry] = entry_q;

    dob_icg u_gate (
      .clk         (clk),
      .enable      (push & write_slot[entry]),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= push_entry;
    end
  end

  logic [REQUEST_BITS-1:0] queue_front;

  always_comb begin
    queue_front = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue_front = queue_front | (queue[entry] & {REQUEST_BITS{read_slot[entry]}});
    end
  end

  // Next state for either outcome of the pop
  // The pop arrives late from the vote, so every register below is loaded
  // from two values worked out ahead of it, and the pop only selects. A pop
  // comes only with a valid head.
  logic                   take_popped;
  logic                   take_kept;
  logic [QUEUE_DEPTH-1:0] read_slot_popped;
  logic [QUEUE_DEPTH-1:0] read_slot_kept;
  logic [COUNT_BITS-1:0]  count_popped;
  logic [COUNT_BITS-1:0]  count_kept;

  assign take_popped      = queued | push;
  assign take_kept        = ~head_valid & push;
  assign read_slot_popped = take_popped ? rotate(read_slot) : read_slot;
  assign read_slot_kept   = take_kept ? rotate(read_slot) : read_slot;
  assign count_popped     = count + COUNT_BITS'(push) - COUNT_BITS'(take_popped);
  assign count_kept       = count + COUNT_BITS'(push) - COUNT_BITS'(take_kept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= QUEUE_DEPTH'(1);
      read_slot  <= QUEUE_DEPTH'(1);
      count      <= '0;
      head_valid <= 1'b0;
    end else if (flush) begin
      write_slot <= QUEUE_DEPTH'(1);
      read_slot  <= QUEUE_DEPTH'(1);
      count      <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_slot <= rotate(write_slot);
      end
      read_slot  <= pop ? read_slot_popped : read_slot_kept;
      count      <= pop ? count_popped : count_kept;
      head_valid <= pop ? take_popped : head_valid | push;
    end
  end

  // Head register
  // The head has a hold multiplexer instead of a clock gate, because a gate
  // enable would carry the pop and is timed against the gate's early clock.
  // The next entry is kept as a net, so that synthesis leaves the pop in the
  // last select beside the head and does not fold it into the queue read.
  // An empty head loads whatever is offered, which is read only once
  // head_valid is set.
  (* keep *)
  request_t candidate;
  logic     head_load;

  assign candidate = queued ? request_t'(queue_front) : push_entry;
  assign head_load = pop | ~head_valid;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= candidate;
    end
  end

  // --------------------------------------------------------------------------
  // Acceptance for the next cycle
  // --------------------------------------------------------------------------

  // The bound ignores this cycle's pop, which keeps the vote loop out of
  // the ready path at the cost of one cycle when the queue is full.
  assign occupancy_bound = count + COUNT_BITS'(head_valid) + COUNT_BITS'(push);

  assign can_take_aw = ~(active_valid_next & pending_valid_next);
  assign can_take_w  = active_valid_next & ~ar_valid_next & (32'(occupancy_bound) <= QUEUE_DEPTH);
  assign can_take_ar = ~ar_valid_next;
  assign empty       = ~active_valid & ~pending_valid & ~ar_valid & ~head_valid & ~queued;

endmodule
