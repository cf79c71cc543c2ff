# ============================================================
# pins.tcl  Block pins placed by port prefix
# ============================================================

# The flow sources this file inside a procedure; the procedures below
# read these as globals.
global block ports axi_order die_lx die_ly die_ux die_uy horizontal_layer vertical_layer

set block [ord::get_db_block]
lassign [ord::get_die_area]  die_lx die_ly die_ux die_uy
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy

# Pins on vertical edges use Metal3 (0.48 um tracks), those on horizontal
# edges Metal4 (0.42 um tracks).
set horizontal_layer Metal3
set vertical_layer   Metal4

proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

# Spread the pins evenly from one end of an edge segment to the other.
proc place_along {names edge from to} {
    set count [llength $names]
    if {$count == 0} return
    set step [expr {($to - $from) / double($count)}]
    set at [expr {$from + $step / 2.0}]
    foreach name $names {
        switch $edge {
            north {
                set location [list [snap $at 0.42] $::die_uy]
                set layer $::vertical_layer
            }
            south {
                set location [list [snap $at 0.42] $::die_ly]
                set layer $::vertical_layer
            }
            east {
                set location [list $::die_ux [snap $at 0.48]]
                set layer $::horizontal_layer
            }
            west {
                set location [list $::die_lx [snap $at 0.48]]
                set layer $::horizontal_layer
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}

# Port names of the block, each bit apart
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]

proc ports_matching {pattern} {
    lsearch -all -inline -glob $::ports $pattern
}

# AXI signals in channel order, then field order within a channel
set axi_order {
    awvalid awready awid awaddr awlen awsize awburst awcache awprot
    wvalid wready wdata wstrb wlast wuser
    bvalid bready bid bresp
    arvalid arready arid araddr arlen arsize arburst arcache arprot
    rvalid rready rid rdata rresp rlast ruser
}

proc axi_rank {prefix name} {
    regexp "^${prefix}(\[a-z\]+)(?:\\\[(\[0-9\]+)\\\])?$" $name -> signal bit
    set rank [lsearch -exact $::axi_order $signal]
    if {$rank < 0} { error "pins.tcl: $name is no AXI signal" }
    if {$bit eq ""} { set bit 0 }
    expr {$rank * 1000 + $bit}
}

proc axi_pins {prefix channels} {
    set names {}
    foreach name [ports_matching ${prefix}*] {
        if {![regexp "^${prefix}(aw|ar|w|b|r)" $name -> channel]} continue
        if {$channel in $channels} {
            lappend names [list [axi_rank $prefix $name] $name]
        }
    }
    lmap pair [lsort -integer -index 0 $names] {lindex $pair 1}
}

# ------------------------------------------------------------
# North edge: replica ports
# ------------------------------------------------------------

# Each replica takes a third of the edge, west to east, channels in AXI
# order, so that its queue lies under its own pins.
set third [expr {($core_ux - $core_lx) / 3.0}]
foreach replica {rep0_ rep1_ rep2_} index {0 1 2} {
    set from [expr {$core_lx + $index * $third}]
    place_along [axi_pins $replica {aw w b ar r}] north $from [expr {$from + $third}]
}

# ------------------------------------------------------------
# East edge: memory port
# ------------------------------------------------------------

# R and AR face the read buffer in the north half of the macro column, AW,
# W and B the write buffer in the south half. Both lists run north to
# south, so they are placed from the top down.
set middle [expr {($core_ly + $core_uy) / 2.0}]
place_along [axi_pins mem_ {r ar}] east $core_uy $middle
place_along [axi_pins mem_ {aw w b}] east $middle $core_ly

# ------------------------------------------------------------
# South-west corner: clocks and resets
# ------------------------------------------------------------

# 10 um apart on the south edge, next to the corner where the roots lie
set corner_pins {clk_core clk_mem clk_scan rst_core_n rst_mem_n}
place_along $corner_pins south $core_lx [expr {$core_lx + 10.0 * [llength $corner_pins]}]

# ------------------------------------------------------------
# West edge: test, stop and phase at the south end
# ------------------------------------------------------------

# 4.8 um apart from the corner upwards
set test_pins [concat \
    [ports_matching stop_*] cfg_phase test_mode scan_en \
    [lsort -dictionary [ports_matching scan_in*]] \
    [lsort -dictionary [ports_matching scan_out*]]]
set test_top [expr {$core_ly + 4.8 * [llength $test_pins]}]
place_along $test_pins west $core_ly $test_top

# ------------------------------------------------------------
# West edge: configuration and lockstep
# ------------------------------------------------------------

# The configuration registers sit at the west edge above the test pins.
set config_pins [concat [axi_pins csr_ {aw w b ar r}] [ports_matching csr_irq] \
    [lsort -dictionary [ports_matching lock_*]]]
place_along [lreverse $config_pins] west $test_top $core_uy

# Every port must have a place
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        error "pins.tcl: [$bterm getName] has no place"
    }
}
