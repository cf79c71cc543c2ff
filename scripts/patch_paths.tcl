# ============================================================
# patch_paths.tcl  Worst paths through the cells of a patch
# ============================================================

# Times the final layout at one corner with that corner's extraction and
# a mode's constraints, and reports the worst setup and hold path through
# any pin of the listed cells (the used spares of a metal-only ECO), one
# line each, with the full paths in the log.
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set corner   $::env(CORNER)
set macros   $::env(SRAM_MACROS)

set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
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
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set channel [open $::env(CELLS)]
set cells [split [string trim [read $channel]] \n]
close $channel
set pins {}
foreach cell $cells {
    set found [get_pins -quiet $cell/*]
    if {[llength $found] == 0} { error "patch_paths.tcl: no cell $cell" }
    foreach pin $found {
        if {[get_property $pin direction] eq "output"} { lappend pins $pin }
    }
}

# The flops' own D pins count too, since a path that ends at a new
# register passes no output pin of the patch.
set ends {}
foreach cell $cells {
    foreach pin [get_pins -quiet $cell/D] {
        lappend ends $pin
    }
}

# report_checks writes each worst path to a file, whose startpoint,
# endpoint and slack lines are read back.
proc worst_path {file args} {
    report_checks {*}$args -format full_clock_expanded -digits 3 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]
            || ![regexp {\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "patch_paths.tcl: no path read from $file"
    }
    return [list $slack $start $end]
}

set out $::env(OUT_DIR)
foreach delay {max min} {
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    set through [worst_path $out/${kind}_through.rpt -path_delay $delay -through $pins]
    set into [worst_path $out/${kind}_into.rpt -path_delay $delay -to $ends]
    set worst [expr {[lindex $through 0] <= [lindex $into 0] ? $through : $into}]
    lassign $worst slack start end
    puts [format "patch %s %s %s: %.3f ns, %s to %s" $kind $::env(MODE) $corner $slack $start $end]
}
