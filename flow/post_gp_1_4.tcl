# ============================================================
# post_gp_1_4.tcl  Steps of release 1.4 after global placement
# ============================================================

# The SRAM read registers, held at their macros' output pins through
# global placement, are freed for the detailed placement, and the scan
# chains are stitched by location, as in every earlier release.
source $::env(PROJECT_DIR)/flow/sram_capture.tcl
release_capture_registers
source $::env(PROJECT_DIR)/flow/scan_chains.tcl
