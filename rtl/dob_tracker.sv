// ----------------------------------------------------------------------------
// dob_tracker.sv
// Write tags, completion records, read records and B order
// ----------------------------------------------------------------------------

module dob_tracker
  import dob_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    flush,

  // Voted requests taken by the window
  input  logic                    take,
  input  logic                    take_read,
  input  logic                    take_first,
  input  logic                    take_last,
  input  logic [3:0]              take_id,
  input  logic [7:0]              take_len,
  output logic [TAG_BITS-1:0]     beat_tag,
  output logic                    tag_room,
  output logic                    read_room,
  output logic [TAG_PTR_BITS-1:0] tag_head,
  output logic [TAG_PTR_BITS-1:0] tag_floor,

  // Drained words
  input  logic                    completion_push,
  input  completion_t             completion,
  output logic                    completion_room,

  // Memory-side completions, one per word handed over
  input  logic                    cmp_valid,
  output logic                    cmp_ready,
  input  logic [1:0]              cmp_status,

  // Read data beats passed to the replicas
  input  logic                    read_beat,
  input  logic [3:0]              read_beat_id,
  input  logic                    read_beat_last,

  // Write responses
  output logic                    b_valid,
  input  logic                    b_ready,
  output logic [3:0]              b_id,
  output logic [1:0]              b_resp,

  // Read beats that end reads lost with the memory side
  output logic                    end_valid,
  input  logic                    end_ready,
  output logic [3:0]              end_id,
  output logic                    end_last,
  output logic                    reads_ended,

  // Tracker SRAMs, record index parity selects the macro
  output logic [1:0]              ram_enable,
  output logic [1:0]              ram_write,
  output logic [7:0]              ram_addr  [2],
  output logic [31:0]             ram_wdata [2],
  input  logic [31:0]             ram_rdata [2]
);

  localparam int RECORD_BITS = 8;
  localparam int FETCH_SLOTS = 4;

  // --------------------------------------------------------------------------
  // Write tags
  // --------------------------------------------------------------------------

  logic [TAG_PTR_BITS-1:0] alloc_ptr;
  logic [TAG_PTR_BITS-1:0] head_ptr;
  logic [TAG_PTR_BITS-1:0] done_ptr;
  logic [TAG_PTR_BITS-1:0] open_ptr;
  logic                    open_valid;
  wire  [3:0]              tag_id    [TAG_COUNT];
  logic [TAG_COUNT-1:0]    tag_error;

  logic take_write;
  logic take_record;
  logic take_tag;

  assign take_write  = take & ~take_read;
  assign take_tag    = take_write & take_first;
  assign take_record = take & take_read;

  assign beat_tag  = take_first ? alloc_ptr[TAG_BITS-1:0] : open_ptr[TAG_BITS-1:0];
  assign tag_room  = 32'(TAG_PTR_BITS'(alloc_ptr - head_ptr)) < TAG_COUNT;
  assign tag_head  = head_ptr;
  assign tag_floor = open_valid ? open_ptr : alloc_ptr;

  // The take arrives late from the vote, so the pointers only select
  // between values worked out ahead of it. The sum is kept as a net, or
  // synthesis adds the take in as a carry.
  (* keep *)
  logic [TAG_PTR_BITS-1:0] alloc_advanced;

  assign alloc_advanced = alloc_ptr + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ptr  <= '0;
      open_ptr   <= '0;
      open_valid <= 1'b0;
    end else begin
      alloc_ptr  <= take_tag ? alloc_advanced : alloc_ptr;
      open_ptr   <= take_tag ? alloc_ptr : open_ptr;
      open_valid <= take_write ? ~take_last : open_valid;
    end
  end

  // A first write beat at the vote writes its ID into the free tag at
  // alloc_ptr, and clears the tag's error bit, whether or not it is taken.
  // The 128 tags then do not wait for the take. The tag is handed out only
  // when the beat is taken, and is written again then.
  logic tag_write;

  assign tag_write = take_first & ~take_read & tag_room;

  for (genvar tag = 0; tag < TAG_COUNT; tag++) begin : g_tag
    logic       tag_clock;
    logic [3:0] id_q;

    assign tag_id[tag] = id_q;

    dob_icg u_gate (
      .clk         (clk),
      .enable      (tag_write & (alloc_ptr[TAG_BITS-1:0] == TAG_BITS'(tag))),
      .test_enable (scan_en),
      .gclk        (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      id_q <= take_id;
    end
  end

  // --------------------------------------------------------------------------
  // Completion records
  // --------------------------------------------------------------------------

  logic [RECORD_BITS:0]     cq_tail;
  logic [RECORD_BITS:0]     cq_written;
  logic [RECORD_BITS:0]     cq_fetch;
  logic [RECORD_BITS:0]     cq_head;
  logic                     cq_stage_valid;
  completion_t              cq_stage;
  logic [RECORD_BITS-1:0]   cq_stage_index;
  logic [2:0]               cq_slots;
  logic [1:0]               cq_fill_ptr;
  logic [1:0]               cq_pop_ptr;
  logic [2:0]               cq_stored;
  wire  [COMPLETION_BITS-1:0] cq_buffer [FETCH_SLOTS];
  completion_t              cq_front;
  logic                     cq_front_valid;
  logic                     cq_pop;
  logic                     cq_fetch_want;
  logic                     cq_capture;
  logic                     word_error;

  // Two words can be on their way between the drain and the staging
  // register, so the window stops three records short of full.
  assign completion_room = (cq_tail - cq_head) <= (RECORD_BITS+1)'((1 << RECORD_BITS) - 3);
  assign cq_front        = completion_t'(cq_buffer[cq_pop_ptr]);
  assign cq_front_valid  = cq_stored != 3'd0;
  assign cq_fetch_want   = (cq_fetch != cq_written) & (32'(cq_slots) < FETCH_SLOTS) & ~flush;
  assign cmp_ready       = flush | (cq_front_valid & ~cq_front.discard);
  assign cq_pop          = ~flush & cq_front_valid & (cq_front.discard | cmp_valid);
  assign word_error      = cq_front.discard | (cmp_status != 2'd0);

  // --------------------------------------------------------------------------
  // Read records
  // --------------------------------------------------------------------------

  logic [RECORD_BITS:0]   rr_tail;
  logic [RECORD_BITS:0]   rr_written;
  logic [RECORD_BITS:0]   rr_fetch;
  logic [RECORD_BITS:0]   rr_head;
  logic [1:0]             rr_stage_count;
  logic                   rr_stage_ptr;
  wire  [11:0]            rr_stage_data  [2];
  wire  [RECORD_BITS-1:0] rr_stage_index [2];
  logic [2:0]             rr_slots;
  logic [1:0]             rr_fill_ptr;
  logic [1:0]             rr_pop_ptr;
  logic [2:0]             rr_stored;
  wire  [11:0]            rr_buffer [FETCH_SLOTS];
  logic [3:0]             rr_front_id;
  logic [7:0]             rr_front_len;
  logic                   rr_front_valid;
  logic                   rr_fetch_want;
  logic                   rr_capture;
  logic                   rr_stage_write;
  logic                   rr_retire;
  logic                   end_beat;

  (* keep *)
  logic [RECORD_BITS:0]   rr_tail_advanced;

  assign rr_tail_advanced = rr_tail + 1'b1;

  assign read_room      = (rr_stage_count != 2'd2) &
                          (rr_tail - rr_head) <= (RECORD_BITS+1)'((1 << RECORD_BITS) - 2);
  assign rr_front_id    = rr_buffer[rr_pop_ptr][11:8];
  assign rr_front_len   = rr_buffer[rr_pop_ptr][7:0];
  assign rr_front_valid = rr_stored != 3'd0;
  assign rr_fetch_want  = (rr_fetch != rr_written) & (32'(rr_slots) < FETCH_SLOTS);
  assign reads_ended    = rr_tail == rr_head;

  // --------------------------------------------------------------------------
  // SRAM arbitration
  // --------------------------------------------------------------------------

  // Completion writes take their macro first. They alternate between the
  // two macros, so every other request waits at most one cycle.
  logic [1:0] grant_cq_write;
  logic [1:0] grant_rr_write;
  logic [1:0] grant_cq_read;
  logic [1:0] grant_rr_read;
  logic       rr_stage_bank;

  assign rr_stage_bank = rr_stage_index[rr_stage_ptr][0];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      grant_cq_write[bank] = cq_stage_valid & (cq_stage_index[0] == 1'(bank));
      grant_rr_write[bank] = ~grant_cq_write[bank] & (rr_stage_count != 2'd0) & (rr_stage_bank == 1'(bank));
      grant_cq_read[bank]  = ~grant_cq_write[bank] & ~grant_rr_write[bank] &
                             cq_fetch_want & (cq_fetch[0] == 1'(bank));
      grant_rr_read[bank]  = ~grant_cq_write[bank] & ~grant_rr_write[bank] & ~grant_cq_read[bank] &
                             rr_fetch_want & (rr_fetch[0] == 1'(bank));

      ram_enable[bank] = grant_cq_write[bank] | grant_rr_write[bank] | grant_cq_read[bank] | grant_rr_read[bank];
      ram_write[bank]  = grant_cq_write[bank] | grant_rr_write[bank];
      if (grant_cq_write[bank]) begin
        ram_addr[bank]  = {1'b0, cq_stage_index[RECORD_BITS-1:1]};
        ram_wdata[bank] = 32'(cq_stage);
      end else if (grant_rr_write[bank]) begin
        ram_addr[bank]  = {1'b1, rr_stage_index[rr_stage_ptr][RECORD_BITS-1:1]};
        ram_wdata[bank] = 32'(rr_stage_data[rr_stage_ptr]);
      end else if (grant_cq_read[bank]) begin
        ram_addr[bank]  = {1'b0, cq_fetch[RECORD_BITS-1:1]};
        ram_wdata[bank] = 32'd0;
      end else begin
        ram_addr[bank]  = {1'b1, rr_fetch[RECORD_BITS-1:1]};
        ram_wdata[bank] = 32'd0;
      end
    end
  end

  assign rr_stage_write = |grant_rr_write;

  // --------------------------------------------------------------------------
  // SRAM read capture
  // --------------------------------------------------------------------------

  // Each macro output is captured by its own register at the edge after the
  // read, then handed to the fetch buffers a cycle later.
  logic [1:0]  read_was_cq;
  logic [1:0]  read_was_rr;
  logic [1:0]  capture_cq;
  logic [1:0]  capture_rr;
  wire  [31:0] capture_data [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_was_cq <= 2'b00;
      read_was_rr <= 2'b00;
      capture_cq  <= 2'b00;
      capture_rr  <= 2'b00;
    end else begin
      read_was_cq <= grant_cq_read & {2{~flush}};
      read_was_rr <= grant_rr_read;
      capture_cq  <= read_was_cq & {2{~flush}};
      capture_rr  <= read_was_rr;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_capture
    logic        capture_clock;
    logic [31:0] data_q;

    assign capture_data[bank] = data_q;

    dob_icg u_gate (
      .clk         (clk),
      .enable      (read_was_cq[bank] | read_was_rr[bank]),
      .test_enable (scan_en),
      .gclk        (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      data_q <= ram_rdata[bank];
    end
  end

  assign cq_capture = |capture_cq;
  assign rr_capture = |capture_rr;

  // --------------------------------------------------------------------------
  // Completion record pointers and buffer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cq_tail        <= '0;
      cq_written     <= '0;
      cq_fetch       <= '0;
      cq_head        <= '0;
      cq_stage_valid <= 1'b0;
      cq_slots       <= '0;
      cq_fill_ptr    <= '0;
      cq_pop_ptr     <= '0;
      cq_stored      <= '0;
    end else if (flush) begin
      cq_tail        <= '0;
      cq_written     <= '0;
      cq_fetch       <= '0;
      cq_head        <= '0;
      cq_stage_valid <= 1'b0;
      cq_slots       <= '0;
      cq_fill_ptr    <= '0;
      cq_pop_ptr     <= '0;
      cq_stored      <= '0;
    end else begin
      cq_stage_valid <= completion_push;
      if (completion_push) begin
        cq_tail <= cq_tail + 1'b1;
      end
      if (cq_stage_valid) begin
        cq_written <= cq_written + 1'b1;
      end
      if (|grant_cq_read) begin
        cq_fetch <= cq_fetch + 1'b1;
      end
      if (cq_capture) begin
        cq_fill_ptr <= cq_fill_ptr + 1'b1;
      end
      if (cq_pop) begin
        cq_head    <= cq_head + 1'b1;
        cq_pop_ptr <= cq_pop_ptr + 1'b1;
      end
      cq_slots  <= cq_slots + 3'(|grant_cq_read) - 3'(cq_pop);
      cq_stored <= cq_stored + 3'(cq_capture) - 3'(cq_pop);
    end
  end

  logic cq_stage_clock;

  dob_icg u_cq_stage_gate (
    .clk         (clk),
    .enable      (completion_push),
    .test_enable (scan_en),
    .gclk        (cq_stage_clock)
  );

  always_ff @(posedge cq_stage_clock) begin
    cq_stage       <= completion;
    cq_stage_index <= cq_tail[RECORD_BITS-1:0];
  end

  for (genvar slot = 0; slot < FETCH_SLOTS; slot++) begin : g_cq_slot
    logic                       slot_clock;
    logic [COMPLETION_BITS-1:0] record_q;

    assign cq_buffer[slot] = record_q;

    dob_icg u_gate (
      .clk         (clk),
      .enable      (cq_capture & (cq_fill_ptr == 2'(slot))),
      .test_enable (scan_en),
      .gclk        (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      record_q <= capture_data[capture_cq[1]][COMPLETION_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // B order
  // --------------------------------------------------------------------------

  // B responses leave in tag order, which is AW order, so the order of
  // every ID holds. A word's completion finishes every tag below its limit.
  assign b_valid = head_ptr != done_ptr;
  assign b_id    = tag_id[head_ptr[TAG_BITS-1:0]];
  assign b_resp  = tag_error[head_ptr[TAG_BITS-1:0]] ? RESP_SLVERR : RESP_OKAY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ptr  <= '0;
      done_ptr  <= '0;
      tag_error <= '0;
    end else begin
      if (b_valid && b_ready) begin
        head_ptr <= head_ptr + 1'b1;
      end
      if (flush) begin
        done_ptr <= tag_floor;
      end else if (cq_pop) begin
        done_ptr <= cq_front.tag_limit;
      end
      for (int tag = 0; tag < TAG_COUNT; tag++) begin
        if (flush) begin
          tag_error[tag] <= 1'b1;
        end else if (tag_write && alloc_ptr[TAG_BITS-1:0] == TAG_BITS'(tag)) begin
          tag_error[tag] <= 1'b0;
        end else if (cq_pop && word_error &&
                     (cq_front.tag_first == TAG_BITS'(tag) ||
                      (cq_front.has_second && cq_front.tag_second == TAG_BITS'(tag)))) begin
          tag_error[tag] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read record pointers and buffer
  // --------------------------------------------------------------------------

  logic [8:0] done_count [16];
  logic [7:0] received   [16];
  logic       front_done;

  assign front_done = done_count[rr_front_id] != 9'd0;
  assign rr_retire  = rr_front_valid & (front_done | (end_beat & end_last));
  assign end_valid  = flush & rr_front_valid & ~front_done;
  assign end_id     = rr_front_id;
  assign end_last   = received[rr_front_id] == rr_front_len;
  assign end_beat   = end_valid & end_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_tail        <= '0;
      rr_written     <= '0;
      rr_fetch       <= '0;
      rr_head        <= '0;
      rr_stage_count <= '0;
      rr_stage_ptr   <= 1'b0;
      rr_slots       <= '0;
      rr_fill_ptr    <= '0;
      rr_pop_ptr     <= '0;
      rr_stored      <= '0;
    end else begin
      rr_tail <= take_record ? rr_tail_advanced : rr_tail;
      if (rr_stage_write) begin
        rr_written   <= rr_written + 1'b1;
        rr_stage_ptr <= ~rr_stage_ptr;
      end
      rr_stage_count <= rr_stage_count + 2'(take_record) - 2'(rr_stage_write);
      if (|grant_rr_read) begin
        rr_fetch <= rr_fetch + 1'b1;
      end
      if (rr_capture) begin
        rr_fill_ptr <= rr_fill_ptr + 1'b1;
      end
      if (rr_retire) begin
        rr_head    <= rr_head + 1'b1;
        rr_pop_ptr <= rr_pop_ptr + 1'b1;
      end
      rr_slots  <= rr_slots + 3'(|grant_rr_read) - 3'(rr_retire);
      rr_stored <= rr_stored + 3'(rr_capture) - 3'(rr_retire);
    end
  end

  logic rr_stage_slot;

  assign rr_stage_slot = rr_stage_ptr ^ (rr_stage_count != 2'd0);

  for (genvar slot = 0; slot < 2; slot++) begin : g_rr_stage
    logic                   slot_clock;
    logic [11:0]            data_q;
    logic [RECORD_BITS-1:0] index_q;

    assign rr_stage_data[slot]  = data_q;
    assign rr_stage_index[slot] = index_q;

    dob_icg u_gate (
      .clk         (clk),
      .enable      (take_record & (rr_stage_slot == 1'(slot))),
      .test_enable (scan_en),
      .gclk        (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      data_q  <= {take_id, take_len};
      index_q <= rr_tail[RECORD_BITS-1:0];
    end
  end

  for (genvar slot = 0; slot < FETCH_SLOTS; slot++) begin : g_rr_slot
    logic        slot_clock;
    logic [11:0] record_q;

    assign rr_buffer[slot] = record_q;

    dob_icg u_gate (
      .clk         (clk),
      .enable      (rr_capture & (rr_fill_ptr == 2'(slot))),
      .test_enable (scan_en),
      .gclk        (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      record_q <= capture_data[capture_rr[1]][11:0];
    end
  end

  // Per-ID read progress
  logic [15:0] read_ended;
  logic [15:0] read_retired;

  always_comb begin
    for (int id = 0; id < 16; id++) begin
      read_ended[id]   = read_beat & read_beat_last & (read_beat_id == 4'(id));
      read_retired[id] = rr_front_valid & front_done & (rr_front_id == 4'(id));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int id = 0; id < 16; id++) begin
        done_count[id] <= '0;
        received[id]   <= '0;
      end
    end else begin
      for (int id = 0; id < 16; id++) begin
        done_count[id] <= done_count[id] + 9'(read_ended[id]) - 9'(read_retired[id]);
        if (read_beat && read_beat_id == 4'(id)) begin
          received[id] <= read_beat_last ? 8'd0 : received[id] + 8'd1;
        end else if (end_beat && rr_front_id == 4'(id)) begin
          received[id] <= end_last ? 8'd0 : received[id] + 8'd1;
        end
      end
    end
  end

endmodule
