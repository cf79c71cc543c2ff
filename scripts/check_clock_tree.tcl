# ============================================================
# check_clock_tree.tcl  Insertion delay, skew and clock slew
# ============================================================

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set corner   $::env(CORNER)
set sdc      $::env(SDC)
set macros   $::env(SRAM_MACROS)

set failures 0
proc fail {key message} {
    puts "FAIL $key: $message"
    incr ::failures
}

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------

set insertion_limit 2.7
set skew_limit      0.6
set domains {
    core {clk_core clk_cfg}
    mem  {clk_mem}
}

# ------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------

set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cell_lib macro_corner

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/$cell_lib.lib
foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
    read_liberty $sram_dir/lib/${macro}_$macro_corner.lib
}
read_def $::env(DEF)
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    fail parasitics "no SPEF beside the DEF, so the clock wires are not timed"
}

# get_property gives times in the user unit, which the cell library sets.
set ns [expr {1e-9 / [sta::unit_scale time]}]

# ------------------------------------------------------------
# Insertion delay and skew, slow corner, func mode
# ------------------------------------------------------------

proc clock_pins {} {
    set pins [get_pins -quiet -hierarchical * -filter "is_register_clock == 1"]
    foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "name =~ CLK*"] {
            lappend pins $pin
        }
    }
    return $pins
}

if {$corner eq "slow" && [string match *func* $sdc]} {
    set arrivals [dict create]
    foreach pin [clock_pins] {
        foreach clock [get_property $pin clocks] {
            set name [get_property $clock name]
            foreach {domain names} $domains {
                if {$name in $names} {
                    set arrival [expr {[get_property $pin arrival_max_rise] / $ns}]
                    dict lappend arrivals $domain [list $arrival [get_full_name $pin]]
                }
            }
        }
    }
    foreach {domain names} $domains {
        if {![dict exists $arrivals $domain]} {
            fail clock_tree "domain $domain reaches no register"
            continue
        }
        set sorted [lsort -real -index 0 [dict get $arrivals $domain]]
        lassign [lindex $sorted 0] earliest first_pin
        lassign [lindex $sorted end] latest last_pin
        set skew [expr {$latest - $earliest}]
        puts [format "domain %-5s %6d clock pins  insertion %.3f ns  skew %.3f ns" \
            $domain [llength $sorted] $latest $skew]
        puts "    earliest $first_pin, latest $last_pin"
        if {$latest > $insertion_limit} {
            fail insertion "$domain [format %.3f $latest] ns at $last_pin, limit $insertion_limit ns"
        }
        if {$skew > $skew_limit} {
            fail skew "$domain [format %.3f $skew] ns between $first_pin and $last_pin, limit $skew_limit ns"
        }
    }
}

# ------------------------------------------------------------
# Clock-path slew, every corner and mode
# ------------------------------------------------------------

# A limit of set_max_transition -clock_path in the constraints, which the
# SDC sources, holds at every pin of the tree: buffers, gates, muxes and
# clock pins.
set slew_limit {}
foreach file [concat [list $sdc] [glob constraints/*.sdc]] {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_max_transition\s+.*-clock_path\s+([0-9.]+)} $line -> value]
                || [regexp {^\s*set_max_transition\s+([0-9.]+)\s+.*-clock_path} $line -> value]} {
            lappend slew_limit $value
        }
    }
    close $channel
}

if {[llength $slew_limit]} {
    set limit [tcl::mathfunc::min {*}$slew_limit]
    set worst 0.0
    set worst_pin ""
    set over 0
    set tree_pins [get_pins -quiet -hierarchical * -filter "is_clock == 1"]
    foreach pin $tree_pins {
        foreach transition {slew_max_rise slew_max_fall} {
            set slew [expr {[get_property $pin $transition] / $ns}]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $limit} { incr over }
        }
    }
    puts [format "clock slew %s %s: %d pins, worst %.3f ns at %s, limit %.3f ns" \
        [file tail $sdc] $corner [llength $tree_pins] $worst $worst_pin $limit]
    if {$over} {
        fail slew "[file tail $sdc] $corner: $over pin edges over $limit ns, worst [format %.3f $worst] ns at $worst_pin"
    }
} else {
    puts "clock slew [file tail $sdc] $corner: the constraints set no clock-path slew limit"
}

if {$failures} {
    puts "check_clock_tree: $failures failures"
    exit 1
}
puts "check_clock_tree: [file tail $sdc] $corner meets the targets"
