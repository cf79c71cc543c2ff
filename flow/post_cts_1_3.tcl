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
