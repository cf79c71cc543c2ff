# ============================================================
# clock_trunks.tcl  Clock trunks from the southwest corner
# ============================================================

# The flow sources this file inside a procedure; the procedures below
# read these as globals.
global block macro_boxes trunk_master stage_um

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set stage_um     400.0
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
    if {$inst eq "NULL"} { error "clock_trunks.tcl: no instance $inst_name" }
    return [[$inst findITerm $pin] getNet]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} { lappend loads $iterm }
    }
    return $loads
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [pin_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ------------------------------------------------------------
# Trunk builder
# ------------------------------------------------------------

# Buffers stand evenly along a path that leaves the corner northward to
# the run height, turns east and then north to the tap point. The last
# buffer drives the tap net, which takes every load of the root net.
proc build_trunk {name root_net start end run_y stages} {
    global block trunk_master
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

    set loads [loads_of $root_net]
    set net $root_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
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

        set buffer [odb::dbInst_create $block $trunk_master ${name}_trunk_buffer_$stage]
        place_at $buffer $x $y
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_trunk_$stage]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
    }

    # IHP's fanout limit of 8 holds at the tap too, so larger groups of
    # loads hang on buffers of their own beside it.
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    for {set group 0} {$group < $groups} {incr group} {
        set group_net $net
        if {$groups > 1} {
            set buffer [odb::dbInst_create $block $trunk_master ${name}_tap_buffer_$group]
            place_at $buffer $x $y
            [$buffer findITerm A] connect $net
            set group_net [odb::dbNet_create $block ${name}_tap_$group]
            $group_net setSigType CLOCK
            [$buffer findITerm X] connect $group_net
        }
        foreach iterm [lrange $loads [expr {$group * 8}] [expr {$group * 8 + 7}]] {
            $iterm disconnect
            $iterm connect $group_net
        }
    }
    puts [format "trunk %-10s %d stages over %.0f um, tap at (%.0f, %.0f), %d loads" \
        $name $stages $length $x $y [llength $loads]]
    return [list $net $x $y]
}

# ------------------------------------------------------------
# Root cells at the corner
# ------------------------------------------------------------

# The test multiplexers stay beside the clock pins. The root gates and
# the free-running registers move to the tap, so every register of a
# domain, the divided ones too, sits below the same trunk.
set core_mux u_clk_ctrl.u_core_mux.u_cell
set mem_mux  u_clk_ctrl.u_mem_mux.u_cell

set core_free [net_of $core_mux X]
set mem_free  [net_of $mem_mux X]
set core_root [net_of u_clk_ctrl.u_core_gate.u_cell GCLK]
set cfg_root  [net_of u_clk_ctrl.u_cfg_gate.u_cell GCLK]
set mem_root  [net_of u_clk_ctrl.u_mem_gate.u_cell GCLK]

set core_start [pin_xy [[$block findInst $core_mux] findITerm X]]
set mem_start  [pin_xy [[$block findInst $mem_mux] findITerm X]]

# ------------------------------------------------------------
# Trunks
# ------------------------------------------------------------

# The trunks run along the south side just above the tracker macros,
# which lie on the south edge, and then north to the centre of the loads.
set run_y 0.0
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 < 200.0} { set run_y [expr {max($run_y, $y1 + 5.0)}] }
}

set core_end [clear_of_macros {*}[centroid [concat [loads_of $core_root] [loads_of $cfg_root]]]]
set mem_end  [clear_of_macros {*}[centroid [loads_of $mem_root]]]

proc stage_count {start end run_y} {
    global stage_um
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0) + 2 * max(0.0, $run_y - max($y0, $y1))}]
    return [expr {max(1, int(ceil($length / $stage_um)))}]
}

lassign [build_trunk clk_core $core_free $core_start $core_end $run_y \
    [stage_count $core_start $core_end $run_y]] core_tap core_x core_y
lassign [build_trunk clk_mem $mem_free $mem_start $mem_end $run_y \
    [stage_count $mem_start $mem_end $run_y]] mem_tap mem_x mem_y

# Root gates and free-running registers at the tap
foreach {tap x y} [list $core_tap $core_x $core_y $mem_tap $mem_x $mem_y] {
    foreach driver [loads_of $tap] {
        set inst [$driver getInst]
        if {[string match *_tap_* [$inst getName]]} {
            foreach iterm [loads_of [[$inst findITerm X] getNet]] {
                place_at [$iterm getInst] $x $y
            }
        } else {
            place_at $inst $x $y
        }
    }
}

# ------------------------------------------------------------
# Tree builder below the trunks
# ------------------------------------------------------------

# Every net below a tap gets its own tree, from the leaves up: the outputs
# of the register banks' clock gates, the root gates' outputs, then the
# tap groups, so that each level is balanced against the one below it.
# IHP's fanout limit of 8 binds the clock nets too.
set tree_nets {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL" && $gated ni [list $core_root $cfg_root $mem_root]} {
            lappend tree_nets [$gated getName]
        }
    }
}
lappend tree_nets [$core_root getName] [$cfg_root getName] [$mem_root getName]
foreach net [$block getNets] {
    if {[string match clk_*_tap_* [$net getName]]} { lappend tree_nets [$net getName] }
}
puts "tree builder: [llength $tree_nets] clock nets below the trunks"

global_connect

# Options of the tree builder's own, if the tool include gives any
set ::env(CTS_ARGS) [list \
    -sink_clustering_enable \
    -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -clk_nets $tree_nets]
if {[info exists ::env(CTS_TOOL_ARGS)]} {
    lappend ::env(CTS_ARGS) {*}$::env(CTS_TOOL_ARGS)
}
