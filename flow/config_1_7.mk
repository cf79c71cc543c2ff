# ============================================================
# config_1_7.mk  Layout settings of release 1.7
# ============================================================

# Release 1.7 lays out release 1.6's function with the 512-word write
# buffer in release 1.3's die and pins. It starts from release 1.5's
# settings, which were made for a start utilization of 62%, and changes
# only what the lines below give (doc/spec.rst, section 14).
include $(PROJECT_DIR)/flow/config_1_5.mk

# ------------------------------------------------------------
# Libraries
# ------------------------------------------------------------

SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

# Release 1.3's die and core. The first synthesis and the deeper macros
# fill 62.3% of it at the start.
export CORE_UTILIZATION =
export DIE_AREA  = 0 0 2004.2 1435.89
export CORE_AREA = 7.56 7.56 1996.64 1428.33

export START_UTILIZATION   = 0.62
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros_1_7.tcl

# ------------------------------------------------------------
# SRAM reads and clock trees
# ------------------------------------------------------------

# Release 1.4's remedy: the capture registers stand at the output pins
# through global placement, except the lower tracker macro's, whose
# channel the clock reaches only through its mouths (pre_gp_1_7.tcl); each
# macro's clock pin hangs at its tree's tap, ahead of its capture
# registers, and the tap and the level buffers stand where no clock path
# turns back on itself (pre_cts_1_7.tcl).
export PRE_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/pre_gp_1_7.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/post_gp_1_4.tcl
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts_1_7.tcl
