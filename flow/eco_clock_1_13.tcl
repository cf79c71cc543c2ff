# ============================================================
# eco_clock_1_13.tcl  Larger leaves for the latest clock pins
# ============================================================

# In release 1.13's routed layout one leaf of sg13g2_buf_2 brings eight
# write buffer capture registers 6 ps past the insertion limit at the slow
# corner, while every other clock pin stays 37 ps or more inside it. Each
# leaf that drives a clock pin later than INSERTION_LIMIT less
# INSERTION_MARGIN becomes the next larger buffer. Every other cell keeps
# its place, and only the leaves' nets are routed again.
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

# ------------------------------------------------------------
# Layout, functional constraints and parasitics
# ------------------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $::env(SRAM_MACROS) {
    read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(FINAL_DB)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SLOW_SPEF)

set block [ord::get_db_block]
set ns    [expr {1e-9 / [sta::unit_scale time]}]
set bound [expr {$::env(INSERTION_LIMIT) - $::env(INSERTION_MARGIN)}]

# ------------------------------------------------------------
# Late leaves
# ------------------------------------------------------------

# The next larger buffer of each leaf size
set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}

set leaves {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set arrival [expr {[get_property $pin arrival_max_rise] / $ns}]
    if {$arrival <= $bound} {
        continue
    }
    set iterm [$block findITerm [get_full_name $pin]]
    set leaf  ""
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
            set leaf [$driver getInst]
        }
    }
    if {$leaf eq "" || ![dict exists $larger [[$leaf getMaster] getName]]} {
        error "eco_clock_1_13.tcl: [get_full_name $pin] at $arrival ns has no buffer leaf to enlarge"
    }
    if {$leaf ni $leaves} {
        lappend leaves $leaf
        puts [format "eco_clock_1_13: %s at %.3f ns behind %s (%s)" [get_full_name $pin] $arrival \
            [$leaf getName] [[$leaf getMaster] getName]]
    }
}
if {[llength $leaves] == 0} {
    error "eco_clock_1_13.tcl: no clock pin later than $bound ns"
}

# ------------------------------------------------------------
# Larger leaves
# ------------------------------------------------------------

remove_fillers
global_route -start_incremental

set kept {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}

set changed {}
foreach leaf $leaves {
    set master [[ord::get_db] findMaster [dict get $larger [[$leaf getMaster] getName]]]
    puts "eco_clock_1_13: [$leaf getName] [[$leaf getMaster] getName] to [$master getName]"
    $leaf swapMaster $master
    $leaf setPlacementStatus PLACED
    foreach iterm [$leaf getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $changed} {
            lappend changed $net
        }
    }
}
puts "eco_clock_1_13: [llength $leaves] leaves, [llength $changed] nets to route"

detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# ------------------------------------------------------------
# Routing, fill and supplies
# ------------------------------------------------------------

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(OUT_DIR)/eco_clock_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(OUT_DIR)/6_1_fill.odb
