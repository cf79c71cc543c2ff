# ============================================================
# post_cts_1_3.tcl  Steps of release 1.3 after the clock trees
# ============================================================

# The buffer of each port is kept from the repairs: the only load of an
# input port that is a buffer, and the buffer that drives an output port
# alone. The repairs took out the buffers of a few ports in release 1.3's
# first layouts, where the placement's repair had renamed them. Then
# release 1.0's branch balancing, port buffers and repair.
proc keep_port_buffers {} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} { continue }
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} { continue }
        set inst [[lindex $iterms 0] getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    puts "post_cts_1_3: $kept port buffers kept from repair"
}
keep_port_buffers

source $::env(PROJECT_DIR)/flow/post_cts.tcl

# The clk_cfg tree ends with the early tenth of the clk_core arrivals in
# release 1.0's balancing. Release 1.3's clk_core tree spreads wider, and
# in shift mode, where clk_scan drives both, the configuration outputs then
# missed hold against the port budgets, which count from the registers'
# mean arrival. The clk_cfg branch is brought to the median clk_core
# arrival instead, and made legal again; the repair at global routing
# mends hold on the paths between the two trees.
global chains
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set core_arrivals [lsort -real [lmap pin [clock_sinks clk_core] {get_property $pin arrival_max_rise}]]
set core_median [lindex $core_arrivals [expr {[llength $core_arrivals] / 2}]]
adjust_chain clk_cfg_balance {*}[lrange [dict get $chains clk_cfg_balance] 0 1] $core_median
detailed_placement
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
