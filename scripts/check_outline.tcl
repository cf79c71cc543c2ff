# ============================================================
# check_outline.tcl  Outline and utilization of the final layout
# ============================================================

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set macros   $::env(SRAM_MACROS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set failures 0
proc fail {key message} {
    puts "FAIL $key: $message"
    incr ::failures
}
proc um {dbu} { ord::dbu_to_microns $dbu }

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------

set aspect_target      1.4
set utilization_target 0.53
set margin_least       7.56

# Release 1.5 starts at 62%
if {[info exists ::env(UTILIZATION_TARGET)] && $::env(UTILIZATION_TARGET) ne ""} {
    set utilization_target $::env(UTILIZATION_TARGET)
}

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set core_area   [expr {$core_width * $core_height}]
set aspect      [expr {$core_width / $core_height}]

if {abs($aspect - $aspect_target) > 0.01 * $aspect_target} {
    fail outline "core aspect [format %.3f $aspect], target $aspect_target"
}
foreach {side gap} [list \
        west  [um [expr {[$core xMin] - [$die xMin]}]] \
        south [um [expr {[$core yMin] - [$die yMin]}]] \
        east  [um [expr {[$die xMax] - [$core xMax]}]] \
        north [um [expr {[$die yMax] - [$core yMax]}]]] {
    if {$gap < $margin_least - 0.005} {
        fail outline "[format %.2f $gap] um between core and die on the $side side, least $margin_least um"
    }
}

# ------------------------------------------------------------
# Utilization at the start, from the synthesized netlist
# ------------------------------------------------------------

set db [ord::get_db]
set start_area 0.0
set channel [open $::env(SYNTH_NETLIST)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s} $line -> cell]} {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { fail utilization "no LEF for $cell"; continue }
        set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
close $channel
set start_utilization [expr {$start_area / $core_area}]
if {abs($start_utilization - $utilization_target) > 0.005} {
    fail utilization "start utilization [format %.3f $start_utilization], target $utilization_target"
}

# ------------------------------------------------------------
# Utilization of the final layout
# ------------------------------------------------------------

# Fill cells are left out; cells, taps and macros count.
set cell_count 0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
}
set final_utilization [expr {($cell_area + $macro_area) / $core_area}]

# ------------------------------------------------------------
# Figures
# ------------------------------------------------------------

puts "The outline and utilization figures of [file tail $::env(DEF)] are these."
puts [format "  %-28s %.2f x %.2f um" "die" $die_width $die_height]
puts [format "  %-28s %.2f x %.2f um" "core" $core_width $core_height]
puts [format "  %-28s %.3f" "core aspect" $aspect]
puts [format "  %-28s %.1f%%" "utilization at the start" [expr {100 * $start_utilization}]]
puts [format "  %-28s %d" "standard cells" $cell_count]
puts [format "  %-28s %.0f um2" "standard-cell area" $cell_area]
puts [format "  %-28s %.0f um2" "macro area" $macro_area]
puts [format "  %-28s %.1f%%" "final utilization" [expr {100 * $final_utilization}]]

if {$failures} {
    puts "check_outline: $failures failures"
    exit 1
}
puts "check_outline: outline and start utilization meet the targets"
