# ============================================================
# shift.sdc  Scan shift mode: test_mode 1, scan_en 1
# ============================================================

# Mode
# clk_scan drives every flop through the test multiplexers, and every
# flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/electrical.sdc
source constraints/scan.sdc

# Functional ports
# The tester holds the functional inputs and ignores the outputs while the
# chains shift. They take the scan budget so every path keeps a bound.
set functional_inputs  [get_ports -filter "direction == input" {rep* mem_* csr_* lock_*}]
set functional_outputs [get_ports -filter "direction == output" {rep* mem_* csr_* lock_* stop_* cfg_phase}]
set_input_delay  {*}$scan_outside -max 10.0 $functional_inputs
set_input_delay  {*}$scan_outside -min 0.5  $functional_inputs
set_output_delay {*}$scan_outside -max 10.0 $functional_outputs
set_output_delay {*}$scan_outside -min 0.0  $functional_outputs

# Asynchronous inputs
# The reset ports drive every flop through the bypass of the reset
# synchronizers, and the stop requests reach their synchronizers. All are
# bounded by one scan period, without hold, since the tester changes them
# only between shifts.
set scan_async [get_ports {rst_core_n rst_mem_n stop_core_req stop_mem_req}]
set_input_delay 0.0 -clock clk_scan $scan_async
set_max_delay 40.0 -ignore_clock_latency -from $scan_async
set_false_path -hold -from $scan_async
