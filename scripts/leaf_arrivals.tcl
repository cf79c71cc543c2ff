# ============================================================
# leaf_arrivals.tcl  Latest clock arrival of each tree leaf
# ============================================================

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set macros   $::env(SRAM_MACROS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set ns [expr {1e-9 / [sta::unit_scale time]}]

# Arrivals need the timing graph, which a first report builds.
report_worst_slack -max

# Each leaf net of the clock trees: its register sinks and their latest
# arrival at the slow corner
set sinks [dict create]
set latest [dict create]
foreach pin [get_pins -quiet -hierarchical * -filter "is_register_clock == 1"] {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![regexp {_leaf_[0-9]+$} $net]} continue
    set arrival [expr {[get_property $pin arrival_max_rise] / $ns}]
    dict incr sinks $net
    if {![dict exists $latest $net] || $arrival > [dict get $latest $net]} { dict set latest $net $arrival }
}
set channel [open $::env(ARRIVALS) w]
puts $channel "# Written by scripts/leaf_arrivals.tcl from $::env(DEF): leaf net, register sinks, latest arrival (ns)"
foreach net [lsort -dictionary [dict keys $sinks]] {
    puts $channel [format "%s %d %.4f" $net [dict get $sinks $net] [dict get $latest $net]]
}
close $channel
puts "leaf_arrivals: [dict size $sinks] leaves"
