# ============================================================
# pre_cts_1_7.tcl  Steps of release 1.7 ahead of the clock step
# ============================================================

# Release 1.4's trees with each macro's clock pin at its tree's tap, the
# tap at the centre of the leaf drivers' bounding box, and each level
# buffer drawn toward its driver (clock_tree_1_3.tcl, macro_clock_tap,
# tap_at_sink_centre and levels_toward_tap).
set ::macro_clock_tap    1
set ::tap_at_sink_centre 1
set ::levels_toward_tap  1
source $::env(PROJECT_DIR)/flow/clock_tree_1_3.tcl

# The branch balancing after the tree (post_cts.tcl) brings each SRAM
# port's clock 0.1 ns ahead of the earliest register that takes its read
# data.
set ::macro_capture_lead 0.1
