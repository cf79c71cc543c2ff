# ============================================================
# check_placed.tcl  Constraints, macros and supplies after placement
# ============================================================

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(PLACED_DB)
source $platform/setRC.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------

# Each object query of the SDC must find something, unless it says -quiet.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::unchecked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
if {[catch {read_sdc $::env(SDC)} message]} {
    fail "$::env(SDC): $message"
}

# ------------------------------------------------------------
# Endpoints and clocks
# ------------------------------------------------------------

set report [file rootname $::env(PLACED_DB)].[file rootname [file tail $::env(SDC)]].setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
    fail "$::env(SDC): check_setup found\n$findings"
}

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { fail "$name is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} { fail "$name is off the manufacturing grid" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 8} { fail "[llength $macros] macros placed, 8 expected" }

# ------------------------------------------------------------
# Supplies
# ------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
# Cells are not yet on rows after global placement, so the grid is checked
# as at the floorplan.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "supply $net is not connected: $message"
    }
}

if {$failures} {
    error "check_placed.tcl: $failures failures with $::env(SDC)"
}
puts "check_placed.tcl: $::env(SDC) constrained, macros legal, supplies connected"
