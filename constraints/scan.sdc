# ============================================================
# scan.sdc  Scan clock and scan port budgets
# ============================================================

# clk_scan
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.200 [get_clocks clk_scan]
set_clock_uncertainty -hold  0.050 [get_clocks clk_scan]

# Scan ports
# The tester strobes a quarter of the shift period from each edge.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival clk_scan]
set_input_delay  {*}$scan_outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min 0.5  [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0  [get_ports {scan_out[*]}]
