# ============================================================
# eco2_base.tcl  Release 1.2 patch in new cells
# ============================================================

read_db $::env(START_DB)
source $::env(PATCH_TCL)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# Nets whose pins change lose their wires at the end
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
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

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco2_base.tcl: no instance $name in the start database" }
    return $inst
}

# ------------------------------------------------------------
# Anchor of the patch
# ------------------------------------------------------------

# The changed endpoints and the registers that share the new registers'
# clock lie in one unit; new cells start at their centre.
set anchors {}
foreach item $eco_reconnect {
    lappend anchors [location [find_inst [dict get $item inst]]]
}
foreach item $eco_rewire {
    foreach load [dict get $item loads] {
        lappend anchors [location [find_inst [lindex $load 0]]]
    }
}
foreach register $eco_registers {
    foreach peer [dict get $register clock_peers] {
        lappend anchors [location [find_inst $peer]]
    }
}
set anchor_x 0
set anchor_y 0
foreach point $anchors {
    set anchor_x [expr {$anchor_x + [lindex $point 0]}]
    set anchor_y [expr {$anchor_y + [lindex $point 1]}]
}
set anchor [list [expr {$anchor_x / [llength $anchors]}] [expr {$anchor_y / [llength $anchors]}]]
puts "eco2_base: anchor at [expr {[lindex $anchor 0] / double($dbu)}] [expr {[lindex $anchor 1] / double($dbu)}] um"

# ------------------------------------------------------------
# Nets of the patch
# ------------------------------------------------------------

set new_nets [dict create]
set port_buffers 0
set ties 0
set created {}

proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        set net [odb::dbNet_create $::block $name]
        if {$net eq "NULL"} { error "eco2_base.tcl: net $name exists already" }
        dict set ::new_nets $name $net
    }
    return [dict get $::new_nets $name]
}

proc place_new {inst point} {
    $inst setLocation [lindex $point 0] [lindex $point 1]
    $inst setPlacementStatus PLACED
    lappend ::created $inst
}

# A layout net of the same function, nearest to the anchor. A port's own
# net gets a buffer of its own, as the flow gave every used input.
proc layout_net {names} {
    set best NULL
    set best_distance 0
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
        if {$net eq "NULL"} { error "eco2_base.tcl: no net $name in the start database" }
        if {[llength [$net getBTerms]] > 0} continue
        if {[$net getSigType] in {CLOCK POWER GROUND}} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set gap [distance [location $driver] $::anchor]
        if {$best eq "NULL" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best ne "NULL"} { return $best }

    set port [$::block findBTerm [lindex $names 0]]
    if {$port eq "NULL" || [$port getIoType] ne "INPUT"} {
        error "eco2_base.tcl: no usable net among $names"
    }
    set port_net [$port getNet]
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] eco2_input_[incr ::port_buffers]]
    [$buffer findITerm A] connect $port_net
    set net [new_net eco2_input_net_$::port_buffers]
    [$buffer findITerm X] connect $net
    set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    place_new $buffer [list [$pin_box xMin] [$pin_box yMin]]
    touch $port_net
    return $net
}

proc tie_net {value point} {
    set master [$::db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set tie [odb::dbInst_create $::block $master eco2_tie_[incr ::ties]]
    set net [new_net eco2_tie_net_$::ties]
    [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    place_new $tie $point
    return $net
}

proc resolve {ref} {
    if {[dict exists $ref new]} { return [new_net [dict get $ref new]] }
    if {[dict exists $ref layout]} { return [layout_net [dict get $ref layout]] }
    if {[dict exists $ref register]} { return [new_net [dict get $ref register]/[dict get $ref pin]] }
    if {[dict exists $ref const]} { return [tie_net [dict get $ref const] $::anchor] }
    error "eco2_base.tcl: unknown reference $ref"
}

# ------------------------------------------------------------
# Gates of the new cones
# ------------------------------------------------------------

foreach gate $eco_gates {
    set master [$db findMaster [dict get $gate master]]
    set inst [odb::dbInst_create $block $master [dict get $gate name]]
    dict for {pin ref} [dict get $gate pins] {
        set net [resolve $ref]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    place_new $inst $anchor
}
puts "eco2_base: [llength $eco_gates] gates copied from the new netlist"

# ------------------------------------------------------------
# New registers
# ------------------------------------------------------------

set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set new_registers {}
foreach register $eco_registers {
    set name [dict get $register name]
    set master [$db findMaster [dict get $scan_twin [dict get $register master]]]
    set flop [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
    dict for {pin ref} [dict get $register pins] {
        if {$pin eq "CLK"} continue
        set net [resolve $ref]
        [$flop findITerm $pin] connect $net
        touch $net
    }
    set q_net [new_net $name/Q]
    [$flop findITerm Q] connect $q_net
    $q_net rename [string map {[ \\[ ] \\]} [regsub {\$.*$} $name {}]]
    place_new $flop $anchor
    lappend new_registers $flop
}

# ------------------------------------------------------------
# Clock: a new leaf of the tree that clocks the peers
# ------------------------------------------------------------

# The peers' leaf buffers hang from matching buffers on the level nets.
# The new leaf copies that branch on the level net with most room.
set peer [find_inst [expr {[info exists ::env(CLOCK_PEER)] ? $::env(CLOCK_PEER) : [lindex [dict get [lindex $eco_registers 0] clock_peers] 0]}]]
set peer_leaf [[$peer findITerm CLK] getNet]
set leaf_buffer [driver_of $peer_leaf]
set match_net [[$leaf_buffer findITerm A] getNet]
set match_buffer [driver_of $match_net]
set peer_level [[$match_buffer findITerm A] getNet]
set tree [regsub {_leaf_[0-9]+$} [$peer_leaf getName] {}]
# The branch hangs at the peers' own depth, so that its flops see the
# same insertion delay.
set level_prefix [regsub {_[0-9]+$} [$peer_level getName] {_}]

set level_net NULL
set level_room 0
foreach net [$block getNets] {
    if {![string match $level_prefix* [$net getName]]} continue
    set room [expr {9 - [llength [$net getITerms]]}]
    set gap [distance [location [driver_of $net]] $anchor]
    if {$room > 0 && ($level_net eq "NULL" || $gap < $level_gap)} {
        set level_net $net
        set level_gap $gap
        set level_room $room
    }
}
if {$level_net eq "NULL"} { error "eco2_base.tcl: no level net of $tree has room for a branch" }

set leaf_index 0
foreach net [$block getNets] {
    if {[regexp "^${tree}_leaf_(\[0-9\]+)\$" [$net getName] -> index] && $index >= $leaf_index} {
        set leaf_index [expr {$index + 1}]
    }
}
set match [odb::dbInst_create $block [$match_buffer getMaster] ${tree}_match_${leaf_index}_buffer]
set leaf [odb::dbInst_create $block [$leaf_buffer getMaster] ${tree}_leaf_${leaf_index}_buffer]
set new_match_net [new_net ${tree}_match_${leaf_index}]
set new_leaf_net [new_net ${tree}_leaf_${leaf_index}]
$new_match_net setSigType CLOCK
$new_leaf_net setSigType CLOCK
[$match findITerm A] connect $level_net
[$match findITerm X] connect $new_match_net
[$leaf findITerm A] connect $new_match_net
[$leaf findITerm X] connect $new_leaf_net
foreach flop $new_registers {
    [$flop findITerm CLK] connect $new_leaf_net
}
touch $level_net
place_new $match $anchor
place_new $leaf $anchor
puts "eco2_base: new leaf [$new_leaf_net getName] on [$level_net getName], [llength $new_registers] registers"

# ------------------------------------------------------------
# Scan: the new registers join the chain behind a peer
# ------------------------------------------------------------

# The chain runs from a peer's Q to the next flop's scan input. The new
# registers go between the two, and take the peer's scan enable.
set chain_from NULL
foreach name [dict get [lindex $eco_registers 0] clock_peers] {
    set candidate [find_inst $name]
    set q_net [[$candidate findITerm Q] getNet]
    foreach iterm [$q_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set chain_from $candidate
            set chain_next $iterm
            break
        }
    }
    if {$chain_from ne "NULL"} break
}
if {$chain_from eq "NULL"} { error "eco2_base.tcl: no peer drives a scan input directly" }

set scan_enable [[$chain_from findITerm SCE] getNet]
set chain_net [[$chain_from findITerm Q] getNet]
set chain_end [$chain_next getInst]
$chain_next disconnect
foreach flop $new_registers {
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect $chain_net
    set chain_net [[$flop findITerm Q] getNet]
}
$chain_next connect $chain_net
touch $scan_enable
touch [[$chain_from findITerm Q] getNet]
puts "eco2_base: scan chain [$chain_from getName] -> [llength $new_registers] new registers -> [$chain_end getName]"

# ------------------------------------------------------------
# Endpoints take the new cones
# ------------------------------------------------------------

set old_nets {}
foreach item $eco_rewire {
    set old [$block findNet [dict get $item net]]
    if {$old eq "NULL"} { set old [$block findNet [string map {[ \\[ ] \\]} [dict get $item net]]] }
    set net [resolve [dict get $item to]]
    foreach load [dict get $item loads] {
        set iterm [[find_inst [lindex $load 0]] findITerm [lindex $load 1]]
        if {[$iterm getNet] ne $old} { error "eco2_base.tcl: [lindex $load 0]/[lindex $load 1] is not on [dict get $item net]" }
        $iterm disconnect
        $iterm connect $net
    }
    touch $old
    touch $net
    lappend old_nets $old
    puts "eco2_base: [llength [dict get $item loads]] loads of [dict get $item net] moved to [$net getName]"
}
foreach item $eco_reconnect {
    set iterm [[find_inst [dict get $item inst]] findITerm [dict get $item pin]]
    set old [$iterm getNet]
    $iterm disconnect
    set net [resolve [dict get $item net]]
    $iterm connect $net
    touch $old
    touch $net
    lappend old_nets $old
}

# ------------------------------------------------------------
# Sweep of the dead gates
# ------------------------------------------------------------

# A gate whose outputs drive nothing is removed, and its inputs are
# looked at again. Registers, macros, clock gates and clock buffers stay.
proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr count }
    }
    return $count
}

set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[loads_of $net] > 0} continue
    set inst [driver_of $net]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] eq "BLOCK" || [$net getSigType] eq "CLOCK"} continue
    if {[$inst isDoNotTouch]} continue
    set dead 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] > 0} { set dead 0 }
    }
    if {!$dead} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed "[$inst getName] [$master getName]"
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { touch [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            lappend removed "[[$iterm getInst] getName] sg13g2_antennanp"
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
    foreach input $inputs {
        lappend queue $input
    }
}
puts "eco2_base: [llength $removed] dead gates removed"
foreach line $removed {
    puts "eco2_base: removed $line"
}

# ------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------

# Each new cell moves to the centre of the cells that it connects, a few
# rounds, before legalization takes it to the nearest free site.
for {set round 0} {$round < 8} {incr round} {
    foreach inst $created {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {$net eq $scan_enable} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set point [location [$other getInst]]
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
    }
}

# Clock buffers sit by the registers that they clock.
set sum_x 0
set sum_y 0
foreach flop $new_registers {
    set point [location $flop]
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
}
$leaf setLocation [expr {$sum_x / [llength $new_registers]}] [expr {$sum_y / [llength $new_registers]}]
$match setLocation [expr {$sum_x / [llength $new_registers]}] [expr {$sum_y / [llength $new_registers]}]

# ------------------------------------------------------------
# Room for the new cells
# ------------------------------------------------------------

remove_fillers
set status [dict create]
foreach inst $created {
    dict set status $inst NEW
}
foreach inst [$block getInsts] {
    if {[dict exists $status $inst]} continue
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

# ------------------------------------------------------------
# Legalization
# ------------------------------------------------------------

# Only new cells move; every start cell is locked.
detailed_placement
dict for {inst placement} $status {
    if {$placement ne "NEW"} { $inst setPlacementStatus $placement }
}
check_placement -verbose

foreach inst $created {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
set rerouted 0
dict for {name net} $touched {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco2_base: [llength $created] cells added by the patch, [llength $removed] removed, $rerouted nets lose their wires"

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------

set out $::env(OUT_DIR)
set report [open $out/patch.txt w]
puts $report "added [llength $created]"
foreach inst $created {
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach line $removed {
    puts $report "removed $line"
}
foreach name [lsort [dict keys $touched]] {
    puts $report "rerouted $name"
}
close $report

write_db $out/eco2_1_base.odb
write_def $out/eco2_1_base.def

