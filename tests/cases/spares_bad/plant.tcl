# ============================================================
# plant.tcl  Spare faults planted in a final DEF
# ============================================================

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set db    [ord::get_db]

proc spare {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "plant.tcl: no spare $name in the DEF" }
    return $inst
}

# Missing: one NAND of a window cluster taken out
odb::dbInst_destroy [spare $block spare_window_1_nand2_1_0]
puts "planted missing: spare_window_1_nand2_1_0"

# Connected output: an inverter of a CSR cluster drives a buffer of the
# same cluster, whose input leaves its tie
set inverter [spare $block spare_csr_0_inv_2_0]
set buffer   [spare $block spare_csr_0_buf_2_0]
set net [odb::dbNet_create $block planted_spare_net]
[$inverter findITerm Y] connect $net
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $net
puts "planted connected output: spare_csr_0_inv_2_0 Y"

# Clocked: a spare flop of a memory manager cluster moved onto the clock
# net of the nearest memory manager register
set flop [spare $block spare_mem_mgr_1_dfrbpq_1_0]
lassign [$flop getLocation] flop_x flop_y
set clock_net ""
set best Inf
foreach inst [$block getInsts] {
    if {![string match u_mem_mgr.* [$inst getName]]} { continue }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { continue }
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $flop_x, $y - $flop_y)}]
    if {$distance < $best} {
        set best $distance
        set clock_net [$clock_pin getNet]
    }
}
if {$clock_net eq ""} { error "plant.tcl: no clocked register of u_mem_mgr" }
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $clock_net
puts "planted clocked: spare_mem_mgr_1_dfrbpq_1_0 CLK on [$clock_net getName]"

# Unplaced: a mux of a voter cluster
[spare $block spare_voter_0_mux2_1_0] setPlacementStatus UNPLACED
puts "planted unplaced: spare_voter_0_mux2_1_0"

# Extra: a fifth inverter in a voter cluster, hung on a full tie of a
# window cluster, which then drives nine pins, one outside its cluster
set extra [odb::dbInst_create $block [$db findMaster sg13g2_inv_2] spare_voter_1_inv_2_4]
$extra setLocation {*}[[spare $block spare_voter_1_inv_2_0] getLocation]
$extra setPlacementStatus PLACED
[$extra findITerm A] connect [$block findNet spare_window_0_tie_0]
puts "planted extra: spare_voter_1_inv_2_4 on spare_window_0_tie_0"

# Scattered: a buffer of a memory manager cluster moved 200 um west
set moved [spare $block spare_mem_mgr_2_buf_2_0]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x - 200 * [$block getDbUnitsPerMicron]}] $y
puts "planted scattered: spare_mem_mgr_2_buf_2_0"

write_def $::env(BAD_DEF)
