# ============================================================
# timing_model.tcl  Liberty model of the routed block
# ============================================================

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set corner   $::env(CORNER)
set design   $::env(DESIGN)

# Libraries of one corner
# Each corner is written in a session of its own. With several corners
# loaded, the fast model takes slow-corner figures (its minimum periods
# here, its clock-to-output delays in other blocks), which would hide
# hold misses at the chip.
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cell_lib macro_corner

read_liberty $platform/lib/$cell_lib.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $sram_dir/lib/${macro}_$macro_corner.lib
}

# Routed block
read_db $::env(HANDOFF_DB)

# Constraints and routed wires of this corner
# The constraints are the corner's own hand-off file, with its port
# budgets as numbers, and the SPEF is that corner's extraction.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIB)
