# ============================================================
# pre_grt_1_3.tcl  Steps of release 1.3 ahead of global routing
# ============================================================

# Each corner's wire capacitance as sign-off extracts it (release 1.0's
# hook), then release 1.3's spare set by doc/spec.rst, section 8.3, as
# release 1.2 revised it: the eleven clusters of release 1.1 and two at
# the read buffer's decoder output (flow/spares_1_3.txt), placed by
# flow/eco_spares.tcl and made legal. Global routing then keeps Metal2
# and Metal3 off each cluster: the capacity of those layers over the
# cluster's box is cut by spare_keepout, so that only the nets with pins
# inside use them, and the pins keep room for access. The spares' ties
# stand in their cluster and reach their pins on Metal1 and Metal2.
source $::env(PROJECT_DIR)/flow/corner_rc.tcl

set ::env(SPARE_MIX) $::env(PROJECT_DIR)/flow/spares_1_3.txt
source $::env(PROJECT_DIR)/flow/eco_spares.tcl
detailed_placement

proc spare_keepouts {keepout} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_.*_\d+)_[a-z0-9]+_\d+$} [$inst getName] -> cluster]} { continue }
        regsub {_(tielo|tie)$} $cluster {} cluster
        set box [$inst getBBox]
        if {[dict exists $boxes $cluster]} {
            lassign [dict get $boxes $cluster] x0 y0 x1 y1
            dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict for {cluster box} $boxes {
        set region [lmap value $box {expr {$value / double($dbu)}}]
        foreach layer {Metal2 Metal3} {
            set_global_routing_region_adjustment $region -layer $layer -adjustment $keepout
        }
        puts [format "spare keep-out %-20s %8.2f %8.2f %8.2f %8.2f" $cluster {*}$region]
    }
    puts "spare keep-outs: [dict size $boxes] clusters, Metal2 and Metal3 cut by $keepout"
}
spare_keepouts 0.8
