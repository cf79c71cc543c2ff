// ----------------------------------------------------------------------------
// dob_clk_ctrl.sv
// Root clock selection, stop handshakes and clk_cfg divider
// ----------------------------------------------------------------------------

module dob_clk_ctrl (
  input  logic clk_core,
  input  logic clk_mem,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic rst_core_sync_n,
  input  logic rst_mem_sync_n,
  input  logic stop_core_req,
  input  logic stop_mem_req,
  input  logic core_idle,
  input  logic mem_idle,
  output logic clk_core_free,
  output logic clk_core_gated,
  output logic clk_cfg_gated,
  output logic clk_mem_free,
  output logic clk_mem_gated,
  output logic cfg_phase,
  output logic stop_core_ack,
  output logic stop_mem_ack,
  output logic core_quiesce,
  output logic mem_quiesce
);

  typedef enum logic [1:0] {
    RUNNING   = 2'd0,
    QUIESCING = 2'd1,
    STOPPED   = 2'd2,
    RESUMING  = 2'd3
  } stop_state_t;

  // --------------------------------------------------------------------------
  // Test clock selection
  // --------------------------------------------------------------------------

  dob_clk_mux u_core_mux (
    .clk_func (clk_core),
    .clk_test (clk_scan),
    .select   (test_mode),
    .clk_out  (clk_core_free)
  );

  dob_clk_mux u_mem_mux (
    .clk_func (clk_mem),
    .clk_test (clk_scan),
    .select   (test_mode),
    .clk_out  (clk_mem_free)
  );

  // --------------------------------------------------------------------------
  // Core domain stop
  // --------------------------------------------------------------------------

  logic        core_stop_sync;
  stop_state_t core_state;
  logic        core_gate_open;
  logic        cfg_gate_enable;

  dob_sync #(
    .WIDTH (1)
  ) u_core_stop_sync (
    .clk   (clk_core_free),
    .rst_n (rst_core_sync_n),
    .d     (stop_core_req),
    .q     (core_stop_sync)
  );

  // The core gate closes and reopens only in a cycle with cfg_phase high, so
  // the last edge before a stop is a clk_cfg edge and the first clk_cfg edge
  // after it comes two core edges later. Every clk_cfg cycle seen by the
  // gated logic then holds exactly two core edges, which the event collector
  // relies on.
  always_ff @(posedge clk_core_free or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      core_state     <= RUNNING;
      core_gate_open <= 1'b1;
      core_quiesce   <= 1'b0;
      stop_core_ack  <= 1'b0;
    end else begin
      case (core_state)
        RUNNING: begin
          if (core_stop_sync) begin
            core_state   <= QUIESCING;
            core_quiesce <= 1'b1;
          end
        end
        QUIESCING: begin
          if (!core_stop_sync) begin
            core_state   <= RUNNING;
            core_quiesce <= 1'b0;
          end else if (core_idle && cfg_phase) begin
            core_state     <= STOPPED;
            core_gate_open <= 1'b0;
          end
        end
        STOPPED: begin
          if (!core_stop_sync && cfg_phase) begin
            core_state     <= RESUMING;
            core_gate_open <= 1'b1;
            stop_core_ack  <= 1'b0;
          end else if (core_stop_sync) begin
            stop_core_ack <= 1'b1;
          end
        end
        RESUMING: begin
          core_state   <= RUNNING;
          core_quiesce <= 1'b0;
        end
        default: begin
          core_state <= RUNNING;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // clk_cfg divider
  // --------------------------------------------------------------------------

  // The toggle runs on the free root so the phase survives a stop.
  always_ff @(posedge clk_core_free or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= ~cfg_phase;
    end
  end

  // clk_cfg follows the core gate while the reset is held, so the cfg
  // registers see clock edges in reset whatever state they power up in.
  assign cfg_gate_enable = core_gate_open & (cfg_phase | ~rst_core_sync_n);

  // --------------------------------------------------------------------------
  // Core root gates
  // --------------------------------------------------------------------------

  dob_icg u_core_gate (
    .clk         (clk_core_free),
    .enable      (core_gate_open),
    .test_enable (test_mode),
    .gclk        (clk_core_gated)
  );

  dob_icg u_cfg_gate (
    .clk         (clk_core_free),
    .enable      (cfg_gate_enable),
    .test_enable (test_mode),
    .gclk        (clk_cfg_gated)
  );

  // --------------------------------------------------------------------------
  // Memory domain stop
  // --------------------------------------------------------------------------

  logic        mem_stop_sync;
  stop_state_t mem_state;
  logic        mem_gate_open;

  dob_sync #(
    .WIDTH (1)
  ) u_mem_stop_sync (
    .clk   (clk_mem_free),
    .rst_n (rst_mem_sync_n),
    .d     (stop_mem_req),
    .q     (mem_stop_sync)
  );

  always_ff @(posedge clk_mem_free or negedge rst_mem_sync_n) begin
    if (!rst_mem_sync_n) begin
      mem_state     <= RUNNING;
      mem_gate_open <= 1'b1;
      mem_quiesce   <= 1'b0;
      stop_mem_ack  <= 1'b0;
    end else begin
      case (mem_state)
        RUNNING: begin
          if (mem_stop_sync) begin
            mem_state   <= QUIESCING;
            mem_quiesce <= 1'b1;
          end
        end
        QUIESCING: begin
          if (!mem_stop_sync) begin
            mem_state   <= RUNNING;
            mem_quiesce <= 1'b0;
          end else if (mem_idle) begin
            mem_state     <= STOPPED;
            mem_gate_open <= 1'b0;
          end
        end
        STOPPED: begin
          if (!mem_stop_sync) begin
            mem_state     <= RESUMING;
            mem_gate_open <= 1'b1;
            stop_mem_ack  <= 1'b0;
          end else begin
            stop_mem_ack <= 1'b1;
          end
        end
        RESUMING: begin
          mem_state   <= RUNNING;
          mem_quiesce <= 1'b0;
        end
        default: begin
          mem_state <= RUNNING;
        end
      endcase
    end
  end

  dob_icg u_mem_gate (
    .clk         (clk_mem_free),
    .enable      (mem_gate_open),
    .test_enable (test_mode),
    .gclk        (clk_mem_gated)
  );

endmodule
