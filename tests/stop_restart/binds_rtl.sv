// ============================================================
// binds_rtl.sv  Pulse monitors on the RTL's gated clocks
// ============================================================

`timescale 1ns/1ps

bind dob_icg dob_pulse_monitor u_pulse_monitor (
  .clk  (clk),
  .gclk (gclk)
);
