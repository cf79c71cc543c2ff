# ============================================================
# eco2_repair.tcl  Repair and global routing of the 1.2 patch
# ============================================================

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set srams    $::env(SRAM_MACROS)

# ------------------------------------------------------------
# Corners and constraints
# ------------------------------------------------------------

define_corners slow fast
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$name.lib
}
foreach sram $srams {
    read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(PATCH_DB)

# Port delays count from the registers' mean clock arrival, which the
# constraints take only with the trees built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $::env(PROJECT_DIR)/flow/corner_rc.tcl
source $::env(PROJECT_DIR)/flow/fastroute.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------
# Cells that repair may change
# ------------------------------------------------------------

# Repair may size the patch's own cells and buffer the nets that the
# patch touched, and nothing else, so the rest keeps its sign-off timing.
set added [dict create]
set touched [dict create]
set channel [open $::env(PATCH_REPORT)]
foreach line [split [read $channel] \n] {
    if {[regexp {^added (\S+) } $line -> name]} { dict set added $name 1 }
    if {[regexp {^rerouted (\S+)$} $line -> name]} { dict set touched $name 1 }
}
close $channel
set held_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "eco2_repair: [dict size $added] patch cells and [dict size $touched] nets free, [llength $held_insts] cells and [llength $held_nets] nets held"

# ------------------------------------------------------------
# Global routing and repair
# ------------------------------------------------------------

global_route -start_incremental
estimate_parasitics -global_routing

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

repair_design
repair_timing -setup -skip_cell_moves -setup_margin 0.0
repair_timing -hold -skip_cell_moves -hold_margin $::env(HOLD_MARGIN)

# Repair can shift a held cell by a site to make room; each goes back to
# its place before the new buffers are legalized.
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict exists $added $name]} continue
    if {[$inst getLocation] ne [dict get $before $name]} {
        $inst setLocation {*}[dict get $before $name]
        incr restored
    }
}
puts "eco2_repair: $restored held cells put back in place"

# Legalize the new buffers with every other cell locked
set status [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![dict exists $added [$inst getName]]} {
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst placement} $status {
    $inst setPlacementStatus $placement
}
check_placement -verbose

# Nets of the repair cells lose their wires too.
set repaired {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    lappend repaired "[$inst getName] [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
global_route -end_incremental
puts "eco2_repair: [llength $repaired] cells added by repair"

foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

set channel [open $::env(OUT_DIR)/repair.txt w]
foreach line $repaired {
    puts $channel "added $line"
}
close $channel
write_db $::env(OUT_DIR)/eco_2_grt.odb
