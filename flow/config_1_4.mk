# ============================================================
# config_1_4.mk  Layout settings of release 1.4, the 160 MHz grade
# ============================================================

# Release 1.4 lays out release 1.2's netlist anew at the 160 MHz speed
# grade, in the outline and with the pins of releases 1.2 and 1.3. It
# starts from release 1.3's settings and changes only what the lines
# below give, each for a class of failing path in doc/spec.rst,
# section 11.
include $(PROJECT_DIR)/flow/config_1_3.mk

# ------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------

# The constraints read the clk_core period from the environment
# (constraints/functional.sdc): 6.25 ns, and clk_cfg at twice that.
export CORE_PERIOD = 6.25

# ------------------------------------------------------------
# SRAM reads
# ------------------------------------------------------------

# The registers that take an SRAM's read data stand at its output pins
# (sram_capture.tcl) ahead of the scan stitch, and each macro's clock pin
# hangs at its tree's tap, to be delayed to the early part of the
# domain's arrivals by the branch balancing (pre_cts_1_4.tcl).
export PRE_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/pre_gp_1_4.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/post_gp_1_4.tcl
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts_1_4.tcl
