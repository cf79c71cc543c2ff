// ============================================================
// scan_shift_tb.sv  Random bits through every scan chain
// ============================================================

module scan_shift_tb;
  `include "chains.svh"

  localparam int EXTRA_CYCLES = 256;

  logic                clk_scan = 1'b0;
  logic [CHAINS-1:0]   scan_in  = '0;
  logic [CHAINS-1:0]   scan_out;

  // The tester holds the functional inputs, which stay unconnected at 0.
  sense_dob dut (
    .clk_core      (1'b0),
    .clk_mem       (1'b0),
    .clk_scan      (clk_scan),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .rst_core_n    (1'b1),
    .rst_mem_n     (1'b1),
    .stop_core_req (1'b0),
    .stop_mem_req  (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #20 clk_scan = ~clk_scan;

  bit history [CHAINS][$];
  int checked [CHAINS];
  int errors;

  initial begin
    int longest;
    int shifts;

    longest = 0;
    foreach (LENGTH[chain]) longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;

    // Bits go in on the falling edge and are sampled on the next rising one
    for (int chain = 0; chain < CHAINS; chain++) begin
      history[chain].push_back(1'($urandom));
      scan_in[chain] = history[chain][0];
    end

    for (shifts = 1; shifts <= longest + EXTRA_CYCLES; shifts++) begin
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shifts >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (history[chain][shifts - LENGTH[chain]] ^ INVERTING[chain])) begin
            errors++;
            if (errors <= 10)
              $display("chain %0d: shift %0d gave %b, expected %b", chain, shifts, scan_out[chain],
                       history[chain][shifts - LENGTH[chain]] ^ INVERTING[chain]);
          end
        end
        history[chain].push_back(1'($urandom));
        scan_in[chain] = history[chain][shifts];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d bits checked", chain, LENGTH[chain], checked[chain]);
    if (errors) $fatal(1, "SCAN SHIFT FAIL: %0d wrong bits", errors);
    $display("SCAN SHIFT PASS");
    $finish;
  end
endmodule
