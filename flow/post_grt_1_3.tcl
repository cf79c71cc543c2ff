# ============================================================
# post_grt_1_3.tcl  Steps of release 1.3 after global routing
# ============================================================

# The stock flow's repair at global routing is skipped
# (SKIP_INCREMENTAL_REPAIR), since it sizes all cells and buffers paths
# that meet. Its place is taken by a repair of the design limits and of
# the failing paths alone, on the global routes (tools/grt_repair_1_3.tcl,
# since it names an option of the layout tool).
#
# Once the repairs of the placement, clock and global-route steps have
# run, the paths with slack give it up for power and area, keeping
# 0.1 ns in hand, hold is repaired again with release 1.0's margin, and the ties are shared anew (share_ties.tcl, after the
# power recovery, which would split them again). Every input port whose
# loads are not a single buffer gets a buffer beside its pin again, as
# release 1.0's port_buffers.tcl gives it, and the changed nets are
# routed again.
proc buffer_inputs {} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set added 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} { continue }
        set net [$bterm getNet]
        set loads [$net getITerms]
        if {![llength $loads]} { continue }
        if {[llength $loads] == 1
                && [regexp {^sg13g2_(buf|mux2)_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            continue
        }
        lassign [$bterm getFirstPinLocation] found x y
        set name [string map {[ _ ] {}} [$bterm getName]]
        set buffer [odb::dbInst_create $block $master port_buffer_$name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set buffered [odb::dbNet_create $block port_buffered_$name]
        foreach iterm $loads {
            set inst [$iterm getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $buffered
            $inst setDoNotTouch $kept
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        $buffer setDoNotTouch 1
        puts "post_grt_1_3: buffer at input [$bterm getName]"
        incr added
    }
    puts "post_grt_1_3: $added inputs buffered again"
}

estimate_parasitics -global_routing
global_route -start_incremental
source $::env(PROJECT_DIR)/tools/grt_repair_1_3.tcl
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin 0.1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source $::env(PROJECT_DIR)/flow/share_ties.tcl
buffer_inputs
detailed_placement
global_route -end_incremental
