# ============================================================
# config_1_3.mk  Layout settings of release 1.3
# ============================================================

# Release 1.3 lays out release 1.2's netlist anew, for power and area,
# in release 1.2's outline and with its pins. It starts from release
# 1.0's settings and changes only what the lines below give, each for a
# cause in the breakdown of doc/spec.rst, section 10.
include $(PROJECT_DIR)/flow/config.mk

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

# The die and core of release 1.2, which the utilization of release 1.0's
# netlist fixed. Release 1.2's netlist has 32 cells more, so the same
# utilization would give a die a little larger.
export CORE_UTILIZATION =
export DIE_AREA  = 0 0 2004.2 1435.89
export CORE_AREA = 7.56 7.56 1996.64 1428.33

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------

export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts_1_3.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts_1_3.tcl

# ------------------------------------------------------------
# After global routing
# ------------------------------------------------------------

# Spares and their routing keep-outs ahead of global routing; power
# recovery, shared ties and port buffers once every repair has run
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/pre_grt_1_3.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_grt_1_3.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute_1_3.tcl
