// ----------------------------------------------------------------------------
// dob_merge_window.sv
// Word merge window, fills, drain register and read ordering
// ----------------------------------------------------------------------------

module dob_merge_window
  import dob_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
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
  logic [31:3]         entry_addr       [ENTRIES];
  logic [3:0]          entry_cache      [ENTRIES];
  logic [2:0]          entry_prot       [ENTRIES];
  logic [63:0]         entry_data       [ENTRIES];
  logic [7:0]          entry_lanes      [ENTRIES];
  logic [TAG_BITS-1:0] entry_tag_first  [ENTRIES];
  logic [TAG_BITS-1:0] entry_tag_second [ENTRIES];

  // older[i][j] for i < j: entry i was allocated before entry j
  logic [ENTRIES-1:0]  older [ENTRIES];

  function automatic logic is_older(input int first, input int second);
    if (first < second) begin
      return older[first][second];
    end
    return ~older[second][first];
  endfunction

  // --------------------------------------------------------------------------
  // Vote stage: match, merge or allocate
  // --------------------------------------------------------------------------

  logic [31:3]        beat_word;
  logic               beat_full;
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] attributes_equal;
  logic [ENTRIES-1:0] tags_full;
  logic               hit_any;
  logic               hit_mergeable;
  logic               free_any;
  logic [INDEX_BITS-1:0] free_index;
  logic               write_ok;
  logic               read_ok;
  logic               read_stage_room;
  logic               do_write;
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
  assign hit_any       = |hit;
  assign hit_mergeable = |(hit & attributes_equal & ~tags_full);

  always_comb begin
    if (flush) begin
      write_ok = ~voted.first | tag_room;
      read_ok  = read_room;
    end else begin
      write_ok = (hit_any ? hit_mergeable : free_any) & (~voted.first | tag_room);
      read_ok  = read_room & read_stage_room;
    end
  end

  assign accept   = voted.read ? read_ok : write_ok;
  assign do_write = voted_valid & accept & ~voted.read & ~flush;
  assign do_read  = voted_valid & accept & voted.read & ~flush;
  assign merge    = hit & {ENTRIES{do_write}};
  assign allocate = do_write & ~hit_any;

  // --------------------------------------------------------------------------
  // Drain selection
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] entry_ready;
  logic [ENTRIES-1:0] select;
  logic               drain_valid;
  logic               drain_discard;
  logic               drain_advance;
  logic               drain_open;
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
  // merged lanes are not lost; the entry is selected again next cycle.
  assign drain_advance = drain_valid & (drain_discard | wb_ready);
  assign drain_open    = ~drain_valid | drain_advance;
  assign cancel        = |(select & merge);
  assign drain_load    = (|select) & drain_open & completion_room & ~flush & ~cancel;
  assign drained       = select & {ENTRIES{drain_load}};

  // --------------------------------------------------------------------------
  // Fill data
  // --------------------------------------------------------------------------

  logic        fill_held;
  logic [3:0]  fill_held_entry;
  logic [63:0] fill_held_data;
  logic        fill_held_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_held <= 1'b0;
    end else begin
      fill_held <= fill_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_held_entry <= fill_entry;
      fill_held_data  <= fill_data;
      fill_held_error <= fill_error;
    end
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

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate && free_index == INDEX_BITS'(entry)) begin
        entry_addr[entry]       <= beat_word;
        entry_cache[entry]      <= voted.cache;
        entry_prot[entry]       <= voted.prot;
        entry_data[entry]       <= voted.data;
        entry_lanes[entry]      <= voted.strb;
        entry_tag_first[entry]  <= beat_tag;
        entry_has_second[entry] <= 1'b0;
      end else begin
        for (int lane = 0; lane < 8; lane++) begin
          if (merge[entry] && voted.strb[lane]) begin
            entry_data[entry][lane*8 +: 8] <= voted.data[lane*8 +: 8];
          end else if (fill_held && fill_held_entry == 4'(entry) && !entry_lanes[entry][lane]) begin
            entry_data[entry][lane*8 +: 8] <= fill_held_data[lane*8 +: 8];
          end
        end
        if (merge[entry]) begin
          entry_lanes[entry] <= entry_lanes[entry] | voted.strb;
          if (!entry_has_second[entry] && entry_tag_first[entry] != beat_tag) begin
            entry_tag_second[entry] <= beat_tag;
            entry_has_second[entry] <= 1'b1;
          end
        end
      end
    end
  end

  // Allocation order: a new entry is younger than every other
  always_ff @(posedge clk) begin
    if (allocate) begin
      for (int first = 0; first < ENTRIES; first++) begin
        for (int second = first + 1; second < ENTRIES; second++) begin
          if (free_index == INDEX_BITS'(second)) begin
            older[first][second] <= 1'b1;
          end else if (free_index == INDEX_BITS'(first)) begin
            older[first][second] <= 1'b0;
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
      words_handed  <= '0;
    end else if (flush) begin
      drain_valid   <= 1'b0;
      drain_discard <= 1'b0;
      drain_loaded  <= 1'b0;
      words_handed  <= '0;
    end else begin
      if (drain_load) begin
        drain_valid   <= 1'b1;
        drain_discard <= entry_discard[select_index];
      end else if (drain_advance) begin
        drain_valid <= 1'b0;
      end
      drain_loaded <= drain_load;
      if (wb_valid && wb_ready) begin
        words_handed <= words_handed + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_load) begin
      drain_addr       <= entry_addr[select_index];
      drain_data       <= entry_data[select_index];
      drain_cache      <= entry_cache[select_index];
      drain_prot       <= entry_prot[select_index];
      drain_tag_first  <= entry_tag_first[select_index];
      drain_tag_second <= entry_tag_second[select_index];
      drain_has_second <= entry_has_second[select_index];
    end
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
  logic [TAG_PTR_BITS-1:0] limit_distance;

  always_comb begin
    logic [TAG_PTR_BITS-1:0] distance;
    limit_distance = tag_floor - tag_head;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      distance = {1'b0, entry_tag_first[entry] - tag_head[TAG_BITS-1:0]};
      if (entry_valid[entry] && distance < limit_distance) begin
        limit_distance = distance;
      end
    end
  end

  assign completion_push       = drain_loaded & ~flush;
  assign completion.discard    = drain_discard;
  assign completion.has_second = drain_has_second;
  assign completion.tag_first  = drain_tag_first;
  assign completion.tag_second = drain_tag_second;
  assign completion.tag_limit  = tag_head + limit_distance;

  // --------------------------------------------------------------------------
  // Read stage: range of the read
  // --------------------------------------------------------------------------

  logic        read_stage_valid;
  logic [3:0]  read_stage_id;
  logic [31:0] read_stage_addr;
  logic [7:0]  read_stage_len;
  logic [2:0]  read_stage_size;
  logic [1:0]  read_stage_burst;
  logic [3:0]  read_stage_cache;
  logic [2:0]  read_stage_prot;
  logic        read_stage_move;
  logic [WAIT_BITS:0] wait_count;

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

  always_ff @(posedge clk) begin
    if (do_read) begin
      read_stage_id    <= voted.id;
      read_stage_addr  <= voted.addr;
      read_stage_len   <= voted.data[READ_LEN_LSB +: 8];
      read_stage_size  <= voted.data[READ_SIZE_LSB +: 3];
      read_stage_burst <= voted.data[READ_BURST_LSB +: 2];
      read_stage_cache <= voted.cache;
      read_stage_prot  <= voted.prot;
    end
  end

  // Word range inside the 4 KB page
  logic [11:0] read_bytes;
  logic [11:0] read_beat_bytes;
  logic [12:0] read_first_byte;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] read_last_byte;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  read_word_low;
  logic [8:0]  read_word_high;
  logic [ENTRIES-1:0] read_overlap;

  assign read_bytes      = ({4'd0, read_stage_len} + 12'd1) << read_stage_size;
  assign read_beat_bytes = 12'd1 << read_stage_size;

  always_comb begin
    case (read_stage_burst)
      BURST_FIXED: begin
        read_first_byte = {1'b0, read_stage_addr[11:0]};
        read_last_byte  = {1'b0, read_stage_addr[11:0]};
      end
      BURST_WRAP: begin
        read_first_byte = {1'b0, read_stage_addr[11:0] & ~(read_bytes - 12'd1)};
        read_last_byte  = read_first_byte + {1'b0, read_bytes} - 13'd1;
      end
      default: begin
        read_first_byte = {1'b0, read_stage_addr[11:0]};
        read_last_byte  = {1'b0, read_stage_addr[11:0] & ~(read_beat_bytes - 12'd1)} + {1'b0, read_bytes} - 13'd1;
      end
    endcase
  end

  // A burst that runs past the page is cut at the page end.
  assign read_word_low  = read_first_byte[11:3];
  assign read_word_high = read_last_byte[12] ? 9'h1FF : read_last_byte[11:3];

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
  logic [3:0]           wait_id    [WAIT_DEPTH];
  logic [31:0]          wait_addr  [WAIT_DEPTH];
  logic [7:0]           wait_len   [WAIT_DEPTH];
  logic [2:0]           wait_size  [WAIT_DEPTH];
  logic [1:0]           wait_burst [WAIT_DEPTH];
  logic [3:0]           wait_cache [WAIT_DEPTH];
  logic [2:0]           wait_prot  [WAIT_DEPTH];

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
    if (read_stage_move) begin
      wait_id[wait_write_ptr]    <= read_stage_id;
      wait_addr[wait_write_ptr]  <= read_stage_addr;
      wait_len[wait_write_ptr]   <= read_stage_len;
      wait_size[wait_write_ptr]  <= read_stage_size;
      wait_burst[wait_write_ptr] <= read_stage_burst;
      wait_cache[wait_write_ptr] <= read_stage_cache;
      wait_prot[wait_write_ptr]  <= read_stage_prot;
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
  always_ff @(posedge clk) begin
    if (issue_read) begin
      rq_id    <= {1'b0, wait_id[wait_read_ptr]};
      rq_addr  <= wait_addr[wait_read_ptr];
      rq_len   <= wait_len[wait_read_ptr];
      rq_size  <= wait_size[wait_read_ptr];
      rq_burst <= wait_burst[wait_read_ptr];
      rq_cache <= wait_cache[wait_read_ptr];
      rq_prot  <= wait_prot[wait_read_ptr];
      rq_wseq  <= words_handed + SEQ_BITS'(wb_valid);
    end else if (issue_fill) begin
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
