// ----------------------------------------------------------------------------
// dob_clk_mux.sv
// Functional or test clock select cell wrapper
// ----------------------------------------------------------------------------

module dob_clk_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (select),
    .X  (clk_out)
  );

endmodule
