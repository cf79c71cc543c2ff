# ============================================================
# config_1_12.mk  Layout settings of release 1.12
# ============================================================

# Release 1.12 is laid out anew with release 1.7's settings, in release
# 1.3's die and core and with its pins, so that it takes the place of
# release 1.7 in the chip without a change of outline or pins.
include $(PROJECT_DIR)/flow/config_1_7.mk

# ------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------

# Leaves of the free-running clock pins span at most a wide leaf's reach
export PLAIN_LEAF_SPAN_UM = 250
