// ----------------------------------------------------------------------------
// dob_resp.sv
// B and R delivery to the three replicas
// ----------------------------------------------------------------------------

module dob_resp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        quiesce,
  input  logic [2:0]  admitted,

  // Write responses
  input  logic        b_valid,
  output logic        b_ready,
  input  logic [3:0]  b_id,
  input  logic [1:0]  b_resp,

  // Read beats
  input  logic        r_valid,
  output logic        r_ready,
  input  logic [3:0]  r_id,
  input  logic [63:0] r_data,
  input  logic [1:0]  r_resp,
  input  logic        r_last,

  // Replica B channels
  output logic [2:0]  rep_bvalid,
  input  logic [2:0]  rep_bready,
  output logic [3:0]  rep0_bid,
  output logic [1:0]  rep0_bresp,
  output logic [3:0]  rep1_bid,
  output logic [1:0]  rep1_bresp,
  output logic [3:0]  rep2_bid,
  output logic [1:0]  rep2_bresp,

  // Replica R channels
  output logic [2:0]  rep_rvalid,
  input  logic [2:0]  rep_rready,
  output logic [3:0]  rep0_rid,
  output logic [63:0] rep0_rdata,
  output logic [1:0]  rep0_rresp,
  output logic        rep0_rlast,
  output logic [3:0]  rep1_rid,
  output logic [63:0] rep1_rdata,
  output logic [1:0]  rep1_rresp,
  output logic        rep1_rlast,
  output logic [3:0]  rep2_rid,
  output logic [63:0] rep2_rdata,
  output logic [1:0]  rep2_rresp,
  output logic        rep2_rlast,

  output logic [2:0]  ready_differ,
  output logic        idle
);

  localparam int B_BITS = 6;
  localparam int R_BITS = 71;

  // --------------------------------------------------------------------------
  // Ready vote
  // --------------------------------------------------------------------------

  logic all_admitted;
  logic b_ready_voted;
  logic r_ready_voted;
  logic b_out_valid;
  logic r_out_valid;

  assign all_admitted = &admitted;

  always_comb begin
    if (all_admitted) begin
      b_ready_voted = (rep_bready[0] & rep_bready[1]) | (rep_bready[1] & rep_bready[2]) | (rep_bready[0] & rep_bready[2]);
      r_ready_voted = (rep_rready[0] & rep_rready[1]) | (rep_rready[1] & rep_rready[2]) | (rep_rready[0] & rep_rready[2]);
    end else begin
      b_ready_voted = &(rep_bready | ~admitted);
      r_ready_voted = &(rep_rready | ~admitted);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_differ <= 3'b000;
    end else begin
      ready_differ <= admitted & (({3{b_out_valid}} & (rep_bready ^ {3{b_ready_voted}})) |
                                  ({3{r_out_valid}} & (rep_rready ^ {3{r_ready_voted}})));
    end
  end

  // --------------------------------------------------------------------------
  // B staging
  // --------------------------------------------------------------------------

  wire  [B_BITS-1:0] b_slot [2];
  logic [1:0]        b_count;
  logic              b_write_ptr;
  logic              b_read_ptr;
  logic              b_push;
  logic              b_out_load;
  logic              b_pop;
  logic [1:0]        b_count_next;

  assign b_push       = b_valid & b_ready;
  assign b_out_load   = (~b_out_valid | b_ready_voted) & ~quiesce;
  assign b_pop        = b_out_load & (b_count != 2'd0);
  assign b_count_next = b_count + 2'(b_push) - 2'(b_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_count     <= 2'd0;
      b_write_ptr <= 1'b0;
      b_read_ptr  <= 1'b0;
      b_ready     <= 1'b0;
    end else begin
      b_count <= b_count_next;
      if (b_push) begin
        b_write_ptr <= ~b_write_ptr;
      end
      if (b_pop) begin
        b_read_ptr <= ~b_read_ptr;
      end
      b_ready <= b_count_next != 2'd2;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_b_slot
    logic              slot_clock;
    logic [B_BITS-1:0] slot_q;

    assign b_slot[slot] = slot_q;

    dob_icg u_gate (
      .clk         (clk),
      .enable      (b_push & (b_write_ptr == 1'(slot))),
      .test_enable (scan_en),
      .gclk        (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_q <= {b_id, b_resp};
    end
  end

  // --------------------------------------------------------------------------
  // R staging
  // --------------------------------------------------------------------------

  wire  [R_BITS-1:0] r_slot [2];
  logic [1:0]        r_count;
  logic              r_write_ptr;
  logic              r_read_ptr;
  logic              r_push;
  logic              r_out_load;
  logic              r_pop;
  logic [1:0]        r_count_next;

  assign r_push       = r_valid & r_ready;
  assign r_out_load   = (~r_out_valid | r_ready_voted) & ~quiesce;
  assign r_pop        = r_out_load & (r_count != 2'd0);
  assign r_count_next = r_count + 2'(r_push) - 2'(r_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_count     <= 2'd0;
      r_write_ptr <= 1'b0;
      r_read_ptr  <= 1'b0;
      r_ready     <= 1'b0;
    end else begin
      r_count <= r_count_next;
      if (r_push) begin
        r_write_ptr <= ~r_write_ptr;
      end
      if (r_pop) begin
        r_read_ptr <= ~r_read_ptr;
      end
      r_ready <= r_count_next != 2'd2;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_r_slot
    logic              slot_clock;
    logic [R_BITS-1:0] slot_q;

    assign r_slot[slot] = slot_q;

    dob_icg u_gate (
      .clk         (clk),
      .enable      (r_push & (r_write_ptr == 1'(slot))),
      .test_enable (scan_en),
      .gclk        (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_q <= {r_id, r_data, r_resp, r_last};
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  // One set of output registers per replica, kept apart by synthesis and
  // placed at each replica's pins. Nothing is shared after them.
  logic              b_next_valid;
  logic              r_next_valid;
  logic [B_BITS-1:0] b_next;
  logic [R_BITS-1:0] r_next;

  assign b_next_valid = b_count != 2'd0;
  assign r_next_valid = r_count != 2'd0;
  assign b_next       = b_slot[b_read_ptr];
  assign r_next       = r_slot[r_read_ptr];

  // The valid copies are packed, so that every tool names bit i the copy of
  // replica i.
  logic [2:0]        b_copy_valid;
  wire  [B_BITS-1:0] b_copy       [3];
  logic [2:0]        r_copy_valid;
  wire  [R_BITS-1:0] r_copy       [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_out_valid <= 1'b0;
      r_out_valid <= 1'b0;
      for (int replica = 0; replica < 3; replica++) begin
        b_copy_valid[replica] <= 1'b0;
        r_copy_valid[replica] <= 1'b0;
      end
    end else begin
      if (b_out_load) begin
        b_out_valid <= b_next_valid;
        for (int replica = 0; replica < 3; replica++) begin
          b_copy_valid[replica] <= b_next_valid;
        end
      end else if (b_ready_voted) begin
        b_out_valid <= 1'b0;
        for (int replica = 0; replica < 3; replica++) begin
          b_copy_valid[replica] <= 1'b0;
        end
      end
      if (r_out_load) begin
        r_out_valid <= r_next_valid;
        for (int replica = 0; replica < 3; replica++) begin
          r_copy_valid[replica] <= r_next_valid;
        end
      end else if (r_ready_voted) begin
        r_out_valid <= 1'b0;
        for (int replica = 0; replica < 3; replica++) begin
          r_copy_valid[replica] <= 1'b0;
        end
      end
    end
  end

  for (genvar replica = 0; replica < 3; replica++) begin : g_copy
    logic              b_clock;
    logic              r_clock;
    logic [B_BITS-1:0] b_q;
    logic [R_BITS-1:0] r_q;

    assign b_copy[replica] = b_q;
    assign r_copy[replica] = r_q;

    dob_icg u_b_gate (
      .clk         (clk),
      .enable      (b_pop),
      .test_enable (scan_en),
      .gclk        (b_clock)
    );

    dob_icg u_r_gate (
      .clk         (clk),
      .enable      (r_pop),
      .test_enable (scan_en),
      .gclk        (r_clock)
    );

    always_ff @(posedge b_clock) begin
      b_q <= b_next;
    end

    always_ff @(posedge r_clock) begin
      r_q <= r_next;
    end
  end

  assign rep_bvalid = b_copy_valid;
  assign rep_rvalid = r_copy_valid;

  assign {rep0_bid, rep0_bresp} = b_copy[0];
  assign {rep1_bid, rep1_bresp} = b_copy[1];
  assign {rep2_bid, rep2_bresp} = b_copy[2];

  assign {rep0_rid, rep0_rdata, rep0_rresp, rep0_rlast} = r_copy[0];
  assign {rep1_rid, rep1_rdata, rep1_rresp, rep1_rlast} = r_copy[1];
  assign {rep2_rid, rep2_rdata, rep2_rresp, rep2_rlast} = r_copy[2];

  assign idle = ~b_out_valid & ~r_out_valid;

endmodule
