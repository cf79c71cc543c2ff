# ============================================================
# eco2_load.tcl  Spliced DEF as the flow's fill database
# ============================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $::env(SRAM_MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$sram.lef
}
read_def $::env(SPLICED_DEF)
write_db $::env(OUT_DB)
