# ============================================================
# eco2_patch.tcl  Spare cells connected for a metal-only patch
# ============================================================

read_db $::env(START_DB)
source $::env(MAP_TCL)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set prefix [expr {[info exists ::env(PATCH_PREFIX)] ? $::env(PATCH_PREFIX) : "eco2"}]

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched [$net getName] 1 }
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [escaped $name]] }
    if {$inst eq "NULL"} { error "eco2_patch.tcl: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [escaped $name]] }
    if {$net eq "NULL"} { error "eco2_patch.tcl: no net $name" }
    return $net
}

set created [dict create]
set lost {}
set gained {}

proc patch_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        dict set ::created $name 1
    }
    return $net
}

proc pin_line {kind net iterm} {
    set box [$iterm getBBox]
    return [list $kind [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Moves a pin to another net. A spare's open output net goes with it.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $old setDoNotTouch 0
        if {![dict exists $::created [$old getName]]} { lappend ::lost [pin_line lost $old $iterm] }
        $iterm disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            dict unset ::touched [$old getName]
            odb::dbNet_destroy $old
        }
    }
    $net setDoNotTouch 0
    $iterm connect $net
    if {![dict exists $::created [$net getName]]} { lappend ::gained [pin_line gained $net $iterm] }
    touch $net
    $inst setDoNotTouch $held
}

# ------------------------------------------------------------
# Spare gates and flops
# ------------------------------------------------------------

set used {}
set flops {}
set scan_pins {}
foreach item $eco2_connections {
    set spare [find_inst [dict get $item spare]]
    if {![string match spare_* [$spare getName]]} { error "eco2_patch.tcl: [$spare getName] is not a spare" }
    dict for {pin ref} [dict get $item pins] {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} { error "eco2_patch.tcl: [$spare getName] has no pin $pin" }
        if {[dict exists $ref scan]} {
            lappend scan_pins [list $spare $pin [dict get $ref scan] [dict get $item scan_mux]]
        } elseif {[dict exists $ref const]} {
            if {[dict get $ref const] != 0} { error "eco2_patch.tcl: a spare input would need a high tie" }
        } elseif {[dict exists $ref create]} {
            move_pin $iterm [patch_net [dict get $ref net]]
        } else {
            move_pin $iterm [find_net [dict get $ref net]]
        }
    }
    lappend used $spare
    if {[dict get $item register] ne ""} {
        lappend flops [list $spare [dict get $item register]]
    }
}
puts "eco2_patch: [llength $used] spare cells connected"

# ------------------------------------------------------------
# Layout pins that the patch takes over
# ------------------------------------------------------------

foreach item $eco2_rewire {
    foreach load [dict get $item loads] {
        set iterm [[find_inst [lindex $load 0]] findITerm [lindex $load 1]]
        if {[plain [[$iterm getNet] getName]] ne [plain [dict get $item net]]} {
            error "eco2_patch.tcl: [lindex $load 0]/[lindex $load 1] is not on [dict get $item net]"
        }
        move_pin $iterm [patch_net [dict get $item to]]
    }
    puts "eco2_patch: [llength [dict get $item loads]] loads of [dict get $item net] moved to [dict get $item to]"
}
foreach item $eco2_reconnect {
    set iterm [[find_inst [dict get $item inst]] findITerm [dict get $item pin]]
    move_pin $iterm [patch_net [dict get $item to]]
    puts "eco2_patch: [dict get $item inst]/[dict get $item pin] moved to [dict get $item to]"
}

# ------------------------------------------------------------
# Clock: a leaf of the register's tree with room
# ------------------------------------------------------------

# The map gives each spare flop the nearest leaf of the tree that clocks
# its register's peers and fewer than eight other flops. CLOCK_PEER, where
# it is set, names one peer whose tree every flop must be on.
set peer_tree ""
if {[info exists ::env(CLOCK_PEER)] && $::env(CLOCK_PEER) ne ""} {
    set peer_leaf [[[find_inst $::env(CLOCK_PEER)] findITerm CLK] getNet]
    set peer_tree [regsub {_leaf_[0-9]+$} [$peer_leaf getName] {}]
}
set tree_of [dict create]
foreach entry $flops {
    set flop [lindex $entry 0]
    set leaf [[$flop findITerm CLK] getNet]
    if {![regexp {^(.+)_leaf_[0-9]+$} [$leaf getName] -> tree]} {
        error "eco2_patch.tcl: [$flop getName] is clocked by [$leaf getName], not a leaf"
    }
    if {$peer_tree ne "" && $tree ne $peer_tree} {
        error "eco2_patch.tcl: [$flop getName] is clocked by [$leaf getName], not a leaf of $peer_tree"
    }
    dict set tree_of [$flop getName] $tree
    set sinks 0
    foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal]} { incr sinks }
    }
    if {$sinks > 8} { error "eco2_patch.tcl: [$leaf getName] clocks $sinks sinks" }
    set gap [distance [location [driver_of $leaf]] [location $flop]]
    puts "eco2_patch: [$flop getName] ([lindex $entry 1]) clocked by [$leaf getName] of $tree, driven by [[driver_of $leaf] getName], $sinks sinks, [expr {$gap / double($dbu)}] um from its buffer"
}

# ------------------------------------------------------------
# Scan: each spare flop joins a chain behind a flop of its tree
# ------------------------------------------------------------

# The chain runs from a scan flop's Q to the next flop's SCD. A spare
# flop goes between the nearest such pair on its own tree, behind a
# spare multiplexer on its D pin with the scan enable of the flop ahead.
proc chain_link {tree anchor} {
    set best NULL
    set best_gap 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || ![string match ${tree}_leaf_* [$clock getName]]} continue
        set q_net [[$inst findITerm Q] getNet]
        set link NULL
        foreach iterm [$q_net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { set link $iterm }
        }
        if {$link eq "NULL"} continue
        set gap [distance [location $inst] $anchor]
        if {$best eq "NULL" || $gap < $best_gap} {
            set best [list $inst $link]
            set best_gap $gap
        }
    }
    return [list $best $best_gap]
}

foreach entry $flops {
    set flop [lindex $entry 0]
    set register [lindex $entry 1]
    set tree [dict get $tree_of [$flop getName]]
    lassign [chain_link $tree [location $flop]] link chain_gap
    if {$link eq "NULL"} { error "eco2_patch.tcl: no chain link on $tree" }
    lassign $link chain_from chain_next
    set scan_enable [[$chain_from findITerm SCE] getNet]
    set chain_net [[$chain_from findITerm Q] getNet]
    set chain_end [$chain_next getInst]
    touch $chain_net
    $chain_end setDoNotTouch 0
    lappend lost [pin_line lost $chain_net $chain_next]
    $chain_next disconnect
    foreach item $scan_pins {
        lassign $item mux pin kind owner
        if {$owner ne $register} continue
        set net [expr {$kind eq "in" ? $chain_net : $scan_enable}]
        move_pin [$mux findITerm $pin] $net
    }
    set chain_net [[$flop findITerm Q] getNet]
    $chain_next connect $chain_net
    if {![dict exists $created [$chain_net getName]]} { lappend gained [pin_line gained $chain_net $chain_next] }
    touch $chain_net
    puts "eco2_patch: scan chain [$chain_from getName] -> [$flop getName] -> [$chain_end getName], [expr {$chain_gap / double($dbu)}] um"
}

# ------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------

# Every pin of a used spare is on a net, and every patch net has one
# driver and a load.
foreach spare $used {
    foreach iterm [$spare getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { error "eco2_patch.tcl: [$spare getName]/[[$iterm getMTerm] getName] is open" }
    }
}
foreach name [dict keys $touched] {
    set net [find_net $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    incr loads [llength [$net getBTerms]]
    if {[string match ${prefix}_* $name] && ($drivers != 1 || $loads == 0)} {
        error "eco2_patch.tcl: patch net $name has $drivers drivers and $loads loads"
    }
}

# Pins of each touched net that was there before: those it kept, lost and
# gained, with their boxes, so that its old wiring can be cut back and
# the new pins joined to it
set pins [open $::env(OUT_DIR)/touched_pins.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [find_net $name]
    if {[dict exists $created $name]} {
        puts $pins [list new $name]
        continue
    }
    set new_pins {}
    foreach line $gained {
        if {[lindex $line 1] eq $name} { lappend new_pins [lrange $line 2 3] }
    }
    foreach iterm [$net getITerms] {
        set line [pin_line kept $net $iterm]
        if {[lrange $line 2 3] ni $new_pins} { puts $pins $line }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $pins [list kept $name PIN [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach line [concat $lost $gained] {
    if {[dict exists $touched [lindex $line 1]]} { puts $pins $line }
}
close $pins

set rerouted 0
set report [open $::env(OUT_DIR)/touched.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $report $name
    incr rerouted
}
close $report
puts "eco2_patch: $rerouted nets to route"

write_db $::env(OUT_DIR)/${prefix}_1_patch.odb
write_def $::env(OUT_DIR)/${prefix}_1_patch.def
