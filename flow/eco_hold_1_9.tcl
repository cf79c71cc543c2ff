# ============================================================
# eco_hold_1_9.tcl  Delay cells ahead of late configuration outputs
# ============================================================

# In shift mode at the fast corner, clk_scan reaches the configuration
# registers through the clk_cfg branch before it reaches the registers
# whose mean arrival the port budgets count from, and a few csr outputs
# of the routed layout miss hold by up to 19 ps. Each output port whose
# hold slack lies below HOLD_MARGIN gets a delay cell after its driver.
# Every other cell keeps its place, and only the nets of the new cells
# are routed again.
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

# ------------------------------------------------------------
# Layout, shift constraints and parasitics
# ------------------------------------------------------------

define_corners slow fast
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$name.lib
}
foreach sram $::env(SRAM_MACROS) {
    read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(FINAL_DB)

# Port delays count from the registers' mean clock arrival, which the
# constraints take only with the trees built.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/shift.sdc
source $platform/setRC.tcl
source $::env(PROJECT_DIR)/flow/corner_rc.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FINAL_SPEF)
}

set block [ord::get_db_block]

# ------------------------------------------------------------
# Late outputs
# ------------------------------------------------------------

set late {}
foreach path [find_timing_paths -path_delay min -corner fast -to [all_outputs] \
        -group_path_count 10000 -endpoint_path_count 1 -slack_max $::env(HOLD_MARGIN)] {
    set port [get_full_name [get_property $path endpoint]]
    lappend late $port
    puts [format "eco_hold_1_9: %s hold slack %.3f ns" $port [get_property $path slack]]
}
if {[llength $late] == 0} {
    error "eco_hold_1_9.tcl: no output below the hold margin of $::env(HOLD_MARGIN) ns"
}

# ------------------------------------------------------------
# Delay cells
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

# The delay cell goes ahead of the port's own buffer, which stays the
# port's driver. That buffer is kept from repairs, so the hold is lifted
# for the insertion alone.
set changed {}
foreach port $late {
    set net [[$block findBTerm $port] getNet]
    set port_buffer [[lindex [$net getITerms] 0] getInst]
    if {[llength [$net getITerms]] != 1 || ![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
        error "eco_hold_1_9.tcl: $port is not driven by a port buffer alone"
    }
    set input [$port_buffer findITerm A]
    lappend changed [$input getNet]
    $port_buffer setDoNotTouch 0
    set cell [insert_buffer -buffer_cell $::env(DELAY_CELL) -load_pins [get_pins [$port_buffer getName]/A] \
        -buffer_name hold_delay -net_name hold_delay_net]
    $port_buffer setDoNotTouch 1
    foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getNet] ni $changed
                && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend changed [$iterm getNet]
        }
    }
}
puts "eco_hold_1_9: [llength $late] delay cells, [llength $changed] nets to route"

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
    -output_drc $::env(OUT_DIR)/eco_hold_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(OUT_DIR)/6_1_fill.odb
