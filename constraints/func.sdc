# ============================================================
# func.sdc  Functional mode: test_mode 0, scan_en 0
# ============================================================

# Mode
# Both pins stay at 0 in the field, so the test multiplexers pass the
# functional clocks and the scan multiplexers the functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/electrical.sdc
source constraints/functional.sdc

# Scan ports
# The chains do not shift in this mode, but their end flops stay timed.
# Chains 0 to 13 run on the clk_core tree and 14 and 15 on the clk_mem tree
# (flow/scan_chains.tcl checks the split), so each scan port takes the
# budget of its own chain's clock.
set core_outside [at_mean_arrival clk_core]
set mem_outside  [at_mean_arrival clk_mem]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set mem_scan_in   [get_ports {scan_in[14] scan_in[15]}]
set mem_scan_out  [get_ports {scan_out[14] scan_out[15]}]
set_input_delay  {*}$core_outside -max 3.2 $core_scan_in
set_input_delay  {*}$core_outside -min 0.5 $core_scan_in
set_output_delay {*}$core_outside -max 3.2 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay  {*}$mem_outside  -max 3.2 $mem_scan_in
set_input_delay  {*}$mem_outside  -min 0.5 $mem_scan_in
set_output_delay {*}$mem_outside  -max 3.2 $mem_scan_out
set_output_delay {*}$mem_outside  -min 0.0 $mem_scan_out
