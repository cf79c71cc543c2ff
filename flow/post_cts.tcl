# ============================================================
# post_cts.tcl  Port budgets against the built clock trees
# ============================================================

# Port delays count from the mean arrival at the registers, which exists
# only once the trees are built. The constraints are read again with the
# trees marked as built, and timing is repaired against them.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/flow.sdc

estimate_parasitics -placement
repair_timing_helper
detailed_placement
