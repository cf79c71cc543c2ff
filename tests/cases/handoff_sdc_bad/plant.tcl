# ============================================================
# plant.tcl  Lost budget, wrong parasitics and a missing figure
# ============================================================

set source $::env(HANDOFF_SDC)
set bad    $::env(BAD_SDC)
set port   rep0_awvalid

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set kept {}
set dropped 0
foreach line $lines {
    if {[string match "set_input_delay *\\\[get_ports \{$port\}\\\]" $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped != 2} {
    error "plant.tcl: expected the -min and -max input delay of $port in [file tail $source], found $dropped"
}

set channel [open $bad w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "planted: [file tail $bad] without the input delays of $port"

# Sign-off report without the func hold figure at the slow corner
set figure hold_slack_func_slow_1p08V_125C_ns
set channel [open $::env(SIGNOFF_REPORT)]
set text [read $channel]
close $channel
if {![regsub -all "\"$figure\": \[-0-9.e\]+,\\s*" $text {} text]} {
    error "plant.tcl: no figure $figure in [file tail $::env(SIGNOFF_REPORT)]"
}
set channel [open $::env(BAD_REPORT) w]
puts -nonewline $channel $text
close $channel
puts "planted: [file tail $::env(BAD_REPORT)] without $figure"
