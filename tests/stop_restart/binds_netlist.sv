// ============================================================
// binds_netlist.sv  Pulse monitors on every netlist clock gate
// ============================================================

`timescale 1ns/1ps

bind sg13g2_slgcp_1 dob_pulse_monitor u_pulse_monitor (
  .clk  (CLK),
  .gclk (GCLK)
);
