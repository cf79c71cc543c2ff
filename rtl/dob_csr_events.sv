// ----------------------------------------------------------------------------
// dob_csr_events.sv
// Core-side event collector and error injection requests
// ----------------------------------------------------------------------------

module dob_csr_events (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_phase,

  // Datapath events and status
  input  logic [6:0] evt_pulse,
  input  logic [4:0] evt_id,
  input  logic [2:0] evt_replica,
  input  logic [2:0] status_flagged,
  input  logic       status_fatal,
  input  logic       status_mem_reset,
  input  logic       status_ports_closed,

  // Error injection
  output logic [6:0] inject_req,
  input  logic [6:0] inject_done,

  // Hand-off to the configuration registers
  output logic [6:0] window_events,
  output logic       window_info_valid,
  output logic [3:0] window_info_event,
  output logic [4:0] window_info_id,
  output logic [2:0] window_info_replica,
  output logic [1:0] window_corr_count,
  output logic [3:0] window_unc_count,
  output logic [2:0] window_resync,
  output logic [6:0] window_inject_used,
  output logic [5:0] status,
  input  logic [6:0] inject_armed
);

  // --------------------------------------------------------------------------
  // Events of this core cycle
  // --------------------------------------------------------------------------

  logic [2:0] flagged_previous;
  logic [2:0] flagged_rise;
  logic [3:0] lowest_event;
  logic [1:0] corr_now;
  logic [3:0] unc_now;

  always_comb begin
    lowest_event = 4'd0;
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      if (evt_pulse[bit_index]) begin
        lowest_event = 4'(bit_index + 1);
      end
    end
  end

  assign flagged_rise = status_flagged & ~flagged_previous;
  assign corr_now     = {1'b0, evt_pulse[2]};
  assign unc_now      = 4'(evt_pulse[3]) + 4'(evt_pulse[4]) + 4'(evt_pulse[5]) + 4'(evt_pulse[6]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flagged_previous <= 3'b000;
    end else begin
      flagged_previous <= status_flagged;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulation between clk_cfg edges
  // --------------------------------------------------------------------------

  // The configuration registers take the window on the clk_cfg edge, which is
  // the core edge with cfg_phase high. On that edge the window restarts with
  // this cycle's events, so each event is handed over exactly once.
  logic keep_window;

  assign keep_window = ~cfg_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_events      <= 7'd0;
      window_info_valid  <= 1'b0;
      window_corr_count  <= 2'd0;
      window_unc_count   <= 4'd0;
      window_resync      <= 3'd0;
      window_inject_used <= 7'd0;
    end else begin
      window_events      <= (window_events & {7{keep_window}}) | evt_pulse;
      window_info_valid  <= (window_info_valid & keep_window) | (|evt_pulse);
      window_corr_count  <= (window_corr_count & {2{keep_window}}) + corr_now;
      window_unc_count   <= (window_unc_count & {4{keep_window}}) + unc_now;
      window_resync      <= (window_resync & {3{keep_window}}) | flagged_rise;
      window_inject_used <= (window_inject_used & {7{keep_window}}) | inject_done;
    end
  end

  // First event of the window, held until the window is taken
  always_ff @(posedge clk) begin
    if ((|evt_pulse) && !(window_info_valid && keep_window)) begin
      window_info_event   <= lowest_event;
      window_info_id      <= evt_id;
      window_info_replica <= evt_replica;
    end
  end

  // --------------------------------------------------------------------------
  // Injection requests and status
  // --------------------------------------------------------------------------

  // A bit used in this window is held off until the registers clear it on
  // the next clk_cfg edge.
  assign inject_req = inject_armed & ~window_inject_used;

  assign status = {status_ports_closed, status_mem_reset, status_fatal, status_flagged};

endmodule
