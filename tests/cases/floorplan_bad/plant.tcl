# ============================================================
# plant.tcl  Floorplan faults planted in a placed design
# ============================================================

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Orientation: a tracker macro turned with its pins to the south edge
set turned [$block findInst u_trk_ram0.u_macro]
$turned setPlacementStatus PLACED
$turned setOrient R0

# Pin side: one replica pin moved to the west edge, on Metal3
set bterm [$block findBTerm rep1_awvalid]
foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
set bpin [odb::dbBPin_create $bterm]
set core [$block getCoreArea]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
odb::dbBox_create $bpin [$tech findLayer Metal3] 0 $y 400 [expr {$y + 200}]
$bpin setPlacementStatus FIRM

# Halo: the blockage around the top read buffer macro removed
set box [[$block findInst u_rbuf_ram2.u_macro] getBBox]
foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] < [$box xMin] && [$area yMax] > [$box yMax]} {
        odb::dbBlockage_destroy $blockage
    }
}

# Chain: chain 3 cut after its first flop
set first ""
foreach iterm [[[$block findBTerm {scan_in[3]}] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set first [$iterm getInst] }
}
if {$first eq ""} {
    foreach iterm [[[$block findBTerm {scan_in[3]}] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set buffer [$iterm getInst]
            foreach load [[[$buffer findITerm X] getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "SCD"} { set first [$load getInst] }
            }
        }
    }
}
foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { $iterm disconnect }
}

# Layer: a VDD strap on TopMetal2
set vdd [$block findNet VDD]
set swire [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $swire [$tech findLayer TopMetal2] 20000 20000 200000 30000 STRIPE

write_def $::env(BAD_DEF)
