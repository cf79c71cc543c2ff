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
