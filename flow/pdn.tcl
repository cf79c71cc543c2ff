# ============================================================
# pdn.tcl  Power grid: Metal1 rails, Metal5 and TopMetal1 straps
# ============================================================

# ------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------

# TopMetal1 straps are the block's supply pins, one pair every 75.6 um.
# The Metal1 rails run under them and join them by via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 75.60 -spacing 33.80 -offset 18.90
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------

# The macros bring VDD!, VDDARRAY! and VSS! up on Metal4. Metal5 straps
# across each macro join those pins and the TopMetal1 straps above. They
# repeat every 8 rows, so each net's strap crosses every supply pin, since
# the shortest pin segment (VDD! of the single-port macro, 38.8 um) is
# longer than the pitch plus one strap width.
define_pdn_grid -name sram -macro -voltage_domains CORE -grid_over_boundary \
    -cells $::env(SRAM_MACROS)
add_pdn_stripe -grid sram -layer Metal5 -width 1.60 -pitch 30.24 -spacing 13.52 -offset 3.78
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
