# ============================================================
# clock_tree_1_3.tcl  Release 1.3 clock trunks and trees
# ============================================================

# The clock ports and their test multiplexers stand in the southwest
# corner. Each root gate stands beside its multiplexer, and a trunk of
# buffers carries the gated clock to the centre of its loads, where a tree
# of equal depth fans it out to every clock pin of the domain. The
# free-running registers of the clock controller stay beside the corner.
#
# Release 1.3's tree differs from release 1.0's (clock_tree.tcl) in four
# ways, each for a cause in doc/spec.rst, section 10:
# - Release 1.0 cloned a bank's clock gate for every group of eight
#   registers, 1,248 gates for 383, each a sink of the free-running tree,
#   and hung each group on a leaf of sg13g2_buf_8. Here a gate stands at
#   the centre of up to gate_leaves of its bank's leaves and drives them;
#   it is cloned only where the bank has more leaves, or where they spread
#   so wide that the gate's net would pass gate_load_ff. The free-running
#   tree so has about two thirds of release 1.0's sinks, and fewer levels
#   of buffers above them.
# - The leaves are sg13g2_buf_2, or sg13g2_buf_4 and _8 where their clock
#   pins spread wide (leaf_master_for), where release 1.0 took
#   sg13g2_buf_8 for all.
# - The nets from the gates to their leaves are kept from the repairs.
# - The clk_core trunks take a buffer every 1,400 um, not 600 um: their
#   nets, with the levels' and the gates', reach no register and route on
#   Metal4 and Metal5 (flow/fastroute_1_3.tcl), where a longer stage is
#   faster than another buffer. The other trunks keep 600 um, so that the
#   clk_mem tree ends no earlier against the clk_core tree than in release
#   1.0: a trial with the long stages on clk_mem too ended it 0.55 ns
#   before clk_core, and the memory port's outputs then missed hold in
#   shift mode, where one clock drives both trees.

# The flow sources this file inside a procedure; the procedures below
# read these as globals.
global block dbu macro_boxes macro_leaf_master trunk_master stage_um core_stage_um fanout inner_master first_level_master leaf_master match_master column_x0 column_x1 column_top gate_span_um gate_leaves compact_leaf_master compact_leaf_um wide_leaf_master wide_leaf_um

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set stage_um     600.0
set core_stage_um 1400.0
set macro_margin 12.0

# ------------------------------------------------------------
# Geometry
# ------------------------------------------------------------

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list \
            [expr {[$box xMin] / double($dbu) - $macro_margin}] \
            [expr {[$box yMin] / double($dbu) - $macro_margin}] \
            [expr {[$box xMax] / double($dbu) + $macro_margin}] \
            [expr {[$box yMax] / double($dbu) + $macro_margin}]]
    }
}

# A point inside a macro or its margin moves to the nearest edge outside.
proc clear_of_macros {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list \
                [list [expr {$x - $x0}] $x0 $y] \
                [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] \
                [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

proc pin_xy {iterm} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc place_at {inst x y} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set master [$inst getMaster]
    set left   [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
    set bottom [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}

proc net_of {inst_name pin} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "clock_tree_1_3.tcl: no instance $inst_name" }
    return [[$inst findITerm $pin] getNet]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} { lappend loads $iterm }
    }
    return $loads
}

# ------------------------------------------------------------
# Tree levels
# ------------------------------------------------------------

# IHP's fanout limit of 8 holds on clock nets too, so every net of a tree
# has at most 8 loads. Every group of at most 8 clock pins has a leaf
# buffer at its centroid, and the leaves hang in groups of up to 8 on a
# clock gate or, for other clock pins, on a small buffer in the gate's
# place (leaf_drivers), so that every clock pin lies behind the same
# number of cells. The levels above are built from the leaves' drivers
# up, each grouping the level below in eights by location, so that every
# leaf has the same depth.

set fanout       8
set inner_master [[ord::get_db] findMaster sg13g2_buf_16]
# The first level above the gates drives eight gate clock pins at the
# full rate, nearer together than the levels above: sg13g2_buf_8, with
# half the input load and internal power of sg13g2_buf_16.
set first_level_master [[ord::get_db] findMaster sg13g2_buf_8]
# Leaves by the span (width plus height) of their clock pins: up to
# compact_leaf_um sg13g2_buf_2, up to wide_leaf_um sg13g2_buf_4, beyond
# it sg13g2_buf_8. Half of all leaves span over 107 um, since a bank's
# registers stand among their loads, and sg13g2_buf_2 on all of them
# broke the clock slew limit of 150 ps in a trial layout. A macro's clock
# pin has a leaf_master of its own.
set leaf_master         [[ord::get_db] findMaster sg13g2_buf_2]
set compact_leaf_master [[ord::get_db] findMaster sg13g2_buf_2]
set compact_leaf_um     150.0
set wide_leaf_master    [[ord::get_db] findMaster sg13g2_buf_8]
set wide_leaf_um        250.0
# Largest span (width plus height) of the leaves that one gate or small
# buffer drives, and most leaves on one gate or small buffer
set gate_span_um 200.0
set gate_leaves  4
# A gate's net stays under gate_load_ff, reckoned as its span (width plus
# height) at the wire capacitance of Metal4 in the platform's RC values
# and each leaf's input: sg13g2_slgcp_1 drives it with an edge of about
# 0.2 ns at the slow corner. Its leaves so stand closer where they are more.
set ::wire_ff_per_um 0.17
set ::leaf_pin_ff    3.5
set ::gate_load_ff   32.0
set match_master [[ord::get_db] findMaster sg13g2_buf_2]
# Release 1.4 sets macro_clock_tap to 1 ahead of this file: each macro's
# clock pin then hangs at the tap of its tree through a leaf of
# macro_leaf_master at the macro (build_tree). Release 1.3 leaves it at 0.
if {![info exists ::macro_clock_tap]} { set ::macro_clock_tap 0 }
set ::tap_macro_pins {}
set macro_leaf_master [[ord::get_db] findMaster sg13g2_buf_4]

# An item is {x y payload}. Splits a list of items into a number of groups
# of near-equal size, cutting along the wider side each time.
proc partition {items groups} {
    if {$groups <= 1 || [llength $items] <= 1} { return [list $items] }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set low_groups [expr {$groups / 2}]
    set cut [expr {int(round([llength $sorted] * $low_groups / double($groups)))}]
    return [concat \
        [partition [lrange $sorted 0 [expr {$cut - 1}]] $low_groups] \
        [partition [lrange $sorted $cut end] [expr {$groups - $low_groups}]]]
}

# Groups of at most 8 items
proc groups_of_eight {items} {
    global fanout
    set groups [partition $items [expr {int(ceil([llength $items] / double($fanout)))}]]
    foreach group $groups {
        if {[llength $group] > $fanout} {
            error "clock_tree_1_3.tcl: a group of [llength $group] items"
        }
    }
    return $groups
}

proc item_centroid {items} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 0]}]
        set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    return [clear_of_macros [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# The centre of the items' bounding box, which bounds the longest wire of
# a net that reaches them all
proc item_centre {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [clear_of_macros \
        [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

proc new_clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# A buffer at a point, driving a new net named after it. Instance and net
# names differ, since a parasitics file that shares them loses the net.
proc add_buffer {master name x y} {
    global block
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    place_at $buffer $x $y
    set net [new_clock_net $name]
    [$buffer findITerm X] connect $net
    return [list $buffer $net]
}

proc is_clock_gate {iterm} {
    return [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]
}

# Splits items into groups of at most limit whose bounding box spans at
# most span_um (width plus height), cutting along the wider side. A group
# of fewer than 8 is a gate's, whose net also stays under gate_load_ff.
proc groups_within_span {items span_um {limit 8}} {
    set done {}
    set todo [partition $items [expr {int(ceil([llength $items] / double($limit)))}]]
    while {[llength $todo]} {
        set group [lindex $todo 0]
        set todo [lrange $todo 1 end]
        set xs [lmap item $group {lindex $item 0}]
        set ys [lmap item $group {lindex $item 1}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set load_ff [expr {$span * $::wire_ff_per_um + [llength $group] * $::leaf_pin_ff}]
        if {($span <= $span_um && ($limit == 8 || $load_ff <= $::gate_load_ff)) || [llength $group] == 1} {
            lappend done $group
        } else {
            lappend todo {*}[partition $group 2]
        }
    }
    return $done
}

# The leaf cell for a group of clock pins, by the group's span
proc leaf_master_for {group} {
    global leaf_master compact_leaf_master compact_leaf_um wide_leaf_master wide_leaf_um
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $wide_leaf_um} { return $wide_leaf_master }
    return [expr {$span > $compact_leaf_um ? [[ord::get_db] findMaster sg13g2_buf_4] : $compact_leaf_master}]
}

# A driver that stands at the centre of its leaves and drives their
# inputs. Returns the driver's item.
proc drive_leaves {driver net leaves} {
    lassign [item_centre $leaves] x y
    place_at $driver $x $y
    foreach iterm [loads_of $net] { $iterm disconnect }
    move_loads [lmap item $leaves {lindex $item 2}] $net
    return [list $x $y]
}

# Leaf drivers for the loads of a net. Returns them as items whose
# payload is the driver's clock input, and the counts of gates and pins.
#
# Every group of at most 8 clock pins of one side has a leaf buffer at its
# centroid. A register bank's clock gate stands at the centre of its
# leaves and drives them, so that one gate serves up to gate_leaves
# leaves; it is cloned only where its bank has more leaves, or where its
# leaves spread over more than gate_span_um or load it over
# gate_load_ff. Every clone reads the
# enable and the test enable of its original. The leaves of other clock
# pins hang in the same way on a small buffer in the gate's place, so
# that every clock pin lies behind the same number of cells.
proc leaf_drivers {prefix sinks} {
    global block leaf_master match_master gate_span_um gate_leaves
    set drivers {}
    set gates {}
    set plain {}
    set macro_pins {}
    set clones 0
    foreach iterm $sinks {
        if {[is_clock_gate $iterm]} {
            lappend gates [$iterm getInst]
        } elseif {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins [concat [pin_xy $iterm] [list $iterm]]
        } else {
            lappend plain [concat [pin_xy $iterm] [list $iterm]]
        }
    }

    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        set loads {}
        foreach iterm [loads_of $gated] {
            if {[is_clock_gate $iterm]} {
                error "clock_tree_1_3.tcl: [[$iterm getInst] getName] is gated twice"
            }
            lappend loads [concat [pin_xy $iterm] [list $iterm]]
        }
        # Leaves of the bank, each on a net of its own for now
        set leaves {}
        set index 0
        foreach group [groups_by_side $loads] {
            lassign [item_centroid $group] x y
            lassign [add_buffer [leaf_master_for $group] [$gated getName]_leaf_$index $x $y] leaf leaf_net
            move_loads [lmap item $group {lindex $item 2}] $leaf_net
            lappend leaves [list $x $y [$leaf findITerm A]]
            incr index
        }
        foreach iterm [loads_of $gated] { $iterm disconnect }
        $gated setSigType CLOCK
        set index 0
        foreach cluster [groups_by_side_within_span $leaves $gate_span_um $gate_leaves] {
            if {$index == 0} {
                set clone $gate
                set net $gated
            } else {
                set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
                foreach pin {GATE SCE} {
                    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [new_clock_net [$gated getName]_clone_$index]
                [$clone findITerm GCLK] connect $net
                incr clones
            }
            lassign [drive_leaves $clone $net $cluster] x y
            lappend ::gated_nets $net
            [$clone findITerm CLK] disconnect
            lappend drivers [list $x $y [$clone findITerm CLK]]
            incr index
        }
    }

    # Leaves of the other clock pins, on small buffers in the gates' place.
    # A layout that sets PLAIN_LEAF_SPAN_UM also splits their groups by
    # span: release 1.12's free-running pins lie on both sides of a macro
    # column, and one group of eight then spanned 1,000 um, whose leaf
    # missed the clock slew limit.
    if {[info exists ::env(PLAIN_LEAF_SPAN_UM)]} {
        set plain_groups [groups_by_side_within_span $plain $::env(PLAIN_LEAF_SPAN_UM)]
    } else {
        set plain_groups [groups_by_side $plain]
    }
    set leaves {}
    set index 0
    foreach group $plain_groups {
        lassign [item_centroid $group] x y
        lassign [add_buffer [leaf_master_for $group] ${prefix}_leaf_$index $x $y] leaf leaf_net
        move_loads [lmap item $group {lindex $item 2}] $leaf_net
        lappend leaves [list $x $y [$leaf findITerm A]]
        incr index
    }
    set index 0
    foreach cluster [groups_by_side_within_span $leaves $gate_span_um] {
        lassign [item_centre $cluster] x y
        lassign [add_buffer $match_master ${prefix}_match_$index $x $y] match match_net
        drive_leaves $match $match_net $cluster
        lappend drivers [list $x $y [$match findITerm A]]
        incr index
    }

    # Each macro clock pin has a leaf of its own. With macro_clock_tap
    # set (release 1.4), build_tree hangs the macros' leaves at the tap
    # instead, and they are returned apart.
    if {$::macro_clock_tap} {
        set ::tap_macro_pins $macro_pins
        set macro_pins {}
    }
    foreach pin $macro_pins {
        lassign $pin x y iterm
        lassign [add_buffer $match_master ${prefix}_match_$index $x $y] match match_net
        lassign [add_buffer $leaf_master ${prefix}_macro_leaf_$index $x $y] leaf leaf_net
        [$leaf findITerm A] connect $match_net
        move_loads [list $iterm] $leaf_net
        lappend drivers [list $x $y [$match findITerm A]]
        incr index
    }
    puts [format "leaves %-9s %4d gates with %4d clones, %5d other clock pins" \
        $prefix [llength $gates] $clones [expr {[llength $plain] + [llength $macro_pins]}]]
    return [list $drivers [llength $gates] [expr {[llength $plain] + [llength $macro_pins]}]]
}

# The SRAM column: the macros that share the most common left edge stand
# in one stack, which splits the logic into a west side, an east side and
# the channels between the macros. A group of the tree never spans two of
# these, so no net of the tree crosses the stack.
set column_edges [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend column_edges [$box xMin] [$box xMax]
    }
}
set column_x0 0.0
set column_x1 0.0
set column_top 0.0
set column_count 0
dict for {left rights} $column_edges {
    if {[llength $rights] > $column_count} {
        set column_count [llength $rights]
        set column_x0 [expr {$left / double($dbu)}]
        set column_x1 [expr {[tcl::mathfunc::max {*}$rights] / double($dbu)}]
    }
}
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 > $column_x0 && $x0 < $column_x1} { set column_top [expr {max($column_top, $y1)}] }
}
puts [format "SRAM column from x = %.0f to %.0f um, up to y = %.0f um, %d macros" \
    $column_x0 $column_x1 $column_top $column_count]

# Pins in the channels between the macros join the side of the nearer
# mouth; pins above the stack form a north side.
proc side_of {item} {
    global column_x0 column_x1 column_top
    lassign $item x y
    if {$x < $column_x0} { return west }
    if {$x > $column_x1} { return east }
    if {$y > $column_top} { return north }
    return [expr {$x - $column_x0 < $column_x1 - $x ? "west" : "east"}]
}

# Groups of at most 8 items, none of which spans two sides
proc groups_by_side {items} {
    set sides [dict create]
    foreach item $items { dict lappend sides [side_of $item] $item }
    set groups {}
    dict for {side side_items} $sides {
        lappend groups {*}[groups_of_eight $side_items]
    }
    return $groups
}

# Groups of at most 8 items within a span, none of which spans two sides
proc groups_by_side_within_span {items span_um {limit 8}} {
    set sides [dict create]
    foreach item $items { dict lappend sides [side_of $item] $item }
    set groups {}
    dict for {side side_items} $sides {
        lappend groups {*}[groups_within_span $side_items $span_um $limit]
    }
    return $groups
}

# Builds the levels from the leaves up until at most limit items remain
# (8 unless given), and returns those. Each side is grouped on its own; a
# side with a single item left passes it up through one buffer a level.
proc build_levels {prefix items {limit 0}} {
    global fanout inner_master first_level_master
    if {!$limit} { set limit $fanout }
    set level 0
    while {[llength $items] > $limit} {
        incr level
        set sides [dict create]
        foreach item $items { dict lappend sides [side_of $item] $item }
        set next {}
        set index 0
        dict for {side side_items} $sides {
            foreach group [groups_of_eight $side_items] {
                lassign [item_centre $group] x y
                set master [expr {$level == 1 ? $first_level_master : $inner_master}]
                lassign [add_buffer $master ${prefix}_level_${level}_$index $x $y] buffer net
                move_loads [lmap item $group {lindex $item 2}] $net
                lappend next [list $x $y [$buffer findITerm A]]
                incr index
            }
        }
        set items $next
    }
    return [list $items $level]
}

# ------------------------------------------------------------
# Trunk
# ------------------------------------------------------------

# Buffers stand along a path that leaves the corner northward to the run
# height, turns east and then north to the tap point: one beside the
# start, then one at least every stage_um (core_stage_um on clk_core). The last stands at the tap and
# drives the given loads.
proc build_trunk {name source_net start end run_y loads} {
    global block trunk_master stage_um core_stage_um
    lassign $start x0 y0
    lassign $end x1 y1
    set run_y [expr {min(max($run_y, $y0), $y1)}]
    set legs [list \
        [list $x0 $y0 $x0 $run_y] \
        [list $x0 $run_y $x1 $run_y] \
        [list $x1 $run_y $x1 $y1]]
    set length 0.0
    foreach leg $legs {
        lassign $leg ax ay bx by
        set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
    }
    set stage [expr {[string match clk_core* $name] ? $core_stage_um : $stage_um}]
    set stages [expr {max(1, int(ceil($length / $stage)))}]

    foreach iterm [loads_of $source_net] { $iterm disconnect }
    set net $source_net
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / double($stages)}]
        foreach leg $legs {
            lassign $leg ax ay bx by
            set leg_length [expr {abs($bx - $ax) + abs($by - $ay)}]
            if {$along <= $leg_length || $leg eq [lindex $legs end]} {
                set fraction [expr {$leg_length > 0 ? min(1.0, $along / $leg_length) : 1.0}]
                set x [expr {$ax + ($bx - $ax) * $fraction}]
                set y [expr {$ay + ($by - $ay) * $fraction}]
                break
            }
            set along [expr {$along - $leg_length}]
        }
        lassign [clear_of_macros $x $y] x y
        lassign [add_buffer $trunk_master ${name}_trunk_$stage $x $y] buffer next
        [$buffer findITerm A] connect $net
        set net $next
    }
    move_loads $loads $net
    puts [format "trunk %-9s %d buffers over %.0f um, tap at (%.0f, %.0f)" \
        $name [expr {$stages + 1}] $length $x $y]
    return [list $x $y]
}

# Release 1.7 sets levels_toward_tap to 1 ahead of this file. Each level
# buffer, from the top down, then moves from the centre of its loads to
# the point of their bounding box nearest its own driver, so that no path
# from the tap turns back on itself: a top-level buffer at the centre of
# the east edge's loads sent the southeast corner's clock north and back
# (run 16).
proc pull_levels {inst x y} {
    if {![string match *_level_* [$inst getName]]} { return }
    set xs {}
    set ys {}
    set children {}
    foreach iterm [loads_of [[$inst findITerm X] getNet]] {
        lassign [pin_xy $iterm] cx cy
        lappend xs $cx
        lappend ys $cy
        lappend children [$iterm getInst]
    }
    set nx [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set ny [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    lassign [clear_of_macros $nx $ny] nx ny
    place_at $inst $nx $ny
    foreach child $children { pull_levels $child $nx $ny }
}

# A tree below a root gate: leaves and levels, then the trunk from the
# gate to the centre of the top level.
proc build_tree {name root_net run_y} {
    set sinks [loads_of $root_net]
    lassign [leaf_drivers $name $sinks] drivers gates pins
    set macro_pins [expr {$::macro_clock_tap ? $::tap_macro_pins : {}}]
    set ::tap_macro_pins {}
    # The macro tap takes one of the trunk's eight loads.
    global fanout
    lassign [build_levels $name $drivers [expr {$fanout - ([llength $macro_pins] ? 1 : 0)}]] top levels
    foreach iterm [$root_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set gate_xy [pin_xy $iterm] }
    }
    set tap_loads [lmap item $top {lindex $item 2}]
    set tap_xy [item_centre $top]
    # Release 1.7 sets tap_at_sink_centre to 1 ahead of this file: the tap
    # then stands at the centre of the leaf drivers' bounding box, which
    # bounds the longest path from it, rather than at the centre of the
    # top level's buffers, which the dense north band pulled north.
    if {[info exists ::tap_at_sink_centre] && $::tap_at_sink_centre} {
        set tap_xy [item_centre $drivers]
    }
    if {[llength $macro_pins]} {
        # Release 1.4: the macros' clock pins hang on a buffer at the tap,
        # each through a leaf of its own at the macro, ahead of every
        # level, so that they reach the macros early; the balancing after
        # the tree (post_cts.tcl) then delays each to the early part of
        # the domain's arrivals.
        global fanout trunk_master macro_leaf_master
        if {[llength $tap_loads] + 1 > $fanout} {
            error "clock_tree_1_3.tcl: $name has [llength $tap_loads] top drivers, no room for the macro tap"
        }
        lassign [add_buffer $trunk_master ${name}_macro_tap {*}$tap_xy] macro_tap macro_net
        set index 0
        foreach pin $macro_pins {
            lassign $pin x y iterm
            lassign [add_buffer $macro_leaf_master ${name}_macro_leaf_$index $x $y] leaf leaf_net
            [$leaf findITerm A] connect $macro_net
            move_loads [list $iterm] $leaf_net
            incr index
        }
        lappend tap_loads [$macro_tap findITerm A]
        puts [format "macro tap %-9s %d macro clock pins at (%.0f, %.0f)" $name $index {*}$tap_xy]
    }
    set tap [build_trunk $name $root_net $gate_xy $tap_xy $run_y $tap_loads]
    if {[info exists ::levels_toward_tap] && $::levels_toward_tap} {
        foreach iterm $tap_loads { pull_levels [$iterm getInst] {*}$tap }
    }
    puts [format "tree  %-9s %4d gates, %5d other clock pins, %4d leaf drivers, %d levels above them" \
        $name $gates $pins [llength $drivers] $levels]
    return $tap
}

# ------------------------------------------------------------
# Root cells at the corner
# ------------------------------------------------------------

# The root gates and the free-running registers stand beside their test
# multiplexer, as the clock and reset controls of the plan do. Free-running
# registers hang in eights on buffers of their own, which the branch
# balancing after the tree delays to the tree's arrival. The reset
# synchronizers are the exception: they stand at the centre of their
# domain's tree, so that their outputs reach every register of the domain
# within a cycle, on a trunk of their own.
set core_mux u_clk_ctrl.u_core_mux.u_cell
set mem_mux  u_clk_ctrl.u_mem_mux.u_cell

set core_free [net_of $core_mux X]
set mem_free  [net_of $mem_mux X]
set core_root [net_of u_clk_ctrl.u_core_gate.u_cell GCLK]
set cfg_root  [net_of u_clk_ctrl.u_cfg_gate.u_cell GCLK]
set mem_root  [net_of u_clk_ctrl.u_mem_gate.u_cell GCLK]

set reset_syncs [dict create clk_core u_rst_core clk_mem u_rst_mem]
set reset_loads [dict create]
set corner_xy   [dict create]

foreach {name mux free} [list clk_core $core_mux $core_free clk_mem $mem_mux $mem_free] {
    lassign [pin_xy [[$block findInst $mux] findITerm X]] x y
    lassign [clear_of_macros [expr {$x + 10.0}] [expr {$y + 10.0}]] x y
    dict set corner_xy $name [list $x $y]
    set registers {}
    set resets {}
    foreach iterm [loads_of $free] {
        set inst [$iterm getInst]
        if {[string match "[dict get $reset_syncs $name].*" [$inst getName]]} {
            lappend resets $iterm
            continue
        }
        place_at $inst $x $y
        if {![is_clock_gate $iterm]} { lappend registers [list $x $y $iterm] }
    }
    if {![llength $resets]} { error "clock_tree_1_3.tcl: no [dict get $reset_syncs $name] register on $name" }
    dict set reset_loads $name $resets
    set index 0
    foreach group [groups_of_eight $registers] {
        if {![llength $group]} { continue }
        lassign [add_buffer $trunk_master ${name}_free_$index $x $y] buffer net
        move_loads [lmap item $group {lindex $item 2}] $net
        [$buffer findITerm A] connect $free
        incr index
    }
    puts "free $name: [llength $registers] registers on $index buffers beside the corner"
}

# ------------------------------------------------------------
# Trees
# ------------------------------------------------------------

# The trunks run along the south side just above the tracker macros,
# which lie on the south edge, and then north to the centre of the tree.
set run_y 0.0
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 < 200.0} { set run_y [expr {max($run_y, $y1 + 5.0)}] }
}

set ::gated_nets {}
set taps [dict create]
dict set taps clk_core [build_tree clk_core $core_root $run_y]
build_tree clk_cfg $cfg_root $run_y
dict set taps clk_mem  [build_tree clk_mem $mem_root $run_y]

# Reset synchronizers at their tree's tap
foreach {name free} [list clk_core $core_free clk_mem $mem_free] {
    set resets [dict get $reset_loads $name]
    set start  [dict get $corner_xy $name]
    set tap    [dict get $taps $name]
    foreach iterm $resets { place_at [$iterm getInst] {*}$tap }
    lassign [add_buffer $trunk_master ${name}_reset_source {*}$start] buffer net
    [$buffer findITerm A] connect $free
    move_loads $resets $net
    build_trunk ${name}_free_reset $net $start $tap $run_y $resets
}

# The nets from the gates to their leaves are kept from the repairs,
# which would otherwise buffer them as signals: a fan-out buffer there
# made the latest clock pin of a trial layout.
foreach net $::gated_nets { $net setDoNotTouch 1 }
puts "gated clock nets kept from repair: [llength $::gated_nets]"

global_connect

# The tree builder of the flow's clock step gets the free-running
# branches, each of at most 8 registers, and so adds no buffer.
set free_nets {}
foreach net [$block getNets] {
    if {[string match clk_*_free_* [$net getName]]} { lappend free_nets [$net getName] }
}
set ::env(CTS_ARGS) [list \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -clk_nets $free_nets]
