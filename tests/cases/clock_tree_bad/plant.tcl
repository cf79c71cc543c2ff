# ============================================================
# plant.tcl  Final layout with one register clocked late
# ============================================================

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(DEF)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_1]

# Forty buffers in front of the clock pin of one control register add some
# 3 ns to its insertion delay.
set inst [$block findInst {u_clk_ctrl.core_state[0]$_DFF_PN0_}]
if {$inst eq "NULL"} {
    foreach candidate [$block getInsts] {
        if {[string match u_csr.* [$candidate getName]] && [$candidate findITerm CLK] ne "NULL"} {
            set inst $candidate
            break
        }
    }
}
set clock_pin [$inst findITerm CLK]
set net       [$clock_pin getNet]
set location  [$inst getLocation]
for {set stage 0} {$stage < 40} {incr stage} {
    set buffer [odb::dbInst_create $block $master late_clock_$stage]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_$stage]
    [$buffer findITerm X] connect $net
}
$clock_pin disconnect
$clock_pin connect $net
puts "planted: [$inst getName] behind 40 buffers"

write_def $::env(BAD_DEF)
