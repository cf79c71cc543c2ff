// ----------------------------------------------------------------------------
// dob_rbuf.sv
// Read buffer control from the memory clock to the core clock
// ----------------------------------------------------------------------------

module dob_rbuf (
  // Memory side
  input  logic        clk_mem_gated,
  input  logic        rst_mem_sync_n,
  input  logic        mem_xclr_n,
  input  logic        mem_link_up,
  input  logic        beat_valid,
  input  logic [4:0]  beat_id,
  input  logic [63:0] beat_data,
  input  logic [1:0]  beat_resp,
  input  logic        beat_last,
  input  logic [7:0]  beat_check,
  input  logic        reserve_valid,
  input  logic [8:0]  reserve_beats,
  output logic [8:0]  rbuf_free,
  output logic        rbuf_wr_enable,
  output logic [7:0]  rbuf_wr_addr,
  output logic [95:0] rbuf_wr_data,

  // Core side
  input  logic        clk_core_gated,
  input  logic        rst_core_sync_n,
  input  logic        core_xclr_n,
  input  logic        core_link_up,
  input  logic        scan_en,
  output logic        rbuf_rd_enable,
  output logic [7:0]  rbuf_rd_addr,
  input  logic [95:0] rbuf_rd_data,
  output logic [63:0] dec_data_in,
  output logic [7:0]  dec_check_in,
  input  logic [63:0] dec_data_out,
  input  logic        dec_corrected,
  input  logic        dec_uncorrectable,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [4:0]  rd_id,
  output logic [63:0] rd_data,
  output logic [1:0]  rd_resp,
  output logic        rd_last,
  input  logic [6:3]  inject_req,
  output logic [6:3]  inject_done,
  input  logic        wevt_parity,
  input  logic        wevt_resp,
  output logic        wevt_hold,
  output logic [6:0]  back_evt_pulse,
  output logic [4:0]  back_evt_id,
  output logic        back_fatal
);

  localparam int          OUT_DEPTH = 3;
  localparam logic [2:0]  PIPE_LIMIT = 3'd4;
  localparam logic [1:0]  SLVERR = 2'b10;

  // Weight-3 columns of the control-field code. The check bits are stored
  // inverted so that an all-zero entry reads as uncorrectable.
  localparam logic [4:0]  CONTROL_COLUMN [8] = '{5'h07, 5'h0B, 5'h0D, 5'h0E, 5'h13, 5'h15, 5'h16, 5'h19};
  localparam logic [4:0]  CONTROL_INVERT = 5'h1F;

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

  // Control-field check bits
  function automatic logic [4:0] control_code(input logic [7:0] control);
    logic [4:0] code;
    code = CONTROL_INVERT;
    for (int index = 0; index < 8; index++) begin
      code = code ^ ({5{control[index]}} & CONTROL_COLUMN[index]);
    end
    return code;
  endfunction

  logic       core_link_rst_n;
  logic       mem_link_rst_n;

  // Pointers that the other clock samples are cleared only by the crossing
  // clear, never directly by this side's reset.
  logic [8:0] publish_ptr;
  logic [8:0] publish_gray;
  logic [8:0] read_ptr;
  logic [8:0] read_gray;

  assign core_link_rst_n = core_xclr_n & rst_core_sync_n;
  assign mem_link_rst_n  = mem_xclr_n & rst_mem_sync_n;

  // --------------------------------------------------------------------------
  // Memory side: beat write
  // --------------------------------------------------------------------------

  logic [8:0] write_ptr;
  logic       written;
  logic [7:0] beat_control;

  // Control field: [4:0] RID, [6:5] RRESP, [7] RLAST
  assign beat_control   = {beat_last, beat_resp, beat_id};
  assign rbuf_wr_enable = beat_valid & mem_link_up;
  assign rbuf_wr_addr   = write_ptr[7:0];
  assign rbuf_wr_data   = {11'd0, control_code(beat_control), beat_control, beat_check, beat_data};

  always_ff @(posedge clk_mem_gated or negedge mem_link_rst_n) begin
    if (!mem_link_rst_n) begin
      write_ptr <= 9'd0;
      written   <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {8'd0, rbuf_wr_enable};
      written   <= rbuf_wr_enable;
    end
  end

  // A beat becomes visible one cycle after its SRAM write
  always_ff @(posedge clk_mem_gated or negedge mem_xclr_n) begin
    if (!mem_xclr_n) begin
      publish_ptr  <= 9'd0;
      publish_gray <= 9'd0;
    end else if (written) begin
      publish_ptr  <= publish_ptr + 9'd1;
      publish_gray <= to_gray(publish_ptr + 9'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Memory side: space reservation
  // --------------------------------------------------------------------------

  logic [8:0] reserve_ptr;
  logic [8:0] reserve_ptr_next;
  logic [8:0] read_gray_seen;
  logic [8:0] read_ptr_seen;

  assign reserve_ptr_next = reserve_ptr + (reserve_valid ? reserve_beats : 9'd0);

  dob_sync #(
    .WIDTH (9)
  ) u_read_sync (
    .clk   (clk_mem_gated),
    .rst_n (mem_xclr_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  // Free beats for the read issue
  always_ff @(posedge clk_mem_gated or negedge mem_link_rst_n) begin
    if (!mem_link_rst_n) begin
      reserve_ptr   <= 9'd0;
      read_ptr_seen <= 9'd0;
      rbuf_free     <= 9'd256;
    end else begin
      reserve_ptr   <= reserve_ptr_next;
      read_ptr_seen <= from_gray(read_gray_seen);
      rbuf_free     <= 9'd256 - (reserve_ptr_next - read_ptr_seen);
    end
  end

  // --------------------------------------------------------------------------
  // Core side: buffer read
  // --------------------------------------------------------------------------

  logic [8:0] publish_gray_seen;
  logic       launch;
  logic       fetch_pending;
  logic       hold_valid;
  logic       hold_move;
  logic [1:0] out_count;
  logic [1:0] out_count_after;
  logic [2:0] pipe_count;
  logic       pop;
  logic [2:0] out_valid;

  dob_sync #(
    .WIDTH (9)
  ) u_publish_sync (
    .clk   (clk_core_gated),
    .rst_n (core_xclr_n),
    .d     (publish_gray),
    .q     (publish_gray_seen)
  );

  // Four beats may be in flight from the launch to the output. That covers
  // the four-cycle loop from a launch to the credit it returns, so beats
  // stream at one a cycle with the credit taken from registers only.
  assign out_count  = {1'b0, out_valid[0]} + {1'b0, out_valid[1]} + {1'b0, out_valid[2]};
  assign pipe_count = {2'd0, fetch_pending} + {2'd0, hold_valid} + {1'b0, out_count};
  assign launch     = core_link_up & (read_gray != publish_gray_seen) & (pipe_count < PIPE_LIMIT);

  assign rbuf_rd_enable = launch;
  assign rbuf_rd_addr   = read_ptr[7:0];

  assign pop             = rd_valid & rd_ready;
  assign out_count_after = out_count - {1'b0, pop};
  assign hold_move       = hold_valid & core_link_up & (out_count_after != 2'd3);

  always_ff @(posedge clk_core_gated or negedge core_xclr_n) begin
    if (!core_xclr_n) begin
      read_ptr  <= 9'd0;
      read_gray <= 9'd0;
    end else if (launch) begin
      read_ptr  <= read_ptr + 9'd1;
      read_gray <= to_gray(read_ptr + 9'd1);
    end
  end

  always_ff @(posedge clk_core_gated or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      fetch_pending <= 1'b0;
      hold_valid    <= 1'b0;
    end else begin
      fetch_pending <= launch;
      hold_valid    <= fetch_pending | (hold_valid & ~hold_move);
    end
  end

  // --------------------------------------------------------------------------
  // Core side: capture and error injection
  // --------------------------------------------------------------------------

  logic        hold_clk;
  logic [84:0] hold_data;
  logic [3:0]  hold_inject;
  logic [6:3]  inject_used;
  logic [6:3]  inject_apply;

  assign inject_apply = fetch_pending ? (inject_req & ~inject_used) : 4'b0000;

  dob_icg u_hold_gate (
    .clk         (clk_core_gated),
    .enable      (fetch_pending),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  // The flips are applied after the capture flop, to keep the SRAM output
  // path free of logic.
  always_ff @(posedge hold_clk) begin
    hold_data   <= rbuf_rd_data[84:0];
    hold_inject <= inject_apply;
  end

  always_ff @(posedge clk_core_gated or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      inject_done <= 4'b0000;
      inject_used <= 4'b0000;
    end else begin
      inject_done <= inject_apply;
      inject_used <= inject_req & (inject_used | inject_apply);
    end
  end

  // --------------------------------------------------------------------------
  // Core side: decode
  // --------------------------------------------------------------------------

  logic [63:0] data_flip;
  logic [7:0]  control_flip;
  logic [7:0]  control_raw;
  logic [4:0]  control_syndrome;
  logic [7:0]  control_hit;
  logic [7:0]  control_fixed;
  logic        control_check_error;
  logic        control_corrected;
  logic        control_uncorrectable;
  logic [1:0]  beat_resp_fixed;
  logic [71:0] decoded;

  // Injection: [0] data bit 5, [1] data bits 5 and 7, [2] RID bit 0, [3] RID
  // bits 0 and 1. Requests set together flip the union of their bits.
  always_comb begin
    data_flip       = 64'd0;
    data_flip[5]    = hold_inject[0] | hold_inject[1];
    data_flip[7]    = hold_inject[1];
    control_flip    = 8'd0;
    control_flip[0] = hold_inject[2] | hold_inject[3];
    control_flip[1] = hold_inject[3];
  end

  assign dec_data_in  = hold_data[63:0] ^ data_flip;
  assign dec_check_in = hold_data[71:64];

  assign control_raw      = hold_data[79:72] ^ control_flip;
  assign control_syndrome = hold_data[84:80] ^ control_code(control_raw);

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      control_hit[index] = (control_syndrome == CONTROL_COLUMN[index]);
    end
  end

  assign control_fixed         = control_raw ^ control_hit;
  assign control_check_error   = (control_syndrome != 5'd0) && ((control_syndrome & (control_syndrome - 5'd1)) == 5'd0);
  assign control_corrected     = (|control_hit) | control_check_error;
  assign control_uncorrectable = (control_syndrome != 5'd0) & ~control_corrected;
  assign beat_resp_fixed       = control_fixed[6:5];

  // The memory's error response is kept. An OKAY beat with uncorrectable
  // data, or with control fields that cannot be trusted, is returned as
  // SLVERR.
  assign decoded[63:0]  = dec_data_out;
  assign decoded[68:64] = control_fixed[4:0];
  assign decoded[70:69] = control_uncorrectable ? SLVERR : ((beat_resp_fixed != 2'b00) ? beat_resp_fixed : (dec_uncorrectable ? SLVERR : 2'b00));
  assign decoded[71]    = control_fixed[7];

  // --------------------------------------------------------------------------
  // Core side: output queue
  // --------------------------------------------------------------------------

  logic [71:0] out_entry [OUT_DEPTH];
  logic [2:0]  out_valid_next;

  // Shift queue, entry 0 at the outputs
  for (genvar index = 0; index < OUT_DEPTH; index++) begin : g_out
    logic        entry_clk;
    logic [71:0] entry_value;
    logic        from_above;
    logic        from_hold;

    if (index < OUT_DEPTH - 1) begin : g_shift
      assign from_above = pop & out_valid[index + 1];
    end else begin : g_top
      assign from_above = 1'b0;
    end

    assign from_hold = hold_move & (out_count_after == index);

    dob_icg u_entry_gate (
      .clk         (clk_core_gated),
      .enable      (from_above | from_hold),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    if (index < OUT_DEPTH - 1) begin : g_load
      always_ff @(posedge entry_clk) begin
        entry_value <= from_hold ? decoded : out_entry[index + 1];
      end
    end else begin : g_load_top
      always_ff @(posedge entry_clk) begin
        entry_value <= decoded;
      end
    end

    assign out_entry[index]      = entry_value;
    assign out_valid_next[index] = ({1'b0, out_count_after} + {1'b0, hold_move}) > index;
  end

  always_ff @(posedge clk_core_gated or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      out_valid <= 3'b000;
    end else begin
      out_valid <= out_valid_next;
    end
  end

  assign rd_valid = out_valid[0] & core_link_up;
  assign rd_data  = out_entry[0][63:0];
  assign rd_id    = out_entry[0][68:64];
  assign rd_resp  = out_entry[0][70:69];
  assign rd_last  = out_entry[0][71];

  // --------------------------------------------------------------------------
  // Core side: events
  // --------------------------------------------------------------------------

  logic       read_corrected;
  logic       read_uncorrectable;
  logic       read_control;
  logic       read_resp;
  logic [1:0] resp_owed;
  logic       owed_emit;
  logic [6:0] pulse;
  logic [4:0] pulse_id;

  assign read_corrected     = hold_move & (dec_corrected | control_corrected);
  assign read_uncorrectable = hold_move & dec_uncorrectable;
  assign read_control       = hold_move & control_uncorrectable;
  assign read_resp          = hold_move & ~control_uncorrectable & (beat_resp_fixed != 2'b00);

  // A write response error that meets a read response error in the same
  // cycle is held and sent later, since each event bit pulses at most once a
  // cycle. While one is owed the completion crossing presents no new entry.
  assign owed_emit = ~read_resp & ((resp_owed != 2'd0) | wevt_resp);
  assign wevt_hold = resp_owed != 2'd0;

  assign pulse = {read_resp | owed_emit, read_control, wevt_parity, read_uncorrectable, read_corrected, 2'b00};

  // ID of the lowest pulsing bit
  always_comb begin
    if (read_corrected | read_uncorrectable) begin
      pulse_id = decoded[68:64];
    end else if (wevt_parity) begin
      pulse_id = 5'd0;
    end else if (read_control | read_resp) begin
      pulse_id = decoded[68:64];
    end else begin
      pulse_id = 5'd0;
    end
  end

  always_ff @(posedge clk_core_gated or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      resp_owed      <= 2'd0;
      back_evt_pulse <= 7'd0;
      back_evt_id    <= 5'd0;
      back_fatal     <= 1'b0;
    end else begin
      resp_owed      <= resp_owed + {1'b0, wevt_resp} - {1'b0, owed_emit};
      back_evt_pulse <= pulse;
      back_evt_id    <= pulse_id;
      back_fatal     <= read_control;
    end
  end

endmodule
