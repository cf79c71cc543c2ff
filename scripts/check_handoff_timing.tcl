# ============================================================
# check_handoff_timing.tcl  Hand-off constraints against sign-off slack
# ============================================================

package require json

set design      $::env(DESIGN)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir    $::env(WORK_DIR)
set platform    $::env(PLATFORM_DIR)
set sram_dir    $::env(SRAM_DIR)

# Slack tolerance
# The hand-off files carry sign-off's derates, uncertainties and loads,
# and each corner's SPEF is sign-off's extraction of that corner, so the
# worst slack should agree to the rounding of the arrivals written into
# the budgets (1 fs). 5 ps allows for rounding and stays well below what a
# lost or shifted budget on a limiting path would change.
set tolerance 0.005

set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set macros $::env(SRAM_MACROS)

set failures 0
proc fail {key message} {
    puts "FAIL $key: $message"
    incr ::failures
}

proc finish {} {
    if {$::failures} {
        puts "check_handoff_timing: $::failures failures"
        exit 1
    }
    puts "check_handoff_timing: every mode and corner is constrained and within $::tolerance ns of sign-off"
    exit 0
}

# ------------------------------------------------------------
# Sign-off figures of this layout
# ------------------------------------------------------------

set report_path $::env(SIGNOFF_REPORT)
if {[catch {
    set channel [open $report_path]
    set report [json::json2dict [read $channel]]
    close $channel
} message]} {
    fail signoff "cannot read $report_path: $message"
    finish
}

# The figures count only for the layout that was handed off
set def_hash [lindex [exec sha256sum $::env(FINAL_DEF)] 0]
# An ECO's report also names the start layout, so the DEF goes by its path.
set judged ""
if {[dict exists $report inputs]} {
    dict for {path hash} [dict get $report inputs] {
        if {[file normalize $path] eq [file normalize $::env(FINAL_DEF)]} {
            set judged $hash
        }
    }
}
if {$judged eq ""} {
    fail signoff "the sign-off report names no DEF among its inputs"
} elseif {$judged ne $def_hash} {
    fail signoff "the sign-off report judged another layout than [file tail $::env(FINAL_DEF)]"
}
set figures [expr {[dict exists $report figures] ? [dict get $report figures] : {}}]

# ------------------------------------------------------------
# One fresh timing session for each mode and corner
# ------------------------------------------------------------

# Clock ports of every mode, from the hand-off files
proc clock_ports {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    lmap {match port} [regexp -all -inline -line {^create_clock .*\[get_ports \{([^\}]+)\}\]\s*$} $text] {set port}
}

set overrides      [expr {[info exists ::env(SDC_OVERRIDES)] ? $::env(SDC_OVERRIDES) : {}}]
set spef_overrides [expr {[info exists ::env(SPEF_OVERRIDES)] ? $::env(SPEF_OVERRIDES) : {}}]
set rows {}
foreach case $::env(CASES) {
    lassign [split $case :] mode corner
    set key $mode/$corner
    set sdc [expr {[dict exists $overrides $case] ? [dict get $overrides $case] : "$handoff_dir/${design}_${mode}_$corner.sdc"}]
    set spef [expr {[dict exists $spef_overrides $case] ? [dict get $spef_overrides $case] : "$handoff_dir/${design}_$corner.spef"}]
    set missing 0
    foreach path [list $sdc $spef $handoff_dir/$design.v] {
        if {![file readable $path]} {
            fail $key "cannot read $path"
            set missing 1
        }
    }
    if {$missing} {
        continue
    }

    lassign [dict get $corner_libs $corner] cell_lib macro_corner
    set libraries [list $platform/lib/$cell_lib.lib]
    foreach macro $macros {
        lappend libraries $sram_dir/lib/${macro}_$macro_corner.lib
    }

    set log $work_dir/sta_${mode}_$corner.log
    set session [list env LIBERTY_FILES=$libraries NETLIST=$handoff_dir/$design.v DESIGN=$design SPEF=$spef SDC=$sdc \
        timeout 1200 sta -no_splash -exit [file join [file dirname [info script]] check_handoff_sta.tcl]]
    set status [catch {exec {*}$session > $log 2>@1} message]
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    if {$status || ![llength [lsearch -all -exact $lines "fact end"]]} {
        fail $key "the timing session did not finish ([lindex [split $message \n] 0]), see $log"
        continue
    }

    # Messages of the tool
    # Any warning fails, a name that matches nothing above all.
    foreach line $lines {
        if {[regexp -nocase {^(warning|error)} $line]} {
            fail $key "the session reported: [string range $line 0 150]"
        }
    }

    # Facts of the session
    set worst {}
    set undelayed {}
    set timed {}
    set sources {}
    set unclocked 0
    set spare_flops {}
    foreach line $lines {
        if {![regexp {^fact (\S+) ?(.*)$} $line -> kind rest]} {
            continue
        }
        switch -- $kind {
            worst { dict set worst [lindex $rest 0] [lindex $rest 1] }
            check {
                set flag [lindex $rest 0]
                set text [lrange $rest 1 end]
                if {$flag eq "no_input_delay"} {
                    if {![string match Warning* $text]} {
                        lappend undelayed $text
                    }
                } elseif {$flag eq "no_clock" && [regexp {^Warning: There are (\d+) unclocked} $text -> unclocked]} {
                    continue
                } elseif {$flag eq "no_clock" && [string match spare_*_dfrbpq_1_*/CLK $text]} {
                    # Spare flops have their clock tied low; make check-spares
                    # holds them so.
                    lappend spare_flops $text
                } else {
                    fail $key "check_setup -$flag: $text"
                }
            }
            timed_from { dict set timed [lindex $rest 0] [lindex $rest 1] }
            clock_source { lappend sources [lindex $rest 0] }
            parasitics {
                if {$rest eq "unread"} {
                    fail $key "report_parasitic_annotation could not be read"
                } elseif {[lindex $rest 3] != 0} {
                    fail $key "[lindex $rest 3] drivers are partly without parasitics"
                }
            }
            driver_loaded { fail $key "driver [lindex $rest 1] has [lindex $rest 2] loads and no parasitics" }
            driver_unknown { fail $key "unannotated driver [lindex $rest 1] not found in the netlist" }
        }
    }

    if {$unclocked != [llength $spare_flops]} {
        fail $key "$unclocked unclocked register pins, of which [llength $spare_flops] are spare flops"
    } elseif {$unclocked > 0} {
        puts "$key: $unclocked spare flops unclocked, their clocks tied low"
    }

    # Inputs without an input delay
    # Only a clock port of another mode may go without one, where its
    # clock is not defined and no timed path starts at it.
    set other_clocks {}
    foreach other [glob -nocomplain $handoff_dir/${design}_*_$corner.sdc] {
        lappend other_clocks {*}[clock_ports $other]
    }
    foreach port $undelayed {
        if {$port in $other_clocks && $port ni $sources && [dict exists $timed $port] && ![dict get $timed $port]} {
            puts "$key: $port has no input delay, as a clock port of another mode that starts no timed path here"
        } else {
            fail $key "input $port has no input delay"
        }
    }

    # Worst slack against sign-off
    set row [list $mode $corner]
    foreach {side figure} {setup setup_slack hold hold_slack} {
        set name ${figure}_${mode}_[dict get $corner_names $corner]_ns
        set own [expr {[dict exists $worst $side] ? [dict get $worst $side] : ""}]
        set theirs [expr {[dict exists $figures $name] ? [dict get $figures $name] : ""}]
        if {$own eq "" || ![string is double -strict $own]} {
            fail $key "no worst $side slack from the session"
        }
        if {$theirs eq "" || ![string is double -strict $theirs]} {
            fail $key "the sign-off report has no figure $name"
        }
        if {![string is double -strict $own] || ![string is double -strict $theirs]} {
            lappend row - - -
            continue
        }
        set gap [expr {$own - $theirs}]
        lappend row $own $theirs $gap
        if {abs($gap) > $tolerance} {
            fail $key [format "worst %s slack %.4f ns, sign-off %.4f ns, %+.4f ns apart" $side $own $theirs $gap]
        }
    }
    lappend rows $row
}

puts ""
puts [format "%-6s %-5s %10s %10s %9s %10s %10s %9s" mode corner setup signoff gap hold signoff gap]
foreach row $rows {
    lassign $row mode corner
    set values {}
    foreach {own theirs gap} [lrange $row 2 end] {
        if {[string is double -strict $gap]} {
            lappend values [format %.6f $own] [format %.6f $theirs] [format %+.6f $gap]
        } else {
            lappend values $own $theirs $gap
        }
    }
    puts [format "%-6s %-5s %10s %10s %9s %10s %10s %9s" $mode $corner {*}$values]
}
finish
