# ============================================================
# clock_mux_pins.tcl  Data pins beside a clock, and their constants
# ============================================================

# The timer warns of data pins that meet a clock in a cell without a
# clock gating check. Each such pin must be driven from a port that every
# sign-off mode holds by case analysis, so that no mode has a live gate.

read_db $::env(DB)
set block [ord::get_db_block]
set failures 0

# Clock nets: from the clock ports through every cell that is not a
# register, clock gate or macro
set clock_nets [dict create]
set queue {}
foreach port {clk_core clk_mem clk_scan} {
    set net [[$block findBTerm $port] getNet]
    dict set clock_nets [$net getName] 1
    lappend queue $net
}
set cells {}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master getType] eq "BLOCK"} continue
        if {$inst ni $cells} { lappend cells $inst }
        foreach output [$inst getITerms] {
            set out_net [$output getNet]
            if {[$output isOutputSignal] && $out_net ne "NULL" && ![dict exists $clock_nets [$out_net getName]]} {
                dict set clock_nets [$out_net getName] 1
                lappend queue $out_net
            }
        }
    }
}

# The port behind a data pin, through buffers and inverters
proc source_port {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} { return [[lindex $ports 0] getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set modes {}
foreach sdc [split $::env(MODE_SDCS)] {
    set channel [open $sdc]
    lappend modes $sdc [read $channel]
    close $channel
}

set found 0
foreach inst $cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
        incr found
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set port [source_port $net]
        if {$port eq ""} {
            puts "FAIL $pin ([[$inst getMaster] getName]): driven by logic, not a port"
            incr failures
            continue
        }
        set values {}
        foreach {sdc text} $modes {
            if {[regexp "set_case_analysis\\s+(\[01\])\\s+\\\[get_ports\\s+$port\\\]" $text -> value]} {
                lappend values "[file rootname [file tail $sdc]] $value"
            } else {
                puts "FAIL $pin: port $port is not held by case analysis in $sdc"
                incr failures
            }
        }
        puts "pin $pin ([[$inst getMaster] getName]) from port $port, held at: [join $values {, }]"
    }
}
puts "clock_mux_pins: [llength $cells] cells on the clock nets, $found data pins beside a clock"
if {$found == 0} {
    puts "FAIL no data pin found; the timer warns of two"
    incr failures
}
if {$failures > 0} { error "clock_mux_pins: $failures failures" }
