// ============================================================
// synth.v  Small netlist for the outline check's bad case
// ============================================================

module outline_bad (a, b, y);
  input a;
  input b;
  output y;

  sg13g2_nand2_1 u_nand (.A(a), .B(b), .Y(y));
endmodule
