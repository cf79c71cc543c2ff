# ============================================================
# eco2_route.tcl  Routing of the touched nets, others held
# ============================================================

# A scratch database from the patch's DEF. Every net that the patch did
# not touch becomes special, with its wires as special wires, so that the
# router sees it as fixed and cannot move it. Only the touched nets are
# routed, on the layers that the mask plan allows, and their wiring is
# then spliced into the patch's DEF.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $::env(SRAM_MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$sram.lef
}
read_def $::env(PATCH_DEF)

set block [ord::get_db_block]
set touched [dict create]
if {$::env(TOUCHED) eq "spares"} {
    # Probe: every spare pin joins its cell's tie net, so that the router
    # looks for access to all of them. Spares found without access in an
    # earlier trial stay out, with every spare on the same tie.
    set excluded [dict create]
    set channel [open $::env(EXCLUDE)]
    foreach line [split [string trim [read $channel]] \n] {
        if {$line ne ""} { dict set excluded [lindex [split $line /] 0] [lindex [split $line /] 1] }
    }
    close $channel
    set skipped_ties [dict create]
    dict for {name pin} $excluded {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco2_route.tcl: no spare $name" }
        set iterm [$inst findITerm $pin]
        if {[$iterm isInputSignal] || [[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            dict set skipped_ties [[$iterm getNet] getName] 1
        }
    }
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} continue
        set skip [dict exists $excluded [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $skipped_ties [[$iterm getNet] getName]]} {
                set skip 1
            }
        }
        if {$skip} continue
        set tie NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set tie [$iterm getNet] }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set open [$iterm getNet]
                $iterm disconnect
                if {$open ne "NULL" && [llength [$open getITerms]] == 0} { odb::dbNet_destroy $open }
                $iterm connect $tie
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                dict set touched [[$iterm getNet] getName] 1
                if {[[$iterm getNet] getWire] ne "NULL"} { odb::dbWire_destroy [[$iterm getNet] getWire] }
            }
        }
    }
} else {
    set channel [open $::env(TOUCHED)]
    foreach name [split [string trim [read $channel]] \n] {
        dict set touched $name 1
    }
    close $channel
}

# ------------------------------------------------------------
# Branches of nets that only gain pins
# ------------------------------------------------------------

# Such a net keeps its whole wiring. Here it keeps only its new pins, so
# that the router draws a branch from each to its tap on the old wiring
# and leaves the old pins as they are joined.
set branch_pins [dict create]
if {[info exists ::env(BRANCHES)] && [file exists $::env(BRANCHES)]} {
    set channel [open $::env(BRANCHES)]
    foreach line [split [string trim [read $channel]] \n] {
        if {$line eq ""} continue
        lassign $line name inst pin
        dict lappend branch_pins $name "$inst/$pin"
    }
    close $channel
}
# The router sees each such pin beside its own net's wiring as a short,
# which the final layout does not have: the pins are listed for the
# check of the router's report.
set detached 0
set channel [open $::env(OUT_DIR)/detached.txt w]
dict for {name pins} $branch_pins {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco2_route.tcl: no branch net $name" }
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$pin ni $pins} {
            set box [$iterm getBBox]
            puts $channel [list $name $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $iterm disconnect
            incr detached
        }
    }
}
close $channel
puts "eco2_route: [dict size $branch_pins] nets gain branches, $detached of their old pins left as joined"

# ------------------------------------------------------------
# Nets freed beside the touched pins
# ------------------------------------------------------------

# A held net whose wires cover the access of a touched pin shuts it in,
# so a net with a shape within the margin of such a pin is routed again
# too, where all its wires lie on the allowed layers.
set allowed {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    lappend allowed [$layer getName]
    if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} break
}
# The pins are those that an earlier trial found without access.
set margin [expr {int($::env(FREE_MARGIN) * [$block getDefUnits])}]
set pin_boxes {}
if {[file exists $::env(FREE_PINS)]} {
    set channel [open $::env(FREE_PINS)]
    foreach line [split [string trim [read $channel]] \n] {
        if {$line eq ""} continue
        set slash [string last / $line]
        set inst [$block findInst [string range $line 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "eco2_route.tcl: no instance in $line" }
        set iterm [$inst findITerm [string range $line [expr {$slash + 1}] end]]
        set box [$iterm getBBox]
        lappend pin_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                               [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    close $channel
}
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
set freed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set near 0
    set outside 0
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layers [expr {$via eq "NULL" ? {} : [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]}]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {$layer ni $allowed} { set outside 1 }
        }
        set box [$shape getBox]
        foreach pin $pin_boxes {
            if {[$box xMax] >= [lindex $pin 0] && [$box xMin] <= [lindex $pin 2] &&
                [$box yMax] >= [lindex $pin 1] && [$box yMin] <= [lindex $pin 3]} {
                set near 1
                break
            }
        }
    }
    if {$near && !$outside} {
        lappend freed [$net getName]
        dict set touched [$net getName] 1
        odb::dbWire_destroy $wire
    }
}
puts "eco2_route: [llength $freed] held nets beside touched pins are routed again"
set channel [open $::env(OUT_DIR)/freed.txt w]
puts $channel [join $freed \n]
close $channel

# ------------------------------------------------------------
# Held nets as special wires
# ------------------------------------------------------------

set held 0
set shapes 0
set held_swires {}
set kept_wiring {}
# A touched net that keeps part of its old wiring holds it the same way,
# but stays a routed net, so that the router joins its new pins to it.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set routed [dict exists $touched [$net getName]]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {!$routed} { $net setSpecial }
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    lappend held_swires $swire
    if {$routed} {
        lappend kept_wiring [$net getName]
        continue
    }
    $net setSpecial
    incr held
}
puts "eco2_route: $held nets held with $shapes shapes, [dict size $touched] nets to route, [llength $kept_wiring] of them joined to their old wiring"

# ------------------------------------------------------------
# Taps on kept wiring
# ------------------------------------------------------------

# Each island of a touched net's kept wiring gets a pin of the net at one
# of its vias, so that the router joins it to the new wiring.
set taps 0
if {[info exists ::env(TAPS)] && [file exists $::env(TAPS)]} {
    set channel [open $::env(TAPS)]
    foreach line [split [string trim [read $channel]] \n] {
        if {$line eq ""} continue
        lassign $line name layer_name x y
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco2_route.tcl: no net $name for a tap" }
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        set half [expr {[$layer getWidth] / 2}]
        set bterm [odb::dbBTerm_create $net eco2_tap_[incr taps]]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
        $bpin setPlacementStatus FIRM
    }
    close $channel
}
puts "eco2_route: $taps taps on kept wiring"

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Every touched net with a load has wires now.
set open {}
dict for {name _} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open $name }
}
if {[llength $open] > 0} { error "eco2_route.tcl: [llength $open] touched nets have no wires: [lrange $open 0 9]" }
check_antennas -report_file $::env(OUT_DIR)/antenna.rpt

# Only the routed nets are taken from this database.
foreach swire $held_swires {
    odb::dbSWire_destroy $swire
}
write_def $::env(OUT_DIR)/eco2_2_route_scratch.def
