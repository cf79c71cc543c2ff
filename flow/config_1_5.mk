# ============================================================
# config_1_5.mk  Layout settings of release 1.5
# ============================================================

# Release 1.5 lays out release 1.2's netlist at 140 MHz in a smaller
# outline, with the ports, pin edges and pin order of release 1.3. It
# starts from release 1.3's settings and changes only what the lines
# below give (doc/spec.rst, section 12).
include $(PROJECT_DIR)/flow/config_1_3.mk

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

# The core follows from the start netlist at 62% and an aspect of 1.4,
# with release 1.0's margin of two rows.
export DIE_AREA  =
export CORE_AREA =
export CORE_UTILIZATION = 62

export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros_1_5.tcl

# The stock macro step rings each macro with a soft blockage 40 um wide,
# which at this size takes 254,000 um2 of the free area from global
# placement and all of the channels. The rings are cut to the macros'
# own halo, so the channels and the strip are open to placement.
export MACRO_PLACE_HALO = 7.56 7.56

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

# The cells at the start fill 71% of the area that global placement may
# use, the macros' halos and soft blockages apart.
export PLACE_DENSITY = 0.73

# The repairs after placement add about a thousand buffers, most of them
# in the merge window, whose address compares make it the densest wiring
# of the block. The placer's swelling aims at 90% of the routing capacity,
# so that the window still routes once they stand.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
