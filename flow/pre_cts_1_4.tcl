# ============================================================
# pre_cts_1_4.tcl  Steps of release 1.4 ahead of the clock step
# ============================================================

# Release 1.3's trees, with each macro's clock pin at its tree's tap
# (clock_tree_1_3.tcl, macro_clock_tap).
set ::macro_clock_tap 1
source $::env(PROJECT_DIR)/flow/clock_tree_1_3.tcl

# The branch balancing after the tree (post_cts.tcl) brings each SRAM
# port's clock 0.1 ns ahead of the earliest register that takes its read
# data, against the estimate's error on the long tree wires.
set ::macro_capture_lead 0.1
