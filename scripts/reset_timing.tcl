# ============================================================
# reset_timing.tcl  Recovery and removal of every reset tree
# ============================================================

set mode   $::env(MODE)
set corner $::env(CORNER)
set sdc    $::env(SDC)
set spef   $::env(SPEF)
set table  $::env(TABLE)

set failures 0
proc fail {key message} {
    puts "FAIL $key: $message"
    incr ::failures
}

# ------------------------------------------------------------
# Domains and their release
# ------------------------------------------------------------

# In func each tree starts at a synchronizer's last stage. In shift the
# synchronizers are bypassed, and every tree starts at its reset port under
# the mode's written bound of one scan period, without removal.
set domains {
    core {clocks {clk_core clk_cfg} port rst_core_n}
    mem  {clocks {clk_mem}          port rst_mem_n}
}
set releases {
    func  synchronizer
    shift port
}
if {![dict exists $releases $mode]} {
    puts "FAIL mode: no release rule for mode $mode"
    exit 1
}
set release [dict get $releases $mode]

set synchronizer_pattern {*.rst_stage[12]*}
set last_stage_pattern   {*.rst_stage2*}

# ------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------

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

set inputs [list $::env(ODB) $spef $sdc $::env(PLATFORM_DIR)/lib/$cell_lib.lib]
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

# Asynchronous pins
# Every register pin with a recovery check, less those that the netlist
# ties off.
set async_ports {}
set reset_pins {}
set tied {}
foreach instance [sta::network_leaf_instances] {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} continue
    set name [$cell name]
    if {![dict exists $async_ports $name]} {
        set ports {}
        foreach arcs [$cell timing_arc_sets] {
            if {[$arcs role] eq "recovery"} { lappend ports [[$arcs to] bus_name] }
        }
        dict set async_ports $name [lsort -unique $ports]
    }
    foreach port [dict get $async_ports $name] {
        set pin [$instance find_pin $port]
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            dict set tied [get_full_name $pin] 1
        } else {
            lappend reset_pins $pin
        }
    }
}
puts "reset pins: [llength $reset_pins], tied off: [dict size $tied]"
if {![llength $reset_pins]} {
    puts "FAIL pins: no register has an asynchronous pin"
    exit 1
}

# Parasitics and constraints
# The SPEF is read again after the SDC, because the clock arrivals that the
# port budgets ask for leave each net's reduced model in place.
proc read_parasitics {spef} {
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

# Parasitics read
# Only drivers without a load may lack parasitics (the unused SRAM outputs).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "FAIL parasitics: cannot read the annotation report"
    exit 1
}
set loaded_unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        fail parasitics "cannot find the unannotated driver $name"
        continue
    }
    set net [$pin net]
    if {$net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr loaded_unannotated
        if {$loaded_unannotated == 1} { fail parasitics "$name drives loads without parasitics" }
    }
}
puts "unannotated drivers: $unannotated, with loads: $loaded_unannotated"

# ------------------------------------------------------------
# Every tree pin, worst path each
# ------------------------------------------------------------

# The tree pins exclude the synchronizers' own flops, whose asynchronous
# inputs come from the ports and the crossing clears under the
# asynchronous-input bounds.
set tree_pins {}
set synchronizer_inputs 0
foreach pin $reset_pins {
    set name [get_full_name $pin]
    if {[string match $synchronizer_pattern $name]} {
        incr synchronizer_inputs
        continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        fail case "$name is held constant by the constraints"
        continue
    }
    lappend tree_pins $pin
}
puts "tree pins: [llength $tree_pins], synchronizer inputs: $synchronizer_inputs"

# Reads the timer's full report of one path per pin into
# {pin {start start_clock group launch launch_time capture capture_time bound slack}}.
proc timed_paths {side pins file} {
    sta::redirect_file_begin $file
    report_checks -path_delay $side -to $pins -endpoint_path_count 1 \
        -group_path_count 100000000 -format full -digits 4
    sta::redirect_file_end

    set paths {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Startpoint: (\S+)(.*)$} $line -> start rest]} {
            set path [dict create start $start start_clock {} launch {} capture {} bound {} pin {}]
            if {[regexp {clocked by (\S+)\)} $rest -> start_clock]} { dict set path start_clock $start_clock }
            set edges 0
        } elseif {[regexp {^\s+\(.*flip-flop clocked by (\S+)\)} $line -> start_clock]} {
            if {[dict get $path start_clock] eq ""} { dict set path start_clock $start_clock }
        } elseif {[regexp {^Path Group: (.*)$} $line -> group]} {
            dict set path group $group
        } elseif {[regexp {^\s+\S+\s+(\S+)\s+clock (\S+) \((rise|fall) edge\)} $line -> time clock]} {
            if {[incr edges] == 1} {
                dict set path launch $clock
                dict set path launch_time $time
            } else {
                dict set path capture $clock
                dict set path capture_time $time
            }
        } elseif {[regexp {^\s+(\S+)\s+\S+\s+(max_delay|min_delay)$} $line -> bound]} {
            dict set path bound $bound
        } elseif {[regexp {^\s+\S+\s+\S+ [\^v] (\S+) \(} $line -> pin]} {
            dict set path last $pin
        } elseif {[regexp {data arrival time} $line]} {
            if {[dict get $path pin] eq ""} { dict set path pin [dict get $path last] }
        } elseif {[regexp {^\s+(\S+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            dict set path slack $slack
            dict set paths [dict get $path pin] $path
        }
    }
    close $channel
    return $paths
}

set report_dir [file dirname $table]
set recovery [timed_paths max $tree_pins $report_dir/reset_recovery_${mode}_$corner.rpt]
set removal  [timed_paths min $tree_pins $report_dir/reset_removal_${mode}_$corner.rpt]
puts "recovery paths: [dict size $recovery], removal paths: [dict size $removal]"

# ------------------------------------------------------------
# Checks on each path
# ------------------------------------------------------------

proc period {clock} {
    get_property [get_clocks $clock] period
}

set reset_ports {}
foreach {domain settings} $domains {
    dict set reset_ports [dict get $settings port] $domain
}

proc domain_of {clock} {
    foreach {domain settings} $::domains {
        if {$clock in [dict get $settings clocks]} { return $domain }
    }
    return ""
}

# A rule is named at its first breach, and the rest are counted.
set faults {}
proc fault {key message} {
    if {![dict exists $::faults $key]} { fail $key $message }
    dict incr ::faults $key
}

proc keep_worst {domain source side path} {
    if {![dict exists $::worst $domain,$source $side]
        || [dict get $path slack] < [dict get $::worst $domain,$source $side slack]} {
        dict set ::worst $domain,$source $side $path
    }
}

set worst {}
set port_released {}
foreach pin $tree_pins {
    set name [get_full_name $pin]
    if {![dict exists $recovery $name]} {
        fault unconstrained "$name has no recovery path (false path, disabled arc or case analysis)"
        continue
    }
    set path [dict get $recovery $name]
    set start [dict get $path start]
    set period [period [dict get $path start_clock]]
    dict set path period $period

    # Released straight from a port
    # Registers whose next state equals their reset value at release may
    # leave reset asynchronously. The port's asynchronous-input bound of one
    # period then times them, and hold is waived at the port.
    if {[dict exists $reset_ports $start]} {
        set domain [dict get $reset_ports $start]
        dict lappend port_released $domain $name
        dict set path apart [dict get $path bound]
        if {[dict get $path bound] eq "" || abs([dict get $path bound] - $period) > 0.001} {
            fault exception "$name recovery is bounded by '[dict get $path bound]' from port $start, not one period ([format %.4f $period] ns)"
        }
        keep_worst $domain port recovery $path
        continue
    }
    if {$release eq "port"} {
        fault source "$name is released from $start, not from a reset port"
        continue
    }

    # Released by a synchronizer
    set domain [domain_of [dict get $path start_clock]]
    if {$domain eq "" || ![string match $last_stage_pattern $start]} {
        fault source "$name is released from $start, not from a synchronizer"
        continue
    }
    if {[dict get $path group] ne "asynchronous" || [dict get $path bound] ne ""} {
        fault exception "$name recovery is timed in group '[dict get $path group]' by [dict get $path bound] ns"
        continue
    }
    if {[domain_of [dict get $path capture]] ne $domain} {
        fault domain "$name is captured by [dict get $path capture], outside the $domain domain"
    }
    set apart [expr {[dict get $path capture_time] - [dict get $path launch_time]}]
    dict set path apart $apart
    if {abs($apart - $period) > 0.001} {
        fault cycles "$name recovery is timed over $apart ns from $start, not one period ([format %.4f $period] ns)"
    }
    keep_worst $domain synchronizer recovery $path

    if {![dict exists $removal $name]} {
        fault unconstrained "$name has no removal path"
        continue
    }
    set check [dict get $removal $name]
    if {[dict get $check group] ne "asynchronous" || [dict get $check bound] ne ""} {
        fault exception "$name removal is timed in group '[dict get $check group]' by [dict get $check bound] ns"
        continue
    }
    set apart [expr {[dict get $check capture_time] - [dict get $check launch_time]}]
    if {abs($apart) > 0.001} {
        fault cycles "$name removal is timed against an edge $apart ns from the release"
    }
    keep_worst $domain synchronizer removal $check
}
dict for {key count} $faults {
    if {$count > 1} { puts "FAIL $key: $count pins in all" }
}
dict for {domain names} $port_released {
    set listed [expr {[llength $names] <= 16 ? ", [join [lsort $names] {, }]" : ""}]
    puts "released from [dict get $domains $domain port]: [llength $names] pins$listed"
}

# ------------------------------------------------------------
# Table
# ------------------------------------------------------------

# Every domain needs both figures from its synchronizer in func and a
# recovery figure from its port in shift.
set needed [expr {$release eq "synchronizer" ? "synchronizer" : "port"}]
set rows {}
foreach {domain settings} $domains {
    foreach source {synchronizer port} {
        set key $domain,$source
        if {![dict exists $worst $key recovery]} {
            if {$source eq $needed} { fail missing "no recovery figure for the $domain domain from its $source" }
            continue
        }
        set late [dict get $worst $key recovery]
        if {$source eq "synchronizer"} {
            if {![dict exists $worst $key removal]} {
                fail missing "no removal figure for the $domain domain"
                continue
            }
            set early [dict get $worst $key removal]
            set removal_slack [dict get $early slack]
            set removal_path "[dict get $early start] -> [dict get $early pin]"
            set timed "from [dict get $late launch] at [dict get $late launch_time] to [dict get $late capture] at [dict get $late capture_time]"
        } else {
            set removal_slack unchecked
            set removal_path "hold waived at [dict get $settings port]"
            set timed "max_delay [dict get $late bound] from [dict get $late start]"
        }
        puts [format "confirm %-5s %-4s %-4s %-12s recovery %s, apart %.4f ns, period %.4f ns" \
            $mode $corner $domain $source $timed [dict get $late apart] [dict get $late period]]
        lappend rows [list $mode $corner $domain $source [dict get $late slack] $removal_slack \
            "[dict get $late start] -> [dict get $late pin]" $removal_path]
    }
}

set channel [open $table w]
puts $channel [join {mode corner domain source recovery removal recovery_path removal_path} \t]
foreach row $rows {
    puts $channel [join $row \t]
    puts [format "reset %-5s %-4s %-4s %-12s recovery %8s  removal %9s  %s | %s" {*}$row]
}
close $channel

# ------------------------------------------------------------
# Against the sign-off reports
# ------------------------------------------------------------

# The sign-off reports hold a few paths of each group, so their worst
# recovery and removal are compared with the worst here over every domain.
proc reported_worst {file word} {
    set found {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Endpoint: (\S+)} $line -> end]} {
            set checked 0
        } elseif {[string match "*library $word time*" $line]} {
            set checked 1
        } elseif {[regexp {^\s+(\S+)\s+slack \(} $line -> slack] && $checked} {
            if {$found eq "" || $slack < [lindex $found 0]} { set found [list $slack $end] }
        }
    }
    close $channel
    return $found
}

foreach {side word column} {setup recovery 4 hold removal 5} {
    set file $::env(SIGNOFF_TIMING)/$side.rpt
    if {![file readable $file]} {
        fail compare "$file is missing"
        continue
    }
    set here {}
    foreach row $rows {
        set slack [lindex $row $column]
        if {![string is double -strict $slack]} continue
        set end [lindex $row [expr {$column + 2}]]
        regexp { -> (.*)/[^/]+$} $end -> end
        if {$here eq "" || $slack < [lindex $here 0]} { set here [list $slack $end] }
    }
    set there [reported_worst $file $word]
    if {$there eq ""} {
        puts "compare $mode $corner $word: none in $side.rpt, here [expr {$here eq "" ? "none" : $here}]"
        continue
    }
    if {$here eq ""} {
        fail compare "$side.rpt has a $word path ([join $there { at }]) but none is timed here"
        continue
    }
    set difference [expr {[lindex $here 0] - [lindex $there 0]}]
    puts [format "compare %-5s %-4s %-8s sign-off %8s at %s, here %8s at %s, difference %.4f ns" \
        $mode $corner $word {*}$there {*}$here $difference]
    if {[lindex $here 1] eq [lindex $there 1] && abs($difference) > 0.005} {
        fail compare "the $word slack of [lindex $here 1] differs from sign-off's by $difference ns"
    }
}

if {$failures} {
    puts "reset_timing: $failures failures in mode $mode at corner $corner"
    exit 1
}
puts "reset_timing: every reset tree met its release rule in mode $mode at corner $corner"
