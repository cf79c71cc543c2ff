// ============================================================
// sg13g2_slgcp_1.v  Clock gate model for netlist simulation
// ============================================================

// The Liberty view describes the gate by a state table, which the cell
// models read from Liberty leave out.
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input  CLK;
  input  GATE;
  input  SCE;
  output GCLK;

  reg enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule
