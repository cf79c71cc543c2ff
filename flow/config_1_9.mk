# ============================================================
# config_1_9.mk  Layout settings of release 1.9
# ============================================================

# Release 1.9 is laid out anew with release 1.5's settings, in release
# 1.5's die and core, so that it takes the place of release 1.8 in the
# chip without a change of outline or pins.
include $(PROJECT_DIR)/flow/config_1_5.mk

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

# Release 1.5's outline, which 62% gave for release 1.2's netlist
export CORE_UTILIZATION =
export DIE_AREA  = 0 0 1855.81 1329.90
export CORE_AREA = 7.68 7.56 1848.0 1319.22

# The macro script sizes the strip and the band at release 1.5's start
# utilization.
export MACRO_UTILIZATION = 62
