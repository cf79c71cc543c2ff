// ----------------------------------------------------------------------------
// dob_voter.sv
// Head vote, lag and mismatch flags, resynchronization control
// ----------------------------------------------------------------------------

module dob_voter
  import dob_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Queue heads
  input  logic [2:0]  head_valid,
  input  request_t    head0,
  input  request_t    head1,
  input  request_t    head2,
  output request_t    voted,
  output logic        voted_valid,
  input  logic        accept,
  output logic [2:0]  pop,

  // Port state and ready control
  input  logic [2:0]  can_take_aw,
  input  logic [2:0]  can_take_w,
  input  logic [2:0]  can_take_ar,
  input  logic [2:0]  port_empty,
  output logic [2:0]  awready_next,
  output logic [2:0]  wready_next,
  output logic [2:0]  arready_next,
  output logic [2:0]  port_flush,
  output logic [2:0]  admitted,

  // Response ready disagreement, one cycle late
  input  logic [2:0]  ready_differ,

  // Lockstep controller
  output logic [2:0]  lock_resync_req,
  input  logic [2:0]  lock_resync_ack,

  // Resets, stops and memory side
  input  logic        quiesce,
  input  logic        mem_down,
  input  logic        core_drained,
  input  logic        back_fatal,
  input  logic        reads_ended,
  output logic        flush_active,

  // Events and status
  output logic [1:0]  evt_pulse,
  output logic [2:0]  evt_replica,
  output logic [2:0]  status_flagged,
  output logic        status_fatal,
  output logic        status_ports_closed
);

  // --------------------------------------------------------------------------
  // Admitted replicas
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    REPLICA_RUN      = 2'd0,
    REPLICA_WAIT_ACK = 2'd1,
    REPLICA_WAIT_LOW = 2'd2,
    REPLICA_READMIT  = 2'd3
  } replica_state_t;

  replica_state_t replica_state [3];
  logic [2:0]     flagged;
  logic [2:0]     flag_pending;
  logic           fatal;
  logic           lag;

  always_comb begin
    for (int replica = 0; replica < 3; replica++) begin
      flagged[replica] = replica_state[replica] != REPLICA_RUN;
    end
  end

  assign admitted = ~(flagged | flag_pending);

  logic all_admitted;

  assign all_admitted = &admitted;

  // --------------------------------------------------------------------------
  // Bitwise vote
  // --------------------------------------------------------------------------

  // A replica that is out still feeds the majority. The two admitted heads
  // decide every bit where they agree, and where they differ the cycle is
  // fatal anyway, so the vote loop needs no input multiplexer.
  logic [REQUEST_BITS-1:0] bits0;
  logic [REQUEST_BITS-1:0] bits1;
  logic [REQUEST_BITS-1:0] bits2;
  logic [REQUEST_BITS-1:0] majority;

  assign bits0    = head0;
  assign bits1    = head1;
  assign bits2    = head2;
  assign majority = (bits0 & bits1) | (bits1 & bits2) | (bits0 & bits2);
  assign voted    = request_t'(majority);

  // Pairwise differences
  // Each head is compared with the other two rather than with the majority,
  // so the compares start at the head registers. A head differs from the
  // majority in a bit exactly where it differs from both others.
  logic [REQUEST_BITS-1:0] apart01;
  logic [REQUEST_BITS-1:0] apart02;
  logic [REQUEST_BITS-1:0] apart12;
  logic                    equal01;
  logic                    equal02;
  logic                    equal12;
  logic [2:0]              differs;

  assign apart01 = bits0 ^ bits1;
  assign apart02 = bits0 ^ bits2;
  assign apart12 = bits1 ^ bits2;
  assign equal01 = apart01 == '0;
  assign equal02 = apart02 == '0;
  assign equal12 = apart12 == '0;

  assign differs[0] = |(apart01 & apart02);
  assign differs[1] = |(apart01 & apart12);
  assign differs[2] = |(apart02 & apart12);

  // --------------------------------------------------------------------------
  // Presence and lag
  // --------------------------------------------------------------------------

  logic [2:0] present;
  logic       all_present;
  logic       any_present;
  logic       partial;
  logic       timeout;
  logic [1:0] present_count;
  logic       go;
  logic [2:0] mismatch;
  logic [1:0] mismatch_count;

  assign present        = head_valid & admitted;
  assign all_present    = any_present & (present == admitted);
  assign any_present    = |present;
  assign partial        = any_present & ~all_present;
  assign timeout        = partial & lag;
  assign present_count  = 2'(present[0]) + 2'(present[1]) + 2'(present[2]);
  assign go             = all_present | (timeout & all_admitted & (present_count == 2'd2));
  assign mismatch       = differs & present;
  assign mismatch_count = 2'(mismatch[0]) + 2'(mismatch[1]) + 2'(mismatch[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag <= 1'b0;
    end else begin
      lag <= partial & ~lag;
    end
  end

  // --------------------------------------------------------------------------
  // Flags and fatal errors
  // --------------------------------------------------------------------------

  logic [2:0] flag_now;
  logic       vote_fatal;
  logic       ready_fatal;
  logic       fatal_now;
  logic [2:0] fatal_mask;
  logic [2:0] ready_flagged;

  assign ready_flagged = ready_differ & admitted;

  always_comb begin
    flag_now   = 3'b000;
    vote_fatal = 1'b0;
    fatal_mask = 3'b000;

    if (all_admitted) begin
      if (timeout && present_count == 2'd2) begin
        if (mismatch != 3'b000) begin
          vote_fatal = 1'b1;
          fatal_mask = mismatch | ~present;
        end else begin
          flag_now = ~present;
        end
      end else if (timeout) begin
        flag_now = present;
      end else if (go) begin
        if (mismatch_count == 2'd1) begin
          flag_now = mismatch;
        end else if (mismatch_count != 2'd0) begin
          vote_fatal = 1'b1;
          fatal_mask = mismatch;
        end
      end
      if (ready_flagged != 3'b000 && flag_now == 3'b000 && !vote_fatal) begin
        flag_now = ready_flagged;
      end
    end else begin
      if (timeout) begin
        vote_fatal = 1'b1;
        fatal_mask = admitted;
      end else if (go && mismatch != 3'b000) begin
        vote_fatal = 1'b1;
        fatal_mask = admitted;
      end
    end
  end

  // With two admitted any ready disagreement is fatal, and with three so
  // are two flags in one cycle.
  assign ready_fatal = (ready_flagged != 3'b000) &
                       (~all_admitted | (2'(ready_flagged[0]) + 2'(ready_flagged[1]) + 2'(ready_flagged[2]) > 2'd1));
  assign fatal_now   = vote_fatal | ready_fatal;

  // Vote without a fatal disagreement
  // This is go & ~vote_fatal, taken from the pairwise compares, since the
  // pop waits for it. With all three present, at most one head differs
  // exactly when two heads are equal. Two heads present, or two replicas
  // admitted, agree with the majority exactly when they are equal.
  logic pair_agree;
  logic vote_clean;

  always_comb begin
    case (present)
      3'b011:  pair_agree = equal01;
      3'b101:  pair_agree = equal02;
      3'b110:  pair_agree = equal12;
      default: pair_agree = mismatch == 3'b000;
    endcase
  end

  always_comb begin
    if (all_admitted) begin
      if (all_present) begin
        vote_clean = equal01 | equal02 | equal12;
      end else begin
        vote_clean = timeout & (present_count == 2'd2) & pair_agree;
      end
    end else begin
      vote_clean = all_present & pair_agree;
    end
  end

  assign voted_valid = vote_clean & ~ready_fatal & ~fatal;
  assign pop         = {3{voted_valid & accept}} & present;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_pending <= 3'b000;
      fatal        <= 1'b0;
    end else begin
      flag_pending <= fatal | fatal_now ? 3'b000 : flag_now;
      fatal        <= fatal | fatal_now | back_fatal;
    end
  end

  // --------------------------------------------------------------------------
  // Resynchronization and readmission
  // --------------------------------------------------------------------------

  logic [2:0] ack;
  logic [2:0] ack_previous;
  logic [2:0] ack_rise;
  logic       readmit_hold;
  logic       hold_settled;
  logic       ports_quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack          <= 3'b000;
      ack_previous <= 3'b000;
    end else begin
      ack          <= lock_resync_ack;
      ack_previous <= ack;
    end
  end

  assign ack_rise = ack & ~ack_previous;

  always_comb begin
    readmit_hold = 1'b0;
    for (int replica = 0; replica < 3; replica++) begin
      if (replica_state[replica] == REPLICA_READMIT) begin
        readmit_hold = 1'b1;
      end
    end
  end

  // New AWs and ARs have been refused for a full cycle, so the port state
  // seen here cannot change except by W beats of open bursts.
  assign ports_quiet = hold_settled & (&port_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int replica = 0; replica < 3; replica++) begin
        replica_state[replica] <= REPLICA_RUN;
      end
      lock_resync_req <= 3'b000;
      port_flush      <= 3'b000;
    end else begin
      port_flush <= 3'b000;
      for (int replica = 0; replica < 3; replica++) begin
        case (replica_state[replica])
          REPLICA_RUN: begin
            if (flag_pending[replica]) begin
              replica_state[replica]   <= REPLICA_WAIT_ACK;
              lock_resync_req[replica] <= 1'b1;
            end
          end
          REPLICA_WAIT_ACK: begin
            if (ack_rise[replica]) begin
              replica_state[replica]   <= REPLICA_WAIT_LOW;
              lock_resync_req[replica] <= 1'b0;
              port_flush[replica]      <= 1'b1;
            end
          end
          REPLICA_WAIT_LOW: begin
            if (!ack[replica]) begin
              replica_state[replica] <= REPLICA_READMIT;
            end
          end
          default: begin
            if (ports_quiet && !fatal) begin
              replica_state[replica] <= REPLICA_RUN;
            end
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port closing after resets and on memory-side loss
  // --------------------------------------------------------------------------

  logic closed_after_reset;
  logic flushing;
  logic open_new;
  logic open_w;

  assign flush_active = flushing | mem_down;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_after_reset <= 1'b1;
      flushing           <= 1'b0;
      hold_settled       <= 1'b0;
    end else begin
      if (core_drained && !mem_down) begin
        closed_after_reset <= 1'b0;
      end
      if (mem_down) begin
        flushing <= 1'b1;
      end else if (hold_settled && (&(port_empty | ~admitted)) && reads_ended) begin
        flushing <= 1'b0;
      end
      hold_settled <= readmit_hold | flush_active;
    end
  end

  assign open_new = ~fatal & ~quiesce & ~closed_after_reset & ~flush_active & ~readmit_hold;
  assign open_w   = ~fatal & ~quiesce;

  // --------------------------------------------------------------------------
  // Ready values, equal on every admitted port
  // --------------------------------------------------------------------------

  logic all_take_aw;
  logic all_take_w;
  logic all_take_ar;

  assign all_take_aw = &(can_take_aw | ~admitted);
  assign all_take_w  = &(can_take_w | ~admitted);
  assign all_take_ar = &(can_take_ar | ~admitted);

  assign awready_next = admitted & {3{open_new & all_take_aw}};
  assign wready_next  = admitted & {3{open_w & all_take_w}};
  assign arready_next = admitted & {3{open_new & all_take_ar}};

  // --------------------------------------------------------------------------
  // Events and status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_pulse   <= 2'b00;
      evt_replica <= 3'b000;
    end else begin
      evt_pulse[0] <= fatal_now & ~fatal;
      evt_pulse[1] <= (flag_now != 3'b000) & ~fatal_now & ~fatal;
      evt_replica  <= fatal_now ? fatal_mask : flag_now;
    end
  end

  assign status_flagged      = flagged;
  assign status_fatal        = fatal;
  assign status_ports_closed = closed_after_reset | flush_active;

endmodule
