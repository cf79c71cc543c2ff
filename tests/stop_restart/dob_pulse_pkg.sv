// ============================================================
// dob_pulse_pkg.sv  Pulse-width limits and tallies of gated clocks
// ============================================================

`timescale 1ns/1ps

package dob_pulse_pkg;

  // ------------------------------------------------------------
  // Liberty limits
  // ------------------------------------------------------------

  // min_pulse_width of the CLK pin, slow corner (1.08 V, 125 C), from
  // sg13g2_stdcell_slow_1p08V_125C.lib of the kit's sg13g2_stdcell, taken in
  // the column of 0.51636 ns clock transition. The table rises steeply with
  // the transition (0.12 to 0.36 ns at 0.0186 ns), so every clock slew up to
  // that column is covered.
  //   cell              high (rise_constraint)  low (fall_constraint)
  //   sg13g2_dfrbpq_1   0.852051                0.852051
  //   sg13g2_dfrbpq_2   0.852051                0.852051
  //   sg13g2_sdfrbpq_1  0.852051                0.852051
  //   sg13g2_sdfrbpq_2  0.852051                0.852051
  //   sg13g2_slgcp_1    0.852051                0.852051
  // A_CLK and B_CLK of RM_IHPSG13_2P_256x32_c2_bm_bist and A_CLK of
  // RM_IHPSG13_1P_256x32_c2_bm_bist, from their _slow_1p08V_125C.lib in the
  // kit's sg13g2_sram: 0.4 ns high at every transition. The figure is
  // applied to the low phase as well.
  localparam real FLOP_HIGH_NS = 0.852051;
  localparam real FLOP_LOW_NS  = 0.852051;
  localparam real GATE_HIGH_NS = 0.852051;
  localparam real GATE_LOW_NS  = 0.852051;
  localparam real SRAM_HIGH_NS = 0.4;
  localparam real SRAM_LOW_NS  = 0.4;

  function automatic real largest(real first, real second, real third);
    real value;
    value = first > second ? first : second;
    return value > third ? value : third;
  endfunction

  // Every gated clock reaches flops and clock gates, and some reach the
  // macros, so each monitor holds its clock to the largest figure.
  real limit_high_ns = largest(FLOP_HIGH_NS, GATE_HIGH_NS, SRAM_HIGH_NS);
  real limit_low_ns  = largest(FLOP_LOW_NS, GATE_LOW_NS, SRAM_LOW_NS);

  // ------------------------------------------------------------
  // Clock groups
  // ------------------------------------------------------------

  localparam int GROUP_CORE_ROOT = 0;
  localparam int GROUP_CFG_ROOT  = 1;
  localparam int GROUP_MEM_ROOT  = 2;
  localparam int GROUP_CORE_BANK = 3;
  localparam int GROUP_CFG_BANK  = 4;
  localparam int GROUP_MEM_BANK  = 5;
  localparam int GROUPS          = 6;

  localparam string GROUP_NAME [GROUPS] = '{
    "clk_core_gated", "clk_cfg_gated", "clk_mem_gated",
    "core bank gates", "cfg bank gates", "mem bank gates"
  };

  // ------------------------------------------------------------
  // Tallies
  // ------------------------------------------------------------

  bit              pulse_armed;
  int unsigned     monitor_count;
  int unsigned     group_monitors [GROUPS];
  longint unsigned group_pulses   [GROUPS];
  longint unsigned group_rises    [GROUPS];
  real             group_min_high [GROUPS] = '{1.0e9, 1.0e9, 1.0e9, 1.0e9, 1.0e9, 1.0e9};
  real             group_min_low  [GROUPS] = '{1.0e9, 1.0e9, 1.0e9, 1.0e9, 1.0e9, 1.0e9};
  longint unsigned pulse_total;
  int unsigned     pulse_violations;
  int unsigned     unknown_levels;

  // Root gates are found by instance name, which the RTL and the netlist
  // share. A bank gate belongs to the clock of its own input period.
  function automatic int root_group_of(string path);
    if (contains(path, "u_core_gate"))
      return GROUP_CORE_ROOT;
    if (contains(path, "u_cfg_gate"))
      return GROUP_CFG_ROOT;
    if (contains(path, "u_mem_gate"))
      return GROUP_MEM_ROOT;
    return -1;
  endfunction

  function automatic int bank_group_of(real clock_period);
    if (clock_period < 7.6)
      return GROUP_CORE_BANK;
    if (clock_period < 11.0)
      return GROUP_MEM_BANK;
    return GROUP_CFG_BANK;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void record_pulse(int group, bit high, real width, string path);
    pulse_total++;
    group_pulses[group]++;
    if (high) begin
      group_rises[group]++;
      if (width < group_min_high[group])
        group_min_high[group] = width;
      if (width < limit_high_ns)
        pulse_violation(path, $sformatf("high phase of %0.3f ns, at least %0.3f ns", width, limit_high_ns));
    end else begin
      if (width < group_min_low[group])
        group_min_low[group] = width;
      if (width < limit_low_ns)
        pulse_violation(path, $sformatf("low phase of %0.3f ns, at least %0.3f ns", width, limit_low_ns));
    end
  endfunction

  function automatic void pulse_violation(string path, string text);
    pulse_violations++;
    if (pulse_violations <= 20)
      $display("[%0.3f ns] pulse width: %s: %s", $realtime, path, text);
  endfunction

endpackage
