# ============================================================
# pre_cts_1_3.tcl  Steps of release 1.3 ahead of the clock step
# ============================================================

source $::env(PROJECT_DIR)/flow/clock_tree_1_3.tcl
