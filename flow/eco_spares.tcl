# ============================================================
# eco_spares.tcl  Spare cell clusters for metal-only fixes
# ============================================================

# Sourced in the ECO session after the fillers are removed and the
# released cells are locked. The detailed placement that follows puts
# the spares on legal sites.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { error "eco_spares.tcl: the block already holds [$inst getName]" }
}

# ------------------------------------------------------------
# Mix per cluster
# ------------------------------------------------------------

# The mix of release 1.1 stands beside this file; a later spare set names
# its own in SPARE_MIX.
set mix_file [file join [file dirname [file normalize [info script]]] eco_spares.txt]
if {[info exists ::env(SPARE_MIX)]} { set mix_file $::env(SPARE_MIX) }
set mix_channel [open $mix_file]
set kinds {}
set units {}
foreach line [split [read $mix_channel] \n] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} { continue }
    if {[lindex $line 0] eq "unit"} {
        set kinds [lrange $line 2 end]
        continue
    }
    if {[llength $line] != [llength $kinds] + 2} { error "eco_spares.tcl: $mix_file: '$line' does not fit the header" }
    lappend units [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
}
close $mix_channel
if {![llength $kinds] || ![llength $units]} { error "eco_spares.tcl: no mix in $mix_file" }

set tie_master [$db findMaster sg13g2_tielo]
set tie_limit  8

# ------------------------------------------------------------
# Free area map
# ------------------------------------------------------------

# Tiles of 10 um hold the row area left free once the fillers are gone.
# Tiles under a blockage, hard or soft, count as full, so that no cluster
# lands in a macro halo or a channel mouth.
set tile [expr {10 * $dbu}]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set columns [expr {([$core xMax] - $core_x) / $tile + 1}]
set tile_rows [expr {([$core yMax] - $core_y) / $tile + 1}]

proc add_to_tiles {tiles_name box sign tile origin_x origin_y} {
    upvar 1 $tiles_name tiles
    lassign $box x0 y0 x1 y1
    for {set column [expr {($x0 - $origin_x) / $tile}]} {$column <= ($x1 - 1 - $origin_x) / $tile} {incr column} {
        set left  [expr {max($x0, $origin_x + $column * $tile)}]
        set right [expr {min($x1, $origin_x + ($column + 1) * $tile)}]
        for {set row [expr {($y0 - $origin_y) / $tile}]} {$row <= ($y1 - 1 - $origin_y) / $tile} {incr row} {
            set bottom [expr {max($y0, $origin_y + $row * $tile)}]
            set top    [expr {min($y1, $origin_y + ($row + 1) * $tile)}]
            set key $column,$row
            if {![info exists tiles($key)]} { set tiles($key) 0.0 }
            set tiles($key) [expr {$tiles($key) + $sign * double($right - $left) * ($top - $bottom)}]
        }
    }
}

array set free {}
foreach row [$block getRows] {
    set box [$row getBBox]
    add_to_tiles free [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1 $tile $core_x $core_y
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { continue }
    if {[[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    add_to_tiles free [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] -1 $tile $core_x $core_y
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    for {set column [expr {max(0, ([$box xMin] - $core_x) / $tile)}]} {$column <= min($columns, ([$box xMax] - $core_x) / $tile)} {incr column} {
        for {set row [expr {max(0, ([$box yMin] - $core_y) / $tile)}]} {$row <= min($tile_rows, ([$box yMax] - $core_y) / $tile)} {incr row} {
            set centre_x [expr {$core_x + ($column + 0.5) * $tile}]
            set centre_y [expr {$core_y + ($row + 0.5) * $tile}]
            if {$centre_x > [$box xMin] && $centre_x < [$box xMax] && $centre_y > [$box yMin] && $centre_y < [$box yMax]} {
                set free($column,$row) 0.0
            }
        }
    }
}

set free_total 0.0
foreach key [array names free] {
    if {$free($key) > 0} { set free_total [expr {$free_total + $free($key)}] }
}

proc window_free {tiles_name column row reach} {
    upvar 1 $tiles_name tiles
    set sum 0.0
    for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
        for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
            if {[info exists tiles($i,$j)] && $tiles($i,$j) > 0} { set sum [expr {$sum + $tiles($i,$j)}] }
        }
    }
    return $sum
}

# ------------------------------------------------------------
# Cluster centres
# ------------------------------------------------------------

# Synthesis is flat, so only the registers, clock gates and ties keep the
# unit's name. The gates of two logic levels in front of their data pins
# are counted in as well, since they lie where the unit's logic is. Nets
# of more than 20 pins are scan, reset or enable trees and are not
# followed.
proc unit_points {block unit} {
    set members {}
    set frontier {}
    foreach inst [$block getInsts] {
        # A unit is a module instance (u_name.*) or an array of them, whose
        # names go on with an escaped bracket (u_name.g_out\[0\].*).
        set name [$inst getName]
        if {([string match $unit.* $name] || [string match "$unit\\\\*" $name])
                && ![[$inst getMaster] isBlock]} {
            dict set members [$inst getName] $inst
            lappend frontier $inst
        }
    }
    for {set level 0} {$level < 2} {incr level} {
        set next {}
        foreach inst $frontier {
            set sequential [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
            foreach pin [$inst getITerms] {
                if {![$pin isInputSignal]} { continue }
                if {$sequential && [[$pin getMTerm] getName] ni {D GATE}} { continue }
                set net [$pin getNet]
                if {$net eq "NULL" || [llength [$net getITerms]] > 20} { continue }
                foreach source [$net getITerms] {
                    if {![$source isOutputSignal]} { continue }
                    set driver [$source getInst]
                    set name [$driver getName]
                    if {[dict exists $members $name] || [string match u_* $name]} { continue }
                    if {[[$driver getMaster] findMTerm CLK] ne "NULL"} { continue }
                    dict set members $name $driver
                    lappend next $driver
                }
            }
        }
        set frontier $next
    }
    set points {}
    dict for {name inst} $members {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    return $points
}

# Each unit's cells are split by k-means (20 rounds), seeded with
# equal-count slices along the wider side of the unit.
proc unit_centres {block unit count} {
    set points [unit_points $block $unit]
    if {[llength $points] < $count} { error "eco_spares.tcl: $unit has [llength $points] placed cells" }

    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        set slice [lrange $sorted [expr {$k * [llength $sorted] / $count}] [expr {($k + 1) * [llength $sorted] / $count - 1}]]
        lappend centres [mean_point $slice]
    }

    for {set iteration 0} {$iteration < 20} {incr iteration} {
        set groups [lrepeat $count {}]
        foreach point $points {
            set best 0
            set best_distance Inf
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy)}]
                if {$distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
            }
            lset groups $best [linsert [lindex $groups $best] end $point]
        }
        set centres [lmap group $groups centre $centres {
            expr {[llength $group] ? [mean_point $group] : $centre}
        }]
    }
    lmap group $groups centre $centres {list {*}$centre [llength $group]}
}

proc mean_point {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# ------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------

# Pins are taken in order, eight to a tie, the kit's fanout limit, and
# every tie is a tielo. A spare flop so has its reset asserted for good,
# which holds Q at 0 and keeps the flop from switching. A fix that takes
# it moves D, CLK and RESET_B to live nets.
proc tie_pins {block master prefix pins limit x y first} {
    set ties {}
    set index $first
    for {set start 0} {$start < [llength $pins]} {incr start $limit} {
        set tie [odb::dbInst_create $block $master ${prefix}_tielo_$index]
        set net [odb::dbNet_create $block ${prefix}_tie_$index]
        [$tie findITerm L_LO] connect $net
        foreach pin [lrange $pins $start [expr {$start + $limit - 1}]] {
            $pin connect $net
        }
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend ties $tie
        incr index
    }
    return $ties
}

# ------------------------------------------------------------
# Spares
# ------------------------------------------------------------

# A window of 50 x 50 um round the centre must keep twice the cluster's
# area free, or the centre moves to the nearest tile where it does. The
# spares are stacked on the centre for the legalizer to spread.
set reach 2
set spare_total 0
set tie_total 0
set area_total 0.0
set cluster_total 0
set dont_touch {}

foreach {unit clusters counts} $units {
    set short [string map {. _} [regsub {^u_} $unit {}]]

    set cluster_area 0.0
    foreach kind $kinds count $counts {
        set master [$db findMaster sg13g2_$kind]
        if {$master eq "NULL"} { error "eco_spares.tcl: no master sg13g2_$kind" }
        set cluster_area [expr {$cluster_area + $count * [$master getWidth] * double([$master getHeight])}]
    }

    set index 0
    foreach centre [unit_centres $block $unit $clusters] {
        lassign $centre centroid_x centroid_y members
        set prefix spare_${short}_$index

        set column [expr {int(($centroid_x - $core_x) / $tile)}]
        set row    [expr {int(($centroid_y - $core_y) / $tile)}]
        set x $centroid_x
        set y $centroid_y
        if {[window_free free $column $row $reach] < 2 * $cluster_area} {
            set candidates {}
            for {set i [expr {$column - 30}]} {$i <= $column + 30} {incr i} {
                for {set j [expr {$row - 30}]} {$j <= $row + 30} {incr j} {
                    lappend candidates [list $i $j [expr {hypot($i - $column, $j - $row)}]]
                }
            }
            set best ""
            foreach candidate [lsort -real -index 2 $candidates] {
                lassign $candidate i j
                if {[window_free free $i $j $reach] >= 2 * $cluster_area} {
                    set best [list $i $j]
                    break
                }
            }
            if {$best eq ""} { error "eco_spares.tcl: no free window within 300 um for $prefix" }
            lassign $best column row
            set x [expr {$core_x + ($column + 0.5) * $tile}]
            set y [expr {$core_y + ($row + 0.5) * $tile}]
        }
        set x [expr {round($x)}]
        set y [expr {round($y)}]

        set gate_pins {}
        set flop_pins {}
        set spares 0
        set area 0.0
        foreach kind $kinds count $counts {
            set master [$db findMaster sg13g2_$kind]
            for {set n 0} {$n < $count} {incr n} {
                set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$n]
                $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
                $inst setPlacementStatus PLACED
                set flop [expr {[$master findMTerm CLK] ne "NULL"}]
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal]} {
                        if {$flop} { lappend flop_pins $pin } else { lappend gate_pins $pin }
                    } elseif {[$pin isOutputSignal]} {
                        # An open output keeps a net of its own, without a load,
                        # so that timing views name every driver.
                        $pin connect [odb::dbNet_create $block [$inst getName]_[[$pin getMTerm] getName]_open]
                    }
                }
                if {!$flop} { lappend dont_touch [$inst getName] }
                incr spares
                set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
            }
        }

        # Flops get ties of their own, so that a fix that takes a flop
        # leaves the gates' tie nets as they are.
        set ties [tie_pins $block $tie_master $prefix $gate_pins $tie_limit $x $y 0]
        lappend ties {*}[tie_pins $block $tie_master $prefix $flop_pins $tie_limit $x $y [llength $ties]]
        foreach tie $ties { lappend dont_touch [$tie getName] }
        set area [expr {$area + [llength $ties] * [$tie_master getWidth] * double([$tie_master getHeight])}]

        # Remove the spare area from the map, so that a neighbouring
        # cluster looks for its own room.
        set share [expr {$area / ((2 * $reach + 1) ** 2)}]
        for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
            for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
                if {[info exists free($i,$j)]} { set free($i,$j) [expr {$free($i,$j) - $share}] }
            }
        }

        puts [format "spare cluster %-16s %-10s members %5d  centroid %8.2f %8.2f  centre %8.2f %8.2f  spares %3d  ties %2d  area %8.2f" \
            $prefix $unit $members [expr {$centroid_x / $dbu}] [expr {$centroid_y / $dbu}] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $spares [llength $ties] [expr {$area / $dbu / $dbu}]]
        incr spare_total $spares
        incr tie_total [llength $ties]
        set area_total [expr {$area_total + $area}]
        incr cluster_total
        incr index
    }
}

# ------------------------------------------------------------
# Protection and supplies
# ------------------------------------------------------------

# Spare flops stay free of dont_touch, since the clock tree builder stops
# on a dont_touch flop.
set_dont_touch [get_cells $dont_touch]
global_connect

puts [format "spare total   clusters %d  spares %d  ties %d  area %.2f um2  free %.2f um2  share %.2f %%" \
    $cluster_total $spare_total $tie_total [expr {$area_total / $dbu / $dbu}] \
    [expr {$free_total / $dbu / $dbu}] [expr {100.0 * $area_total / $free_total}]]
