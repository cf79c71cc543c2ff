# ============================================================
# flow.sdc  Layout constraints covering both modes
# ============================================================

source constraints/electrical.sdc
source constraints/functional.sdc
source constraints/scan.sdc

# Test pins
# scan_en and test_mode are left free so that layout repairs the shift
# paths too. Both change only with the scan clock stopped.
set_input_delay {*}$scan_outside -max 10.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$scan_outside -min 0.5  [get_ports {scan_en test_mode}]

# Test clock
# clk_scan shares every tree with the functional clocks behind the test
# multiplexers, and the two never run together.
set_clock_groups -physically_exclusive \
    -group [get_clocks clk_scan] -group [get_clocks {clk_core clk_cfg clk_mem}]
