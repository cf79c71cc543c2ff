// ============================================================
// dob_pulse_monitor.sv  High and low phase check of one clock
// ============================================================

`timescale 1ns/1ps

module dob_pulse_monitor (
  input logic clk,
  input logic gclk
);

  import dob_pulse_pkg::*;

  string   path;
  int      root_group;
  int      group;
  real     clock_period = 1.0e9;
  realtime last_clock_rise = -1.0;
  realtime last_change;
  logic    last_level;
  bit      started;
  bit      counted;

  initial begin
    path       = $sformatf("%m");
    root_group = root_group_of(path);
    monitor_count++;
  end

  // Input period
  always @(posedge clk) begin
    if (last_clock_rise >= 0.0 && $realtime - last_clock_rise < clock_period)
      clock_period = $realtime - last_clock_rise;
    last_clock_rise = $realtime;
  end

  // Each change of gclk closes the phase before it. Two changes in one time
  // step give a phase of zero, so a glitch is caught like any short pulse.
  always @(gclk) begin
    if (!pulse_armed)
      started = 1'b0;
    else if ($isunknown(gclk)) begin
      unknown_levels++;
      started = 1'b0;
      pulse_violation(path, "unknown level");
    end else begin
      if (started) begin
        group = root_group >= 0 ? root_group : bank_group_of(clock_period);
        if (!counted) begin
          group_monitors[group]++;
          counted = 1'b1;
        end
        record_pulse(group, last_level, $realtime - last_change, path);
      end
      started     = 1'b1;
      last_change = $realtime;
      last_level  = gclk;
    end
  end

endmodule
