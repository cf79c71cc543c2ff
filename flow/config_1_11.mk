# ============================================================
# config_1_11.mk  Layout settings of release 1.11
# ============================================================

# Release 1.11 lays out release 1.10's netlist, synthesized at 6.25 ns,
# in the die and with the pins of release 1.3, with release 1.4's
# settings for the grade: the constraints at 6.25 ns, the SRAM read
# registers at their macros' pins and the macro clocks at their trees'
# taps, 0.1 ns ahead of their capture registers. It changes only what the
# lines below give.
include $(PROJECT_DIR)/flow/config_1_4.mk

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------

# With release 1.4's trees the latest clk_core pin arrived at 2.739 ns,
# over the 2.7 ns target. Release 1.7's remedy in this die, the tap at the
# centre of the leaf drivers and each level buffer drawn toward its
# driver, brings it to 2.511 ns with the same macro taps and lead.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts_1_7.tcl
