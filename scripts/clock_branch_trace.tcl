# ============================================================
# clock_branch_trace.tcl  Clock path stages, estimated against routed
# ============================================================

# ------------------------------------------------------------
# Note from the stage files of earlier runs
# ------------------------------------------------------------

# Given TRACE_NOTE, the script loads no design and writes the table from
# the stage files in TRACE_RUNS (label=file): the first is the estimate
# that the stage table compares, the last the extraction.
proc read_stages {file} {
    set clocks [dict create]
    set stages [dict create]
    set sinks  {}
    set nets   [dict create]
    set origin ""
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            origin { set origin [lindex $fields 1] }
            clock { dict set clocks [lindex $fields 1] [lrange $fields 2 end] }
            sink  { lappend sinks [lindex $fields 1] [lindex $fields 2] }
            stage { dict set stages [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 end] }
            net   { dict set nets [lindex $fields 1] [lrange $fields 2 end] }
        }
    }
    close $channel
    return [list $clocks $stages $sinks $nets $origin]
}

if {[info exists ::env(TRACE_NOTE)] && $::env(TRACE_NOTE) ne ""} {
    set runs {}
    foreach item $::env(TRACE_RUNS) {
        lassign [split $item =] label file
        lappend runs $label [read_stages $file]
    }
    lassign [lindex $runs 1] estimate_clocks estimate_stages - estimate_nets
    lassign [lindex $runs end] routed_clocks routed_stages routed_sinks routed_nets

    set note [open $::env(TRACE_NOTE) w]
    puts $note "Written by scripts/clock_branch_trace.tcl ($::env(TRACE_COMMAND)) from $::env(TRACE_FILES)"
    puts $note ""
    puts $note "Slow corner (1.08 V, 125 C), func mode, propagated clocks, no OCV. Arrivals are those of"
    puts $note "the rising edge at the register clock pins, in ns from the clk_core port."
    puts $note ""
    puts $note "Wires"
    puts $note ""
    foreach {label run} $runs {
        puts $note [format "%-10s %s" $label [lindex $run 4]]
    }
    puts $note ""

    # Arrivals by clock
    puts $note "Register clock pin arrivals (ns)"
    puts $note ""
    puts $note [format "%-10s %-9s %6s %8s %8s %8s %8s %8s  %6s %8s %8s" \
        Wires Clock Pins Earliest "10%" Median Mean Latest Skew "Mean gap" "Balance"]
    foreach {label run} $runs {
        lassign $run clocks
        set core [dict get $clocks clk_core]
        set cfg  [dict get $clocks clk_cfg]
        set skew [expr {max([lindex $core 7], [lindex $cfg 7]) - min([lindex $core 1], [lindex $cfg 1])}]
        foreach clock {clk_core clk_cfg} {
            lassign [dict get $clocks $clock] count earliest first tenth median median_pin mean latest last
            if {$clock eq "clk_core"} {
                set tail [format "  %6.3f %8s %8s" $skew "" ""]
            } else {
                set tail [format "  %6s %8.3f %8.3f" "" [expr {[lindex $core 6] - $mean}] \
                    [expr {[lindex $core 4] - $latest}]]
            }
            puts $note [format "%-10s %-9s %6d %8.3f %8.3f %8.3f %8.3f %8.3f%s" \
                $label $clock $count $earliest $tenth $median $mean $latest $tail]
        }
    }
    puts $note ""
    puts $note "Skew is that of the clk_core domain (both clocks). Mean gap is the clk_core mean less the"
    puts $note "clk_cfg mean, and Balance the clk_core median less the latest clk_cfg pin, which the"
    puts $note "balancing after the clock step brings to zero on its estimate."
    puts $note ""

    # Clock nets by class
    set classes [dict create]
    dict for {name routed} $routed_nets {
        if {![dict exists $estimate_nets $name]} { continue }
        lassign $routed clock role length wire_ff
        lassign [dict get $estimate_nets $name] - - estimate_length estimate_ff
        set key [list $clock $role]
        if {![dict exists $classes $key]} { dict set classes $key {0 0.0 0.0 0.0 0.0} }
        lassign [dict get $classes $key] count sum_estimate_length sum_length sum_estimate_ff sum_ff
        dict set classes $key [list [incr count] [expr {$sum_estimate_length + $estimate_length}] \
            [expr {$sum_length + $length}] [expr {$sum_estimate_ff + $estimate_ff}] [expr {$sum_ff + $wire_ff}]]
    }
    puts $note "Clock nets by clock and driver, [lindex $runs 0] against extracted (sums)"
    puts $note ""
    puts $note [format "%-9s %-8s %5s %9s %9s %6s %8s %8s %6s %9s" \
        Clock Driver Nets "L est um" "L rte um" Ratio "C est fF" "C ext fF" Ratio "fF/um ext"]
    foreach key [lsort [dict keys $classes]] {
        lassign [dict get $classes $key] count sum_estimate_length sum_length sum_estimate_ff sum_ff
        puts $note [format "%-9s %-8s %5d %9.0f %9.0f %6.2f %8.0f %8.0f %6.2f %9.3f" \
            {*}$key $count $sum_estimate_length $sum_length [expr {$sum_length / max($sum_estimate_length, 1e-9)}] \
            $sum_estimate_ff $sum_ff [expr {$sum_ff / max($sum_estimate_ff, 1e-9)}] \
            [expr {$sum_ff / max($sum_length, 1e-9)}]]
    }
    puts $note ""
    puts $note "Driver is the role of the driving cell: the balancing chains (balance), trunks, tree levels,"
    puts $note "the small buffers in a gate's place (match), clock gates, leaves and the free-running"
    puts $note "buffers beside the corner (free)."
    puts $note ""

    # Stage table of each sink
    set header [format "%-2s %-40s %-8s %-20s %3s %7s %7s %-13s %4s %6s %6s %-11s %6s %6s %7s %6s" \
        "" Cell Master Net Fan "L est" "L rte" "Layers" Vias "C est" "C ext" "Gnd/coupl" "D est" "D ext" Change "At ext"]
    puts $note "Stages (L wire length um, C wire capacitance fF, D stage delay ns, At arrival ns)"
    puts $note ""
    puts $note "A stage runs from the input of its cell to the input of the next cell on the path, so it"
    puts $note "holds the cell's delay and the wire's. The estimated length is the estimated wire"
    puts $note "capacitance over the clock wire's 0.162 fF/um. Routed layers are the two that carry most"
    puts $note "of the net, and Gnd/coupl splits the extracted capacitance."
    foreach {role sink} $routed_sinks {
        puts $note ""
        puts $note "$role: $sink"
        puts $note ""
        puts $note $header
        set estimate_total 0.0
        set routed_total 0.0
        dict for {index routed} [dict get $routed_stages $sink] {
            lassign $routed cell master net_name fanout length wire_ff start stage_delay layers vias split
            set estimate {}
            if {[dict exists $estimate_stages $sink]} {
                dict for {other row} [dict get $estimate_stages $sink] {
                    if {[lindex $row 0] eq $cell && [lindex $row 2] eq $net_name} { set estimate $row }
                }
            }
            if {[llength $estimate]} {
                lassign $estimate - - - - estimate_length estimate_ff - estimate_delay
                set change [format %+7.3f [expr {$stage_delay - $estimate_delay}]]
                set estimate_total [expr {$estimate_total + $estimate_delay}]
                set estimate_length [format %7.1f $estimate_length]
                set estimate_ff [format %6.1f $estimate_ff]
                set estimate_delay [format %6.3f $estimate_delay]
            } else {
                lassign {- - - -} estimate_length estimate_ff estimate_delay change
            }
            set routed_total [expr {$routed_total + $stage_delay}]
            puts $note [format "%-2s %-40s %-8s %-20s %3d %7s %7.1f %-13s %4s %6s %6.1f %-11s %6s %6.3f %7s %6.3f" \
                $index $cell [string map {sg13g2_ {}} $master] $net_name $fanout $estimate_length $length \
                $layers $vias $estimate_ff $wire_ff $split $estimate_delay $stage_delay $change \
                [expr {$start + $stage_delay}]]
        }
        puts $note [format "%-2s %-40s %-8s %-20s %3s %7s %7s %-13s %4s %6s %6s %-11s %6.3f %6.3f %+7.3f" \
            "" "path" "" "" "" "" "" "" "" "" "" "" $estimate_total $routed_total \
            [expr {$routed_total - $estimate_total}]]
    }
    close $note
    puts "clock_branch_trace: note in $::env(TRACE_NOTE)"
    exit 0
}

# ------------------------------------------------------------
# Design at the slow and fast corners
# ------------------------------------------------------------

# Both corners are defined as in the flow, so that corner_rc.tcl can set
# its wire values for each. Every figure below is the slow corner's.
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set macros   $::env(SRAM_MACROS)

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}

# A database of the layout tool carries its own technology, a DEF needs
# the LEF views.
if {[info exists ::env(TRACE_DB)] && $::env(TRACE_DB) ne ""} {
    set design_file $::env(TRACE_DB)
    read_db $design_file
} else {
    set design_file $::env(TRACE_DEF)
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
    read_def $design_file
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Wire parasitics
# Without an extraction the flow's estimate stands in: the platform's
# values scaled per corner by corner_rc.tcl, on the placement, as the
# branch balancing after the clock step used them.
set spef ""
if {[info exists ::env(TRACE_SPEF)] && $::env(TRACE_SPEF) ne ""} {
    set spef $::env(TRACE_SPEF)
    read_spef -corner slow $spef
    read_spef -corner fast $::env(TRACE_SPEF_FAST)
    set source extracted
} else {
    source flow/corner_rc.tcl
    estimate_parasitics -placement
    set source estimated
}

set ns [expr {1e-9 / [sta::unit_scale time]}]
set ff [expr {1e-15 / [sta::unit_scale capacitance]}]

# Slow estimate's wire capacitance per um of clock wire: the platform's
# value times corner_rc.tcl's 1.12
set clock_ff_per_um [expr {1.44812e-4 * 1e3 * 1.12}]

# ------------------------------------------------------------
# Net figures
# ------------------------------------------------------------

# Names of the database keep the DEF's escapes, names of the timer drop
# them, and the timer's patterns need the brackets escaped.
proc pattern_of {name} {
    return [string map {\[ \\\[ \] \\\]} [string map {\\ {}} $name]]
}

proc arrival {pin} {
    return [expr {[get_property $pin arrival_max_rise] / $::ns}]
}

# Wire capacitance in fF, from report_net, which the estimate and the
# extraction both fill in
proc wire_capacitance {net_name} {
    with_output_to_variable text [list report_net -digits 6 [pattern_of $net_name]]
    if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "clock_branch_trace.tcl: no wire capacitance for $net_name"
    }
    return [expr {($high ne "" ? $high : $low) / $::ff}]
}

# Routed length in um by layer, and the count of vias, from the net's
# wire in the database
proc routed_wire {net_name} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set net   [$block findNet $net_name]
    if {$net eq "NULL"} { set net [$block findNet [pattern_of $net_name]] }
    set lengths [dict create]
    set vias 0
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { return [list $lengths $vias] }
    set starts [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
    set points [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
    set via_codes [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set previous {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $starts} {
            set previous {}
        } elseif {$opcode in $points} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                set layer [[$decoder getLayer] getName]
                set length [expr {(abs([lindex $point 0] - [lindex $previous 0])
                                   + abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
                if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
                dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
            }
            set previous $point
        } elseif {$opcode in $via_codes} {
            incr vias
        }
    }
    return [list $lengths $vias]
}

# Ground and coupling capacitance in fF of a few nets, summed from their
# sections of the SPEF file
proc spef_split {file net_names} {
    set wanted [dict create]
    foreach name $net_names { dict set wanted $name {0.0 0.0} }
    set names [dict create]
    set channel [open $file]
    set section ""
    set current ""
    while {[gets $channel line] >= 0} {
        if {[string match {\*NAME_MAP*} $line]} { set section map; continue }
        if {[string match {\*D_NET *} $line]} {
            set key [lindex $line 1]
            set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
            set name [string map {\\ {}} $name]
            set current [expr {[dict exists $wanted $name] ? $name : ""}]
            set section net
            continue
        }
        if {$section eq "map" && [regexp {^(\*[0-9]+)\s+(\S+)} $line -> key name]} {
            dict set names $key $name
            continue
        }
        if {$current eq ""} { continue }
        if {[string match {\*CAP*} $line]} { set section cap; continue }
        if {[string match {\*RES*} $line] || [string match {\*END*} $line]} { set section net; continue }
        if {$section eq "cap"} {
            lassign [dict get $wanted $current] ground coupling
            set fields [regexp -all -inline {\S+} $line]
            if {[llength $fields] == 3} {
                set ground [expr {$ground + [lindex $fields 2] * 1e3}]
            } elseif {[llength $fields] == 4} {
                set coupling [expr {$coupling + [lindex $fields 3] * 1e3}]
            }
            dict set wanted $current [list $ground $coupling]
        }
    }
    close $channel
    return $wanted
}

# ------------------------------------------------------------
# Sinks
# ------------------------------------------------------------

# Arrivals of every register clock pin of a clock, earliest first
proc sink_arrivals {clock} {
    set found {}
    foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
        if {$clock in [lmap c [get_property $pin clocks] {get_property $c name}]} {
            lappend found [list [arrival $pin] [get_full_name $pin]]
        }
    }
    return [lsort -real -index 0 $found]
}

set arrivals [dict create]
foreach clock {clk_core clk_cfg} {
    dict set arrivals $clock [sink_arrivals $clock]
}

# The sinks are named by role (clock:earliest, clock:median or
# clock:latest) on this layout, or taken from another run's stage file
# (TRACE_SINKS_FROM), so that every run traces the same pins.
set sinks {}
if {[info exists ::env(TRACE_SINKS_FROM)] && $::env(TRACE_SINKS_FROM) ne ""} {
    set sinks [lindex [read_stages $::env(TRACE_SINKS_FROM)] 2]
} else {
    foreach role $::env(TRACE_SINKS) {
        lassign [split $role :] clock position
        set sorted [dict get $arrivals $clock]
        switch -- $position {
            earliest { set item [lindex $sorted 0] }
            median   { set item [lindex $sorted [expr {[llength $sorted] / 2}]] }
            latest   { set item [lindex $sorted end] }
            default  { error "clock_branch_trace.tcl: unknown role $role" }
        }
        lappend sinks $role [lindex $item 1]
    }
}

# ------------------------------------------------------------
# Stages from the root to each sink
# ------------------------------------------------------------

# The clock input of a cell on the path carries clk_core or clk_cfg: A of
# a buffer, CLK of a clock gate, the functional input of a test
# multiplexer.
proc clock_input {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        foreach clock [get_property $pin clocks] {
            if {[get_property $clock name] in {clk_core clk_cfg}} { return $pin }
        }
    }
    error "clock_branch_trace.tcl: no clk_core or clk_cfg input on [get_full_name $cell]"
}

# One row per net from the root port to the sink: the driving cell, its
# clock input, the net, its loads and the load on the path
proc trace_path {sink_name} {
    set load [get_pins [pattern_of $sink_name]]
    set rows {}
    while {1} {
        set net [get_nets -of_objects $load]
        set net_name [get_full_name $net]
        set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 0} {
            set port [get_full_name [get_ports -of_objects $net]]
            return [linsert $rows 0 [list $port port "" $net_name $fanout $load]]
        }
        set cell [get_cells -of_objects $driver]
        set input [clock_input $cell]
        set rows [linsert $rows 0 [list [get_full_name $cell] [get_property $cell ref_name] \
            $input $net_name $fanout $load]]
        set load $input
    }
}

set paths [dict create]
set traced_nets {}
foreach {role sink} $sinks {
    dict set paths $sink [trace_path $sink]
    foreach row [dict get $paths $sink] { lappend traced_nets [lindex $row 3] }
}
set coupled [dict create]
if {$spef ne ""} {
    set coupled [spef_split $spef [lsort -unique $traced_nets]]
}

# ------------------------------------------------------------
# Stage file
# ------------------------------------------------------------

set stage_file [open $::env(TRACE_STAGES) w]
puts $stage_file [join [list origin "$source from $design_file"] \t]

foreach clock {clk_core clk_cfg} {
    set sorted [dict get $arrivals $clock]
    set count [llength $sorted]
    set sum 0.0
    foreach item $sorted { set sum [expr {$sum + [lindex $item 0]}] }
    set median [lindex $sorted [expr {$count / 2}]]
    puts $stage_file [join [list clock $clock $count \
        [format %.4f [lindex $sorted 0 0]] [lindex $sorted 0 1] \
        [format %.4f [lindex $sorted [expr {$count / 10}] 0]] \
        [format %.4f [lindex $median 0]] [lindex $median 1] \
        [format %.4f [expr {$sum / $count}]] \
        [format %.4f [lindex $sorted end 0]] [lindex $sorted end 1]] \t]
}

foreach {role sink} $sinks {
    puts $stage_file [join [list sink $role $sink] \t]
    set index 0
    foreach row [dict get $paths $sink] {
        lassign $row cell master input net_name fanout load
        set wire_ff [wire_capacitance $net_name]
        set start [expr {$input eq "" ? 0.0 : [arrival $input]}]
        set stage_delay [expr {[arrival $load] - $start}]
        if {$spef ne ""} {
            lassign [routed_wire $net_name] lengths vias
            set length [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
            set layers {}
            foreach {layer part} [lrange [lsort -stride 2 -index 1 -real -decreasing $lengths] 0 3] {
                lappend layers [format "%s:%.0f%%" [string map {Metal M} $layer] [expr {100.0 * $part / $length}]]
            }
            lassign [dict get $coupled $net_name] ground coupling
            set layers [join $layers ,]
            set split [format "%.1f/%.1f" $ground $coupling]
        } else {
            set length [expr {$wire_ff / $clock_ff_per_um}]
            lassign {"" "" ""} vias layers split
        }
        puts $stage_file [join [list stage $sink $index $cell $master $net_name $fanout \
            [format %.1f $length] [format %.2f $wire_ff] \
            [format %.4f $start] [format %.4f $stage_delay] $layers $vias $split] \t]
        incr index
    }
}

# Every net of the clock trees, by the clock and the role of its driver
set block [ord::get_db_block]
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq ""} { continue }
    set inst [$driver getInst]
    set name [$inst getName]
    set clock ""
    foreach candidate [get_property [get_pins [pattern_of $name]/[[$driver getMTerm] getName]] clocks] {
        set candidate [get_property $candidate name]
        if {$candidate in {clk_core clk_cfg clk_mem}} { set clock $candidate }
    }
    if {$clock eq ""} { continue }
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        set role gate
    } elseif {![regexp {_(balance|trunk|level|match|leaf|free)_} $name -> role]} {
        set role other
    }
    set wire_ff [wire_capacitance [$net getName]]
    if {$spef ne ""} {
        set length [tcl::mathop::+ 0.0 {*}[dict values [lindex [routed_wire [$net getName]] 0]]]
    } else {
        set length [expr {$wire_ff / $clock_ff_per_um}]
    }
    puts $stage_file [join [list net [$net getName] $clock $role [format %.1f $length] [format %.2f $wire_ff]] \t]
    incr nets
}

close $stage_file
puts "clock_branch_trace: $nets clock nets and $source stages of [expr {[llength $sinks] / 2}] sinks in $::env(TRACE_STAGES)"
