# ============================================================
# check_handoff_sta.tcl  One mode and corner from hand-off views
# ============================================================

# Views of one corner
foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

proc fact {args} {
    puts "fact [join $args { }]"
}

# ------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------

fact worst setup [format %.6f [worst_slack -max]]
fact worst hold  [format %.6f [worst_slack -min]]

# ------------------------------------------------------------
# Constraint coverage
# ------------------------------------------------------------

# Each class of check_setup on its own, with the names it lists
set undelayed {}
foreach flag {no_input_delay no_output_delay unconstrained_endpoints no_clock multiple_clock loops generated_clocks} {
    with_output_to_variable report [list check_setup -verbose -$flag]
    foreach line [split $report \n] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        fact check $flag $line
        if {$flag eq "no_input_delay" && ![string match Warning* $line]} {
            lappend undelayed $line
        }
    }
}

# Constrained paths from each input without an input delay
foreach name $undelayed {
    with_output_to_variable report [list report_checks -from [get_ports $name] -path_delay min_max -format end]
    fact timed_from $name [expr {[string first "No paths found" $report] < 0}]
}

# Clocks defined on ports
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        fact clock_source [get_full_name $source]
    }
}

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------

# A driver without parasitics counts only where its net has no load
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    fact parasitics unread
} else {
    fact parasitics unannotated $unannotated partial $partial
}
set section ""
foreach line [split $report \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
        set section [expr {$partly eq "" ? "unannotated" : "partial"}]
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
        continue
    }
    if {[llength [get_ports -quiet $name]]} {
        set nets [get_nets -quiet $name]
    } else {
        set nets [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {![llength $nets]} {
        fact driver_unknown $section $name
        continue
    }
    set loads 0
    foreach net $nets {
        incr loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$loads > 0} {
        fact driver_loaded $section $name $loads
    }
}

fact end
