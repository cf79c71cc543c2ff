# ============================================================
# pre_gp_1_4.tcl  Steps of release 1.4 ahead of global placement
# ============================================================

# The SRAM read registers go to their macros' output pins and stay there
# through global placement (sram_capture.tcl).
source $::env(PROJECT_DIR)/flow/sram_capture.tcl
capture_registers
