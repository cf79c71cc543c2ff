# ============================================================
# failing_paths.tcl  Setup paths that miss, grouped by class
# ============================================================

# Times a routed layout at one corner with its extracted parasitics and a
# mode's constraints, as the sign-off timing does, and sorts every endpoint
# whose worst setup or recovery path misses by the class of that path:
#   sram       launched at an SRAM macro's clock pin (clock-to-output)
#   vote_merge captured in the voter or the merge window, the one-cycle
#              loop from the queue heads through the address match to the
#              byte-lane select
#   crossing   between clk_core or clk_cfg and clk_mem, under the bound
#   reset      a recovery check, the reset release in one period
#   port       from an input port or to an output port
#   other      the rest
# The first class that matches wins, in the order port, reset, crossing,
# sram, vote_merge, other. It writes one line a class (count, worst slack)
# to TABLE and the worst path of each class in full to the log. With
# SLACK set, it lists paths below that slack instead of below 0; with LIST
# set, every such endpoint.

set mode   $::env(MODE)
set corner $::env(CORNER)
set sdc    $::env(SDC)
set spef   $::env(SPEF)
set table  $::env(TABLE)
set limit  [expr {[info exists ::env(SLACK)] ? $::env(SLACK) : 0.0}]

set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
}
if {![dict exists $corner_libs $corner]} {
    puts "FAIL corner: no libraries for corner $corner"
    exit 1
}
lassign [dict get $corner_libs $corner] cell_lib macro_corner

# With SPEF empty, wires are estimated as the layout tool estimates them
# between stages: ESTIMATE is placement or global_routing.
set inputs [list $::env(ODB) [expr {$spef eq "" ? $sdc : $spef}] $sdc $::env(PLATFORM_DIR)/lib/$cell_lib.lib]
foreach macro $::env(SRAM_MACROS) {
    lappend inputs $::env(SRAM_DIR)/lib/${macro}_$macro_corner.lib
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "FAIL input: $file is missing"
        exit 1
    }
}
foreach lib [lrange $inputs 3 end] {
    read_liberty $lib
}
read_db $::env(ODB)

proc read_parasitics {spef} {
    if {$spef eq ""} {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -$::env(ESTIMATE)
        return
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
read_parasitics $spef

set ::clock_tree_built 1
set here [pwd]
cd $::env(PROJECT_DIR)
source $sdc
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
read_parasitics $spef

puts "clk_core period: [get_property [get_clocks clk_core] period] ns"

# ------------------------------------------------------------
# Classes
# ------------------------------------------------------------

proc on_macro {pin} {
    if {[$pin is_top_level_port]} { return 0 }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    expr {[$master isBlock]}
}

proc clock_name {clock} {
    if {$clock in {"" NULL}} { return "" }
    return [get_property $clock name]
}

proc path_class {end} {
    set start [get_property $end startpoint]
    set stop  [get_property $end endpoint]
    set from  [clock_name [get_property $end startpoint_clock]]
    set to    [clock_name [get_property $end endpoint_clock]]
    if {[$start is_top_level_port] || [$stop is_top_level_port]} { return port }
    if {[get_property $stop lib_pin_name] in {RESET_B SET_B}} { return reset }
    set core {clk_core clk_cfg}
    if {($from in $core && $to eq "clk_mem") || ($from eq "clk_mem" && $to in $core)} { return crossing }
    if {[on_macro $start]} { return sram }
    if {[string match {u_window.*} [get_full_name $stop]] || [string match {u_voter.*} [get_full_name $stop]]} { return vote_merge }
    return other
}

set classes {port reset crossing sram vote_merge other}
foreach class $classes {
    set count($class) 0
    set worst($class) ""
    set example($class) ""
}

# With LIST set, every endpoint below the limit goes there too, one line
# each: class, slack, startpoint, endpoint.
set list_file [expr {[info exists ::env(LIST)] ? [open $::env(LIST) w] : ""}]

set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
foreach end $ends {
    set class [path_class $end]
    set slack [get_property $end slack]
    incr count($class)
    if {$worst($class) eq "" || $slack < $worst($class)} {
        set worst($class) $slack
        set example($class) $end
    }
    if {$list_file ne ""} {
        puts $list_file [join [list $class [format %.3f $slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
    }
}
if {$list_file ne ""} { close $list_file }

set out [open $table w]
puts $out [join {mode corner period_ns class endpoints worst_slack_ns worst_start worst_end} \t]
set period [get_property [get_clocks clk_core] period]
foreach class $classes {
    set line [list $mode $corner $period $class $count($class)]
    if {$count($class)} {
        set end $example($class)
        lappend line [format %.3f $worst($class)] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    } else {
        lappend line - - -
    }
    puts $out [join $line \t]
    puts [format "class %-10s endpoints %6d worst %s" $class $count($class) [lindex $line 5]]
}
close $out
puts "endpoints below $limit ns: [llength $ends]"

foreach class $classes {
    if {$count($class)} {
        puts "\nworst path of class $class"
        sta::report_path_end $example($class)
    }
}
