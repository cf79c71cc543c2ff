# ============================================================
# check_handoff_spef.tcl  Hand-off SPEF against sign-off's extraction
# ============================================================

# Limits
# Both files come from one extraction of one layout with one scale
# factor, so they should agree to the printed digits. The limits allow
# for rounding only.
set total_limit 0.001
set net_limit   0.01
set net_floor   0.0005

set failures 0
proc fail {key message} {
    puts "FAIL $key: $message"
    incr ::failures
}

# {unit {net total}} of a SPEF file, totals in pF
proc read_spef_totals {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $text -> scale unit]} {
        error "no *C_UNIT line"
    }
    set unit [expr {$scale * ($unit eq "FF" ? 0.001 : 1.0)}]
    set names {}
    set map_start [string first "\n*NAME_MAP" $text]
    set map_end   [string first "\n*PORTS" $text]
    if {$map_end < 0} {
        set map_end [string first "\n*D_NET" $text]
    }
    if {$map_start >= 0} {
        foreach {match index name} [regexp -all -inline -line {^(\*\d+)\s+(\S+)$} \
                [string range $text $map_start $map_end]] {
            dict set names $index $name
        }
    }
    set totals {}
    foreach {match net total} [regexp -all -inline -line {^\*D_NET\s+(\S+)\s+(\S+)} $text] {
        if {[dict exists $names $net]} {
            set net [dict get $names $net]
        }
        dict set totals $net [expr {$total * $unit}]
    }
    if {![dict size $totals]} {
        error "no *D_NET section"
    }
    return $totals
}

foreach {corner ours theirs} $::env(SPEF_PAIRS) {
    foreach path [list $ours $theirs] {
        if {![file readable $path]} {
            fail $corner "cannot read $path"
        }
    }
    if {![file readable $ours] || ![file readable $theirs]} {
        continue
    }
    if {[catch {set own [read_spef_totals $ours]} message]} {
        fail $corner "[file tail $ours]: $message"
        continue
    }
    if {[catch {set signoff [read_spef_totals $theirs]} message]} {
        fail $corner "[file tail $theirs]: $message"
        continue
    }

    # Nets in one file only
    set missing [lmap net [dict keys $signoff] {if {[dict exists $own $net]} continue; set net}]
    set extra   [lmap net [dict keys $own] {if {[dict exists $signoff $net]} continue; set net}]
    if {[llength $missing]} {
        fail $corner "[llength $missing] nets of sign-off's SPEF are missing, such as [lrange $missing 0 2]"
    }
    if {[llength $extra]} {
        fail $corner "[llength $extra] nets are not in sign-off's SPEF, such as [lrange $extra 0 2]"
    }

    # Total and per-net capacitance
    set own_total 0.0
    set signoff_total 0.0
    set worst_net "-"
    set worst_gap 0.0
    set over 0
    dict for {net value} $signoff {
        if {![dict exists $own $net]} {
            continue
        }
        set mine [dict get $own $net]
        set own_total     [expr {$own_total + $mine}]
        set signoff_total [expr {$signoff_total + $value}]
        set gap [expr {abs($mine - $value)}]
        if {$gap > $net_floor && $gap > $net_limit * $value} {
            incr over
        }
        if {$gap > $worst_gap} {
            set worst_gap $gap
            set worst_net $net
        }
    }
    set total_gap [expr {($own_total - $signoff_total) / $signoff_total}]
    puts [format "%-5s %6d nets, total %.4f pF against %.4f pF (%+.4f%%), largest net gap %.6f pF (%s)" \
        $corner [dict size $own] $own_total $signoff_total [expr {100 * $total_gap}] $worst_gap $worst_net]
    if {abs($total_gap) > $total_limit} {
        fail $corner [format "total capacitance %+.3f%% off sign-off's" [expr {100 * $total_gap}]]
    }
    if {$over} {
        fail $corner "$over nets differ by more than [expr {100 * $net_limit}]% and [expr {1000 * $net_floor}] fF"
    }

    # A few nets by name
    set largest [lindex [lsort -real -decreasing -stride 2 -index 1 $signoff] 0]
    foreach net [list {*}$::env(SPEF_NETS) $largest] {
        if {![dict exists $own $net] || ![dict exists $signoff $net]} {
            fail $corner "net $net is not in both files"
            continue
        }
        puts [format "      %-40s %.6f pF against %.6f pF" $net [dict get $own $net] [dict get $signoff $net]]
    }
}

if {$failures} {
    puts "check_handoff_spef: $failures failures"
    exit 1
}
puts "check_handoff_spef: every corner's SPEF matches sign-off's extraction"
