# ============================================================
# mode_sdc.tcl  Mode constraints of one corner for hand-off
# ============================================================

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set corner   $::env(CORNER)
set mode     $::env(MODE)

# Libraries of one corner
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cell_lib macro_corner
set macros $::env(SRAM_MACROS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
}
read_liberty $platform/lib/$cell_lib.lib
foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_$macro_corner.lib
}

# Routed block and its wires at this corner
read_def $::env(FINAL_DEF)
read_spef $::env(CORNER_SPEF)
set_operating_conditions -analysis_type on_chip_variation

# ------------------------------------------------------------
# Mean clock arrival at the registers
# ------------------------------------------------------------

# The sinks of a clock are the rising-edge registers that it reaches
# itself, so those of a generated clock are its own. SRAMs and registers
# whose outputs carry a clock (the divider) are left out, as the sign-off
# command leaves them out of the mean. Each register's arrival is taken
# midway between its early and late arrival, and the budget counts from
# the register nearest the mean of those, with that register's early
# arrival for -min delays and its late arrival for -max delays.
proc clock_arrival {clock} {
    set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
    if {[llength $falling]} {
        error "mode_sdc.tcl: $clock has [llength $falling] falling-edge registers, which the mean leaves out"
    }
    set sinks {}
    set objects {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory]} {
            continue
        }
        set clocked_outputs 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[llength [get_property $output clocks]]} {
                incr clocked_outputs
            }
        }
        if {$clocked_outputs} {
            continue
        }
        with_output_to_variable report [list report_arrival -digits 6 $pin]
        set pattern "\\([get_name [get_clocks $clock]] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
        if {![regexp $pattern $report -> early late]} {
            continue
        }
        dict set sinks [get_full_name $pin] [list $early $late]
        dict set objects [get_full_name $pin] $pin
    }
    if {![dict size $sinks]} {
        error "mode_sdc.tcl: $clock reaches no register"
    }

    set total 0.0
    dict for {name times} $sinks {
        set total [expr {$total + [tcl::mathop::+ {*}$times] / 2.0}]
    }
    set mean [expr {$total / [dict size $sinks]}]

    set ranked {}
    dict for {name times} $sinks {
        lappend ranked [list [expr {abs([tcl::mathop::+ {*}$times] / 2.0 - $mean)}] $name {*}$times]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name early late

    # A tool adds a generated clock's latency up to its own source pin to
    # every port delay on it, so the budget counts from there.
    set source_early 0.0
    set source_late  0.0
    if {[get_property [get_clocks $clock] is_generated]} {
        set source [lindex [get_property [get_clocks $clock] sources] 0]
        with_output_to_variable report [list report_arrival -digits 6 $source]
        if {![regexp $pattern $report -> source_early source_late]} {
            error "mode_sdc.tcl: no rising $clock arrival at its source [get_full_name $source]:\n$report"
        }
    }
    return [list sinks [dict size $sinks] mean $mean register $name pin [dict get $objects $name] \
        source [expr {($source_early + $source_late) / 2}] \
        early [expr {$early - $source_early}] late [expr {$late - $source_late}]]
}

# ------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------

# The committed constraints count every port budget from the mean arrival
# of its clock at the block's registers, through the sign-off command's
# helper. Here the helper is left out, and each budget refers to the
# register nearest the mean as measured above. Those references are
# replaced by the arrival as a number once the file is written.
set chosen {}
set references {}
proc at_mean_arrival {clock} {
    global chosen references
    foreach other [all_clocks] {
        if {![get_property $other is_virtual]} {
            set_propagated_clock $other
        }
    }
    if {![dict exists $chosen $clock]} {
        set arrival [clock_arrival $clock]
        dict set chosen $clock [dict get $arrival register]
        dict set references $clock [dict get $arrival pin]
    }
    return [list -clock $clock -reference_pin [dict get $references $clock]]
}

set channel [open $::env(MODE_SDC)]
set text    [read $channel]
close $channel
set helper_lines [regsub -all -line {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $text {} text]
if {[regexp -line {^\s*source\s} $text line]} {
    error "mode_sdc.tcl: the $mode constraints still source a file: $line"
}
set work_sdc $::env(WORK_DIR)/[file rootname [file tail $::env(HANDOFF_SDC)]]_input.sdc
set channel [open $work_sdc w]
puts -nonewline $channel $text
close $channel
source $work_sdc
puts "constraints: $mode, $helper_lines lines sourcing the sign-off helper left out, budgets on: [dict keys $chosen]"

foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# Set loads are timed only once the parasitics are read again
read_spef $::env(CORNER_SPEF)

# Arrivals with every constraint in place
set arrivals {}
foreach clock [dict keys $chosen] {
    set arrival [clock_arrival $clock]
    if {[dict get $arrival register] ne [dict get $chosen $clock]} {
        error "mode_sdc.tcl: the register nearest the mean of $clock moved from [dict get $chosen $clock] to [dict get $arrival register] once the constraints were read"
    }
    dict set arrivals $clock $arrival
    puts [format "arrival: %-8s %5d registers, mean %.4f, nearest %s (from the source %.4f, early %.4f, late %.4f)" \
        $clock {*}[lmap key {sinks mean register source early late} {dict get $arrival $key}]]
}

# ------------------------------------------------------------
# Hand-off file
# ------------------------------------------------------------

set written $::env(WORK_DIR)/[file rootname [file tail $::env(HANDOFF_SDC)]]_written.sdc
write_sdc -no_timestamp -digits 6 $written
set channel [open $written]
set lines [split [read $channel] \n]
close $channel

# Budgeted delays with the arrival as a number
# An input's data leaves the outside register when the clock reaches it,
# so its arrival is added. An output's is captured outside at that time,
# so its arrival comes off the output delay.
set body {}
set budgets 0
if {[string match "# Created by write_sdc" [lindex $lines 1]]} {
    set lines [lrange $lines 3 end]
}
foreach line $lines {
    if {[regexp {^current_design } $line]} {
        lappend body $line "set_operating_conditions -analysis_type on_chip_variation"
        continue
    }
    if {[regexp {^(set_(?:input|output)_delay) (\S+) (-clock \[get_clocks \{(\S+)\}\] .*) -reference_pin \[get_pins \{[^\}]+\}\](.*)$} \
            $line -> command delay before clock after]} {
        set rest "$before$after"
        if {![dict exists $arrivals $clock]} {
            error "mode_sdc.tcl: a budget on $clock, whose arrival was not measured: $line"
        }
        if {[regexp {\s-min\s} $rest] == [regexp {\s-max\s} $rest]} {
            error "mode_sdc.tcl: a budget for both -min and -max: $line"
        }
        set side [expr {[regexp {\s-max\s} $rest] ? "late" : "early"}]
        set arrival [dict get $arrivals $clock $side]
        set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        set line [format "%s %.6f %s" $command $delay $rest]
        incr budgets
    } elseif {[string match *-reference_pin* $line]} {
        error "mode_sdc.tcl: a budget line not understood: $line"
    }
    lappend body $line
}
if {!$budgets} {
    error "mode_sdc.tcl: no port budget found in the written constraints"
}

set corner_names {slow "slow corner, 1.08 V, 125 C" typ "typical corner, 1.20 V, 25 C" fast "fast corner, 1.32 V, -40 C"}
set channel [open $::env(HANDOFF_SDC) w]
puts $channel "# [string repeat = 60]"
puts $channel "# [file tail $::env(HANDOFF_SDC)]  [string totitle $mode] mode at the [dict get $corner_names $corner]"
puts $channel "# [string repeat = 60]"
puts $channel ""
puts $channel "# Port budgets count from the mean clock arrival at the block's registers"
puts $channel "# at this corner, taken at the register nearest the mean: early for -min"
puts $channel "# delays, late for -max. That arrival is added to each budgeted input delay"
puts $channel "# and taken off each budgeted output delay. It counts from the clock's own"
puts $channel "# source, so a generated clock's latency up to its source (the source"
puts $channel "# column) is left to the timing tool, which adds it to every port delay."
puts $channel "#"
puts $channel [format "#   %-9s %8s %8s %8s %8s  %s" clock mean source early late register]
dict for {clock arrival} $arrivals {
    puts $channel [format "#   %-9s %8.4f %8.4f %8.4f %8.4f  %s" $clock \
        {*}[lmap key {mean source early late register} {dict get $arrival $key}]]
}
puts $channel ""
puts $channel [join $body \n]
close $channel
puts "written: [file tail $::env(HANDOFF_SDC)], $budgets budgeted delays"
