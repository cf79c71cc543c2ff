# ============================================================
# share_ties.tcl  Tie cells shared among nearby pins
# ============================================================

# The floorplan gives every tied pin a tie cell of its own. The repairs
# after it join flop resets up to six pins a tie, but give each SRAM pin
# a tie of its own: release 1.2 kept 3,207 ties, 1,600 of them at the
# SRAMs' test, mask and unused data pins, although up to 32 such pins
# stand side by side on a macro's edge. Once the last repair has run,
# every tie net that drives neither a flop's reset nor a port is taken
# apart, and its pins are grouped anew with the others of the same
# polarity by halving the whole set along its wider side, which keeps
# each group to its neighbours; a group of more than tie_limit pins, or
# that spans more than tie_span_um (width plus height), is halved again.
# Each group gets one tie cell at its centre, which the detailed placement
# that follows makes legal.
#
# Limits: 8 pins, the kit's fanout limit (default_max_fanout in the
# Liberty files), which sign-off holds on every net, and a span of 40 um,
# which keeps a tie net to the wire of a short signal net and no tie
# across a macro. The ties of flop resets stay as the repairs left them,
# since a glitch there clears a flop at once and the repairs weigh their
# wires against switching neighbours; so do the spares' own ties. The new
# ties and their nets are marked dont_touch.
#
# The flow sources this file inside a procedure, so the work is done in
# procedures of its own and leaves no variable behind.

proc tie_pin_xy {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Splits items {x y payload} into groups of at most limit that span at
# most span, cutting along the wider side each time.
proc tie_groups {items limit span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= 1 || ([llength $items] <= $limit && $width + $height <= $span)} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set groups [expr {max(2, int(ceil([llength $items] / double($limit))))}]
    set low [expr {$groups / 2}]
    set cut [expr {int(round([llength $sorted] * $low / double($groups)))}]
    return [concat [tie_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
                   [tie_groups [lrange $sorted $cut end] $limit $span]]
}

proc share_ties {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]

    set tie_limit   8
    set tie_span_um 40.0

    foreach {cell port prefix} {sg13g2_tiehi L_HI tie_hi sg13g2_tielo L_LO tie_lo} {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { error "share_ties.tcl: no master $cell" }

        # Loads of the tie nets that may be shared
        set pins {}
        set old_ties 0
        foreach inst [$block getInsts] {
            if {[$inst getMaster] ne $master || [string match spare_* [$inst getName]]} { continue }
            set net [[$inst findITerm $port] getNet]
            if {$net eq "NULL"} {
                odb::dbInst_destroy $inst
                incr old_ties
                continue
            }
            if {[llength [$net getBTerms]]} { continue }
            set resets 0
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} { incr resets }
            }
            if {$resets} { continue }
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst} { lappend pins [concat [tie_pin_xy $iterm] [list $iterm]] }
            }
            foreach iterm [$net getITerms] { $iterm disconnect }
            odb::dbNet_destroy $net
            odb::dbInst_destroy $inst
            incr old_ties
        }

        set index 0
        set loads 0
        if {[llength $pins]} {
            foreach group [tie_groups $pins $tie_limit $tie_span_um] {
                set tie [odb::dbInst_create $block $master ${prefix}_$index]
                set net [odb::dbNet_create $block ${prefix}_${index}_net]
                [$tie findITerm $port] connect $net
                set sum_x 0.0
                set sum_y 0.0
                foreach pin $group {
                    lassign $pin x y iterm
                    $iterm connect $net
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr loads
                }
                set x [expr {$sum_x / [llength $group]}]
                set y [expr {$sum_y / [llength $group]}]
                $tie setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
                    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
                $tie setPlacementStatus PLACED
                $tie setDoNotTouch 1
                $net setDoNotTouch 1
                incr index
            }
        }
        puts [format "share_ties %s: %d pins, %d ties before, %d after" $cell $loads $old_ties $index]
    }
    global_connect
}

share_ties
