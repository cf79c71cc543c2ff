// ----------------------------------------------------------------------------
// dob_merge_window.sv
// Word merge window, fills, drain register and read ordering
// ----------------------------------------------------------------------------

module dob_merge_window
  import dob_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    flush,

  // Voted request
  /* verilator lint_off UNUSEDSIGNAL */
  input  request_t                voted,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    voted_valid,
  output logic                    accept,

  // Tracker state
  input  logic [TAG_BITS-1:0]     beat_tag,
  input  logic                    tag_room,
  input  logic                    read_room,
  input  logic [TAG_PTR_BITS-1:0] tag_head,
  input  logic [TAG_PTR_BITS-1:0] tag_floor,
  input  logic                    completion_room,
  output logic                    completion_push,
  output completion_t             completion,

  // Write words
  output logic                    wb_valid,
  input  logic                    wb_ready,
  output logic [63:0]             wb_data,
  output logic [31:3]             wb_addr,
  output logic [3:0]              wb_cache,
  output logic [2:0]              wb_prot,

  // Read and fill requests
  output logic                    rq_valid,
  input  logic                    rq_ready,
  output logic [4:0]              rq_id,
  output logic [31:0]             rq_addr,
  output logic [7:0]              rq_len,
  output logic [2:0]              rq_size,
  output logic [1:0]              rq_burst,
  output logic [3:0]              rq_cache,
  output logic [2:0]              rq_prot,
  output logic [SEQ_BITS-1:0]     rq_wseq,

  // Fill data
  input  logic                    fill_valid,
  input  logic [3:0]              fill_entry,
  input  logic [63:0]             fill_data,
  input  logic                    fill_error
);

  localparam int ENTRIES      = WINDOW_ENTRIES;
  localparam int INDEX_BITS   = $clog2(ENTRIES);
  localparam int WAIT_DEPTH   = 4;
  localparam int WAIT_BITS    = $clog2(WAIT_DEPTH);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0]  entry_valid;
  logic [ENTRIES-1:0]  entry_fill_need;
  logic [ENTRIES-1:0]  entry_fill_sent;
  logic [ENTRIES-1:0]  entry_fill_back;
  logic [ENTRIES-1:0]  entry_discard;
  logic [ENTRIES-1:0]  entry_has_second;
  wire  [31:3]         entry_addr       [ENTRIES];
  wire  [3:0]          entry_cache      [ENTRIES];
  wire  [2:0]          entry_prot       [ENTRIES];
  wire  [63:0]         entry_data       [ENTRIES];
  wire  [7:0]          entry_lanes      [ENTRIES];
  wire  [TAG_BITS-1:0] entry_tag_first  [ENTRIES];
  logic [TAG_BITS-1:0] entry_tag_second [ENTRIES];

  // One bit per pair i < j, set while entry i was allocated before entry j
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  logic [PAIRS-1:0] older;

  function automatic int pair(input int first, input int second);
    return first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  function automatic logic is_older(input int first, input int second);
    if (first < second) begin
      return older[pair(first, second)];
    end
    return ~older[pair(second, first)];
  endfunction

  logic        fill_held;
  logic [3:0]  fill_held_entry;
  logic [63:0] fill_held_data;
  logic        fill_held_error;

  // --------------------------------------------------------------------------
  // Vote stage
  // --------------------------------------------------------------------------

  logic [31:3]        beat_word;
  logic               beat_full;
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] attributes_equal;
  logic [ENTRIES-1:0] tags_full;
  logic [ENTRIES-1:0] mergeable;
  logic               hit_any;
  logic               hit_blocked;
  logic               hit_mergeable;
  logic               free_any;
  logic [INDEX_BITS-1:0] free_index;
  logic               write_room;
  logic               write_ok;
  logic               read_ok;
  logic               read_stage_room;
  logic               write_common;
  logic               do_read;
  logic [ENTRIES-1:0] merge;
  logic               allocate;

  assign beat_word = voted.addr[31:3];
  assign beat_full = &voted.strb;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      hit[entry]              = entry_valid[entry] & (entry_addr[entry] == beat_word);
      attributes_equal[entry] = {entry_cache[entry], entry_prot[entry]} == {voted.cache, voted.prot};
      tags_full[entry]        = entry_has_second[entry] & (entry_tag_second[entry] != beat_tag);
    end
  end

  always_comb begin
    free_any   = 1'b0;
    free_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_any   = 1'b1;
        free_index = INDEX_BITS'(entry);
      end
    end
  end

  // A beat that meets its word under other attributes, or an entry that
  // already holds two transactions, waits here until that entry drains.
  // A word is held by one entry at most. With an entry free, a write is
  // refused only where it hits an entry that cannot take it, so the early
  // free_any selects between two reductions of equal depth.
  assign mergeable     = attributes_equal & ~tags_full;
  assign hit_any       = |hit;
  assign hit_blocked   = |(hit & ~mergeable);
  assign hit_mergeable = |(hit & mergeable);
  assign write_room    = (~voted.first | tag_room) & ~fill_held;

  // A write waits in the cycle in which fill data is laid into an entry,
  // so every entry lane takes its data from one shared bus.
  always_comb begin
    if (flush) begin
      write_ok = ~voted.first | tag_room;
      read_ok  = read_room;
    end else begin
      write_ok = (free_any ? ~hit_blocked : hit_mergeable) & write_room;
      read_ok  = read_room & read_stage_room;
    end
  end

  // The merge and allocation enables skip the reductions above, since the
  // one entry that holds the word decides alone whether the beat merges.
  assign accept       = voted.read ? read_ok : write_ok;
  assign write_common = voted_valid & ~voted.read & ~flush & write_room;
  assign do_read      = voted_valid & accept & voted.read & ~flush;
  assign merge        = hit & mergeable & {ENTRIES{write_common}};
  assign allocate     = write_common & ~hit_any & free_any;

  // --------------------------------------------------------------------------
  // Drain selection
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] entry_ready;
  logic [ENTRIES-1:0] select;
  logic               drain_valid;
  logic               drain_discard;
  logic               drain_advance;
  logic               drain_open;
  logic               drain_offer;
  logic               cancel;
  logic               drain_load;
  logic [ENTRIES-1:0] drained;
  logic [INDEX_BITS-1:0] select_index;

  assign entry_ready = entry_valid & (~entry_fill_need | entry_fill_back);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      select[entry] = entry_ready[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry && entry_ready[other] && is_older(other, entry)) begin
          select[entry] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    select_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (select[entry]) begin
        select_index = INDEX_BITS'(entry);
      end
    end
  end

  // A beat that merges into the selected entry cancels its drain, so the
  // merged lanes are not lost. The entry is selected again next cycle.
  assign drain_advance = drain_valid & (drain_discard | wb_ready);
  assign drain_open    = ~drain_valid | drain_advance;
  assign drain_offer   = (|select) & drain_open & completion_room & ~flush;
  assign cancel        = |(select & merge);
  assign drain_load    = drain_offer & ~cancel;
  assign drained       = select & {ENTRIES{drain_load}};

  // --------------------------------------------------------------------------
  // Fill data
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_held <= 1'b0;
    end else begin
      fill_held <= fill_valid & ~flush;
    end
  end

  logic fill_clock;

  dob_icg u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gclk        (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_held_entry <= fill_entry;
    fill_held_data  <= fill_data;
    fill_held_error <= fill_error;
  end

  // --------------------------------------------------------------------------
  // Fill requests
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0]    fill_wanted;
  logic                  fill_any;
  logic [INDEX_BITS-1:0] fill_index;
  logic                  rq_open;
  logic                  wait_head_ready;
  logic                  prefer_read;
  logic                  issue_fill;
  logic                  issue_read;

  assign fill_wanted = entry_valid & entry_fill_need & ~entry_fill_sent;

  always_comb begin
    fill_any   = 1'b0;
    fill_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (fill_wanted[entry]) begin
        fill_any   = 1'b1;
        fill_index = INDEX_BITS'(entry);
      end
    end
  end

  assign rq_open    = (~rq_valid | rq_ready) & ~flush;
  assign issue_read = rq_open & wait_head_ready & (prefer_read | ~fill_any);
  assign issue_fill = rq_open & fill_any & ~issue_read;

  // --------------------------------------------------------------------------
  // Entry registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid     <= '0;
      entry_fill_need <= '0;
      entry_fill_sent <= '0;
      entry_fill_back <= '0;
      entry_discard   <= '0;
    end else if (flush) begin
      entry_valid     <= '0;
      entry_fill_need <= '0;
      entry_fill_sent <= '0;
      entry_fill_back <= '0;
      entry_discard   <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocate && free_index == INDEX_BITS'(entry)) begin
          entry_valid[entry]     <= 1'b1;
          entry_fill_need[entry] <= ~beat_full;
          entry_fill_sent[entry] <= 1'b0;
          entry_fill_back[entry] <= 1'b0;
          entry_discard[entry]   <= 1'b0;
        end else begin
          if (drained[entry]) begin
            entry_valid[entry] <= 1'b0;
          end
          if (issue_fill && fill_index == INDEX_BITS'(entry)) begin
            entry_fill_sent[entry] <= 1'b1;
          end
          if (fill_held && fill_held_entry == 4'(entry)) begin
            entry_fill_back[entry] <= 1'b1;
            entry_discard[entry]   <= fill_held_error;
          end
        end
      end
    end
  end

  logic [63:0] lane_data;

  assign lane_data = fill_held ? fill_held_data : voted.data;

  // The fixed fields load through one gate on allocation, the lane mask
  // through one on every write and each data lane through its own, so no
  // bank needs a hold multiplexer.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic allocate_here;
    logic write_here;
    logic fill_here;
    logic fixed_clock;
    logic lanes_clock;
    logic [31:3]         addr_q;
    logic [3:0]          cache_q;
    logic [2:0]          prot_q;
    logic [TAG_BITS-1:0] tag_q;
    logic [7:0]          lanes_q;

    assign entry_addr[entry]      = addr_q;
    assign entry_cache[entry]     = cache_q;
    assign entry_prot[entry]      = prot_q;
    assign entry_tag_first[entry] = tag_q;
    assign entry_lanes[entry]     = lanes_q;

    assign allocate_here = allocate & (free_index == INDEX_BITS'(entry));
    assign write_here    = allocate_here | merge[entry];
    assign fill_here     = fill_held & (fill_held_entry == 4'(entry));

    dob_icg u_fixed_gate (
      .clk         (clk),
      .enable      (allocate_here),
      .test_enable (scan_en),
      .gclk        (fixed_clock)
    );

    always_ff @(posedge fixed_clock) begin
      addr_q  <= beat_word;
      cache_q <= voted.cache;
      prot_q  <= voted.prot;
      tag_q   <= beat_tag;
    end

    dob_icg u_lanes_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gclk        (lanes_clock)
    );

    always_ff @(posedge lanes_clock) begin
      lanes_q <= (allocate_here ? 8'h00 : lanes_q) | voted.strb;
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic       beat_lane;
      logic       fill_lane;
      logic       lane_clock;
      logic [7:0] byte_q;

      assign entry_data[entry][lane*8 +: 8] = byte_q;

      assign beat_lane = write_here & voted.strb[lane];
      assign fill_lane = fill_here & ~entry_lanes[entry][lane];

      dob_icg u_gate (
        .clk         (clk),
        .enable      (beat_lane | fill_lane),
        .test_enable (scan_en),
        .gclk        (lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        byte_q <= lane_data[lane*8 +: 8];
      end
    end
  end

  // Second transaction of an entry
  // tag_second follows the beat's tag until has_second is set, because it
  // is read only behind has_second, and its load then waits for nothing.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate && free_index == INDEX_BITS'(entry)) begin
        entry_has_second[entry] <= 1'b0;
      end else if (merge[entry] && !entry_has_second[entry] && entry_tag_first[entry] != beat_tag) begin
        entry_has_second[entry] <= 1'b1;
      end
      if (!entry_has_second[entry]) begin
        entry_tag_second[entry] <= beat_tag;
      end
    end
  end

  // Allocation order
  always_ff @(posedge clk) begin
    if (allocate) begin
      for (int first = 0; first < ENTRIES; first++) begin
        for (int second = first + 1; second < ENTRIES; second++) begin
          if (free_index == INDEX_BITS'(second)) begin
            older[pair(first, second)] <= 1'b1;
          end else if (free_index == INDEX_BITS'(first)) begin
            older[pair(first, second)] <= 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drain register
  // --------------------------------------------------------------------------

  logic [31:3]         drain_addr;
  logic [63:0]         drain_data;
  logic [3:0]          drain_cache;
  logic [2:0]          drain_prot;
  logic [TAG_BITS-1:0] drain_tag_first;
  logic [TAG_BITS-1:0] drain_tag_second;
  logic                drain_has_second;
  logic                drain_loaded;
  logic [SEQ_BITS-1:0] words_handed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid   <= 1'b0;
      drain_discard <= 1'b0;
      drain_loaded  <= 1'b0;
    end else if (flush) begin
      drain_valid   <= 1'b0;
      drain_discard <= 1'b0;
      drain_loaded  <= 1'b0;
    end else begin
      if (drain_load) begin
        drain_valid   <= 1'b1;
        drain_discard <= entry_discard[select_index];
      end else if (drain_advance) begin
        drain_valid <= 1'b0;
      end
      drain_loaded <= drain_load;
    end
  end

  // The count runs on through a memory-side reset, because the write
  // buffer orders requests against the count at which its link came up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_handed <= '0;
    end else if (wb_valid && wb_ready) begin
      words_handed <= words_handed + 1'b1;
    end
  end

  // The drain data registers load on every offer, cancelled or not. A
  // cancelled load leaves drain_valid low, and the register was empty or
  // handing its word over, so its old contents are no longer needed.
  logic drain_clock;

  dob_icg u_drain_gate (
    .clk         (clk),
    .enable      (drain_offer),
    .test_enable (scan_en),
    .gclk        (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    drain_addr       <= entry_addr[select_index];
    drain_data       <= entry_data[select_index];
    drain_cache      <= entry_cache[select_index];
    drain_prot       <= entry_prot[select_index];
    drain_tag_first  <= entry_tag_first[select_index];
    drain_tag_second <= entry_tag_second[select_index];
    drain_has_second <= entry_has_second[select_index];
  end

  assign wb_valid = drain_valid & ~drain_discard;
  assign wb_data  = drain_data;
  assign wb_addr  = drain_addr;
  assign wb_cache = drain_cache;
  assign wb_prot  = drain_prot;

  // --------------------------------------------------------------------------
  // Completion record
  // --------------------------------------------------------------------------

  // One cycle after the drain the window no longer holds the word, so the
  // oldest tag still in the window or still open bounds what this word's
  // completion finishes.
  // Entries are allocated in vote order and tags are too, so the oldest
  // valid entry holds the oldest tag of the window.
  logic [ENTRIES-1:0]      oldest;
  logic [TAG_BITS-1:0]     oldest_tag;
  logic [TAG_PTR_BITS-1:0] floor_distance;
  logic [TAG_PTR_BITS-1:0] oldest_distance;
  logic [TAG_PTR_BITS-1:0] limit_distance;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      oldest[entry] = entry_valid[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry && entry_valid[other] && is_older(other, entry)) begin
          oldest[entry] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    oldest_tag = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      oldest_tag = oldest_tag | (entry_tag_first[entry] & {TAG_BITS{oldest[entry]}});
    end
  end

  assign floor_distance  = tag_floor - tag_head;
  assign oldest_distance = {1'b0, oldest_tag - tag_head[TAG_BITS-1:0]};
  assign limit_distance  = (|entry_valid) && oldest_distance < floor_distance ? oldest_distance : floor_distance;

  assign completion_push       = drain_loaded & ~flush;
  assign completion.discard    = drain_discard;
  assign completion.has_second = drain_has_second;
  assign completion.tag_first  = drain_tag_first;
  assign completion.tag_second = drain_tag_second;
  assign completion.tag_limit  = tag_head + limit_distance;

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  // The word range inside the 4 KB page is worked out from the voted AR,
  // so the overlap test of the next cycle starts from registers. The last
  // beat of an INCR burst starts at the aligned address plus len << size
  // and lies in one word. A WRAP burst covers len >> (3 - size) words past
  // its aligned start, a power of two less one, used as a mask.
  logic [7:0]  vote_len;
  logic [2:0]  vote_size;
  logic [1:0]  vote_burst;
  logic [2:0]  vote_low_bits;
  logic [11:0] vote_span_bytes;
  logic [8:0]  vote_span_words;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] vote_last_beat;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  vote_word_low;
  logic [8:0]  vote_word_high;

  assign vote_len        = voted.data[READ_LEN_LSB +: 8];
  assign vote_size       = voted.data[READ_SIZE_LSB +: 3];
  assign vote_burst      = voted.data[READ_BURST_LSB +: 2];
  assign vote_low_bits   = voted.addr[2:0] & ~((3'd1 << vote_size[1:0]) - 3'd1);
  assign vote_span_bytes = {4'd0, vote_len} << vote_size[1:0];
  assign vote_span_words = vote_span_bytes[11:3];
  assign vote_last_beat  = {1'b0, voted.addr[11:3], vote_low_bits} + {1'b0, vote_span_bytes};

  // A burst that runs past the page is cut at the page end.
  always_comb begin
    case (vote_burst)
      BURST_FIXED: begin
        vote_word_low  = voted.addr[11:3];
        vote_word_high = voted.addr[11:3];
      end
      BURST_WRAP: begin
        vote_word_low  = voted.addr[11:3] & ~vote_span_words;
        vote_word_high = voted.addr[11:3] | vote_span_words;
      end
      default: begin
        vote_word_low  = voted.addr[11:3];
        vote_word_high = vote_last_beat[12] ? 9'h1FF : vote_last_beat[11:3];
      end
    endcase
  end

  logic        read_stage_valid;
  logic [3:0]  read_stage_id;
  logic [31:0] read_stage_addr;
  logic [7:0]  read_stage_len;
  logic [2:0]  read_stage_size;
  logic [1:0]  read_stage_burst;
  logic [3:0]  read_stage_cache;
  logic [2:0]  read_stage_prot;
  logic [8:0]  read_word_low;
  logic [8:0]  read_word_high;
  logic        read_stage_move;
  logic [WAIT_BITS:0] wait_count;
  logic [ENTRIES-1:0] read_overlap;

  assign read_stage_move = read_stage_valid & (32'(wait_count) < WAIT_DEPTH);
  assign read_stage_room = ~read_stage_valid | (32'(wait_count) < WAIT_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
    end else if (flush) begin
      read_stage_valid <= 1'b0;
    end else begin
      read_stage_valid <= do_read | (read_stage_valid & ~read_stage_move);
    end
  end

  logic read_stage_clock;

  dob_icg u_read_stage_gate (
    .clk         (clk),
    .enable      (do_read),
    .test_enable (scan_en),
    .gclk        (read_stage_clock)
  );

  always_ff @(posedge read_stage_clock) begin
    read_stage_id    <= voted.id;
    read_stage_addr  <= voted.addr;
    read_stage_len   <= vote_len;
    read_stage_size  <= vote_size;
    read_stage_burst <= vote_burst;
    read_stage_cache <= voted.cache;
    read_stage_prot  <= voted.prot;
    read_word_low    <= vote_word_low;
    read_word_high   <= vote_word_high;
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_overlap[entry] = entry_valid[entry] &
                            (entry_addr[entry][31:12] == read_stage_addr[31:12]) &
                            (entry_addr[entry][11:3] >= read_word_low) &
                            (entry_addr[entry][11:3] <= read_word_high);
    end
  end

  // --------------------------------------------------------------------------
  // Reads waiting for older words
  // --------------------------------------------------------------------------

  logic [WAIT_BITS-1:0] wait_write_ptr;
  logic [WAIT_BITS-1:0] wait_read_ptr;
  logic [ENTRIES-1:0]   wait_mask  [WAIT_DEPTH];
  wire  [3:0]           wait_id    [WAIT_DEPTH];
  wire  [31:0]          wait_addr  [WAIT_DEPTH];
  wire  [7:0]           wait_len   [WAIT_DEPTH];
  wire  [2:0]           wait_size  [WAIT_DEPTH];
  wire  [1:0]           wait_burst [WAIT_DEPTH];
  wire  [3:0]           wait_cache [WAIT_DEPTH];
  wire  [2:0]           wait_prot  [WAIT_DEPTH];

  assign wait_head_ready = (wait_count != '0) & (wait_mask[wait_read_ptr] == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_write_ptr <= '0;
      wait_read_ptr  <= '0;
      wait_count     <= '0;
    end else if (flush) begin
      wait_write_ptr <= '0;
      wait_read_ptr  <= '0;
      wait_count     <= '0;
    end else begin
      if (read_stage_move) begin
        wait_write_ptr <= wait_write_ptr + 1'b1;
      end
      if (issue_read) begin
        wait_read_ptr <= wait_read_ptr + 1'b1;
      end
      wait_count <= wait_count + (WAIT_BITS+1)'(read_stage_move) - (WAIT_BITS+1)'(issue_read);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < WAIT_DEPTH; slot++) begin
      if (read_stage_move && wait_write_ptr == WAIT_BITS'(slot)) begin
        wait_mask[slot] <= read_overlap & ~drained;
      end else begin
        wait_mask[slot] <= wait_mask[slot] & ~drained;
      end
    end
  end

  for (genvar slot = 0; slot < WAIT_DEPTH; slot++) begin : g_wait
    logic        slot_clock;
    logic [55:0] request_q;

    assign {wait_id[slot], wait_addr[slot], wait_len[slot], wait_size[slot],
            wait_burst[slot], wait_cache[slot], wait_prot[slot]} = request_q;

    dob_icg u_gate (
      .clk         (clk),
      .enable      (read_stage_move & (wait_write_ptr == WAIT_BITS'(slot))),
      .test_enable (scan_en),
      .gclk        (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      request_q <= {read_stage_id, read_stage_addr, read_stage_len, read_stage_size,
                    read_stage_burst, read_stage_cache, read_stage_prot};
    end
  end

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_valid    <= 1'b0;
      prefer_read <= 1'b0;
    end else if (flush) begin
      rq_valid    <= 1'b0;
    end else begin
      if (issue_read || issue_fill) begin
        rq_valid    <= 1'b1;
        prefer_read <= issue_fill;
      end else if (rq_ready) begin
        rq_valid <= 1'b0;
      end
    end
  end

  // The sequence counts the word in the drain register, which a fill or a
  // read must not overtake on its way to memory.
  logic rq_clock;

  dob_icg u_rq_gate (
    .clk         (clk),
    .enable      (issue_read | issue_fill),
    .test_enable (scan_en),
    .gclk        (rq_clock)
  );

  always_ff @(posedge rq_clock) begin
    if (issue_read) begin
      rq_id    <= {1'b0, wait_id[wait_read_ptr]};
      rq_addr  <= wait_addr[wait_read_ptr];
      rq_len   <= wait_len[wait_read_ptr];
      rq_size  <= wait_size[wait_read_ptr];
      rq_burst <= wait_burst[wait_read_ptr];
      rq_cache <= wait_cache[wait_read_ptr];
      rq_prot  <= wait_prot[wait_read_ptr];
      rq_wseq  <= words_handed + SEQ_BITS'(wb_valid);
    end else begin
      rq_id    <= {1'b1, fill_index};
      rq_addr  <= {entry_addr[fill_index], 3'b000};
      rq_len   <= 8'd0;
      rq_size  <= 3'd3;
      rq_burst <= BURST_INCR;
      rq_cache <= entry_cache[fill_index];
      rq_prot  <= entry_prot[fill_index];
      rq_wseq  <= words_handed + SEQ_BITS'(wb_valid);
    end
  end

endmodule
