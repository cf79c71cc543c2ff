# ============================================================
# report_placed.tcl  Setup timing of the placed design
# ============================================================

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

# Slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Worst path of each path group, then the five worst overall
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -digits 3
report_tns
report_wns
