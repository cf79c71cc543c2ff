# ============================================================
# scan_chains.tcl  Scan chains stitched by location
# ============================================================

# The flow sources this file inside a procedure; the procedures below
# read the block as a global.
global block

set block [ord::get_db_block]
set chain_count 16

# ------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------

# The output pin that drives a net, or NULL
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The input that a clock or data signal passes through a cell: the
# functional input of a clock multiplexer, the clock of a clock gate, the
# input of a buffer or inverter. Any other cell ends the trace.
proc passing_input {inst} {
    set master [[$inst getMaster] getName]
    switch -glob $master {
        sg13g2_mux2_*   { return [$inst findITerm A0] }
        sg13g2_slgcp_*  { return [$inst findITerm CLK] }
        sg13g2_lgcp_*   { return [$inst findITerm CLK] }
        sg13g2_buf_*    { return [$inst findITerm A] }
        sg13g2_inv_*    { return [$inst findITerm A] }
        sg13g2_dlygate* { return [$inst findITerm A] }
    }
    return NULL
}

# Where a net comes from: {port NAME}, {cell INST} or {none}
proc source_of {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return none }
        set inst [$driver getInst]
        set input [passing_input $inst]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list cell $inst] }
        set net [$input getNet]
    }
}

# The clock port at the root of a flop's tree
proc domain_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    lassign [source_of $net] kind name
    if {$kind ne "port"} { error "scan_chains.tcl: [$inst getName] has no clock from a port" }
    return $name
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port. Any flop whose data comes straight from a port,
# a tie cell or a flop of the other domain counts as one.
proc may_end_chain {inst domain} {
    lassign [source_of [[$inst findITerm D] getNet]] kind from
    switch $kind {
        none { return 0 }
        port { return 0 }
    }
    set master [$from getMaster]
    if {[string match sg13g2_tie* [$master getName]]} { return 0 }
    if {[string match sg13g2_sdf* [$master getName]] && [domain_of $from] ne $domain} { return 0 }
    return 1
}

# ------------------------------------------------------------
# Flops by domain
# ------------------------------------------------------------

foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops([domain_of $inst]) [list $x $y $inst]
}
set domains [lsort [array names flops]]
if {[llength $domains] != 2} { error "scan_chains.tcl: expected flops on two clock trees, found: $domains" }
set total 0
foreach domain $domains { incr total [llength $flops($domain)] }

# constraints/func.sdc times scan ports 0 to 13 on clk_core and 14 and 15
# on clk_mem, so the chains are split 14 and 2 between the trees and none
# crosses between them. The split follows the SDC rather than the flop
# counts, so release 1.9's memory-side fill queues lengthen the two
# clk_mem chains instead of moving a port to the other clock.
set chains(clk_core) 14
set chains(clk_mem)  2
if {$chains(clk_core) + $chains(clk_mem) != $chain_count} {
    error "scan_chains.tcl: $chain_count chains, not the 16 that func.sdc times"
}

# ------------------------------------------------------------
# Order by location
# ------------------------------------------------------------

# Each domain's flops are cut into vertical stripes of equal count, one a
# chain. A chain runs up its stripe in bands of 20 um, turning at each
# band, so neighbouring flops follow each other.
set band [ord::microns_to_dbu 20.0]
set orders {}
foreach domain $domains {
    set sorted [lsort -integer -index 0 $flops($domain)]
    set count [llength $sorted]
    for {set chain 0} {$chain < $chains($domain)} {incr chain} {
        set from [expr {$chain * $count / $chains($domain)}]
        set to   [expr {($chain + 1) * $count / $chains($domain) - 1}]
        set keyed {}
        foreach flop [lrange $sorted $from $to] {
            lassign $flop x y inst
            set row [expr {$y / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $along $inst]
        }
        set keyed [lsort -integer -index 1 $keyed]
        set keyed [lsort -integer -index 0 $keyed]
        set order [lmap item $keyed {lindex $item 2}]

        # Move the last flop that may end a chain to the end
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            if {[may_end_chain [lindex $order $last] $domain]} break
        }
        if {$last < 0} { error "scan_chains.tcl: no flop of $domain may end a chain" }
        set tail [lindex $order $last]
        set order [concat [lreplace $order $last $last] [list $tail]]
        lappend orders [list $domain $order]
    }
}

# ------------------------------------------------------------
# Stitching
# ------------------------------------------------------------

# The net that the loads of an input port read, behind its port buffer
proc port_signal {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_chains.tcl: the block has no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
        return $net
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

# The net of an output pin, made if the pin has none
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Remove a tie cell, and its net, once nothing reads it
proc drop_if_unread {inst} {
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} return
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} return
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
}

# Drive an output port from a net. A port buffer stays in place and takes
# the net at its input, and whatever drove it before is dropped if unread.
proc drive_port {name net} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_chains.tcl: the block has no port $name" }
    set port_net [$bterm getNet]
    set driver [expr {$port_net eq "NULL" ? "NULL" : [driver_of $port_net]}]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
        if {$old ne "NULL"} {
            set old_driver [driver_of $old]
            if {$old_driver ne "NULL" && [string match sg13g2_tie* [[[$old_driver getInst] getMaster] getName]]} {
                drop_if_unread [$old_driver getInst]
            }
        }
        return
    }
    $bterm disconnect
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        drop_if_unread [$driver getInst]
    } elseif {$port_net ne "NULL" && [llength [$port_net getITerms]] == 0} {
        odb::dbNet_destroy $port_net
    }

    # An output whose buffer the placement's repair took out gets a new one
    # beside its pin, kept from the repairs, so that the port never shares
    # the chain's last net with that flop's other loads.
    set label [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_2] port_buffer_$label]
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $::block port_buffered_$label]
    $bterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setDoNotTouch 1
}

set index 0
foreach item $orders {
    lassign $item domain order
    set previous [port_signal "scan_in\[$index\]"]
    foreach inst $order {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [output_net [$inst findITerm Q]]
    }
    drive_port "scan_out\[$index\]" $previous
    puts "scan_chains.tcl: chain $index on $domain, [llength $order] flops"
    incr index
}

# The new port buffers take their supplies by the floorplan's rules
global_connect
