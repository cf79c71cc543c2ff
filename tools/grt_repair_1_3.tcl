# ============================================================
# grt_repair_1_3.tcl  Release 1.3's repair at global routing
# ============================================================

# Sourced by flow/post_grt_1_3.tcl in place of the stock flow's repair at
# global routing, which sizes all cells together and buffered paths that
# met (about 1,000 buffers for three failing endpoints in release 1.3's
# first layouts). The layout tool's -few_cells keeps setup repair to the
# paths that fail; hold is repaired with release 1.0's margin.
repair_design
repair_timing -few_cells -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
