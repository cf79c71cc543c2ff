# ============================================================
# flow.sdc  Layout constraints covering both modes
# ============================================================

source constraints/electrical.sdc
source constraints/functional.sdc
source constraints/scan.sdc

# Test pins
# scan_en and test_mode are left free so that layout repairs the shift
# paths too. Both gate or select clocks ahead of every register, so their
# delays count from the clock edge at the port, not from a register's
# arrival.
set_input_delay -clock clk_scan -max 10.0 [get_ports {scan_en test_mode}]
set_input_delay -clock clk_scan -min 0.5  [get_ports {scan_en test_mode}]

# Test clock
# clk_scan shares every tree with the functional clocks behind the test
# multiplexers, and the two never run together.
set_clock_groups -physically_exclusive \
    -group [get_clocks clk_scan] -group [get_clocks {clk_core clk_cfg clk_mem}]

# Scan outputs in functional mode
# Each chain's last flop keeps toggling in functional mode, where its scan
# output takes the budget of the chain's clock (func.sdc). The outputs
# take that budget here too, beside the tester's, so that layout repairs
# the paths from the last flops.
set_output_delay {*}[at_mean_arrival clk_core] -max 3.2 -add_delay \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 -add_delay \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay {*}[at_mean_arrival clk_mem] -max 3.2 -add_delay [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}[at_mean_arrival clk_mem] -min 0.0 -add_delay [get_ports {scan_out[14] scan_out[15]}]

# SRAM inputs
# Their hold times at the fast corner (0.27 to 0.37 ns) make them the
# nearest hold endpoints. The flow's wire estimates read the nets into
# them slower than the routed extraction does: on the worst, 0.19 ns more
# data delay, so that a repair to 0.1 ns of margin left 0.04 ns at
# sign-off. The flow repairs them with 0.2 ns more hold uncertainty at the
# SRAM clock pins; sign-off reads the mode files, which keep the clocks'
# own.
set_clock_uncertainty -hold 0.250 \
    [get_pins -quiet {*.u_macro/A_CLK *.u_macro/B_CLK}]
