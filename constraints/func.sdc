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
# The chains do not shift in this mode, but their end flops stay timed. A
# chain ends on either tree, so each scan port takes a replica budget on
# both functional clocks.
set core_outside [at_mean_arrival clk_core]
set mem_outside  [at_mean_arrival clk_mem]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max 3.2 $scan_inputs
set_input_delay  {*}$core_outside -min 0.5 $scan_inputs
set_input_delay  {*}$mem_outside  -max 3.2 -add_delay $scan_inputs
set_input_delay  {*}$mem_outside  -min 0.5 -add_delay $scan_inputs
set_output_delay {*}$core_outside -max 3.2 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs
set_output_delay {*}$mem_outside  -max 3.2 -add_delay $scan_outputs
set_output_delay {*}$mem_outside  -min 0.0 -add_delay $scan_outputs
