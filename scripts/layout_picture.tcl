# ============================================================
# layout_picture.tcl  Picture of a placed or routed DEF
# ============================================================

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

save_image -width 600 $::env(LAYOUT_PNG)
