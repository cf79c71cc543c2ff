# ============================================================
# eco_picture.tcl  New and spare cells, new wires of a final DEF
# ============================================================

# Highlights are drawn only with the GUI running. Run the script as
# 'openroad -gui -exit' with QT_QPA_PLATFORM=offscreen: without -exit an
# error leaves the GUI waiting and the make call never ends.

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

if {![gui::enabled]} { error "eco_picture.tcl: run in openroad -gui -exit, since highlights need the GUI" }

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set new_patterns   $::env(NEW_CELLS)
set spare_patterns [expr {[info exists ::env(SPARE_CELLS)] ? $::env(SPARE_CELLS) : "spare_*"}]

# ------------------------------------------------------------
# Display
# ------------------------------------------------------------

# Cells only, so that the highlights are not buried under the wiring
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Highlight selected" visible true

# ------------------------------------------------------------
# Highlights
# ------------------------------------------------------------

# Group 1 draws yellow, group 4 red and group 2 the new wires. A spare
# that the patch uses is drawn as new only.
set new_colour   [expr {[info exists ::env(NEW_COLOUR)] ? $::env(NEW_COLOUR) : 1}]
set spare_colour 4
set net_colour   2
set spares 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set spare 0
    foreach pattern $spare_patterns {
        if {[string match $pattern $name]} { set spare 1 }
    }
    foreach pattern $new_patterns {
        if {[string match $pattern $name]} { set spare 0 }
    }
    if {$spare} {
        select -name $name -type Inst -highlight $spare_colour
        incr spares
    }
}
if {$spares == 0} { error "eco_picture.tcl: no spare cell outside the new cells matches $spare_patterns" }
foreach pattern $new_patterns {
    if {[select -name $pattern -type Inst -highlight $new_colour] == 0} {
        error "eco_picture.tcl: new cell pattern $pattern matches no instance"
    }
}
if {[info exists ::env(NEW_NETS)] && $::env(NEW_NETS) ne ""} {
    set channel [open $::env(NEW_NETS)]
    foreach name [split [string trim [read $channel]] \n] {
        if {[select -name $name -type Net -highlight $net_colour] == 0} {
            error "eco_picture.tcl: new net $name matches no net"
        }
    }
    close $channel
}

# ------------------------------------------------------------
# Region of the new cells
# ------------------------------------------------------------

# ECO_AREA gives the region in microns. Without it, the region is the box
# round the new cells, 40 um wider on every side.
if {[info exists ::env(ECO_AREA)] && $::env(ECO_AREA) ne ""} {
    set area $::env(ECO_AREA)
} else {
    set margin 40.0
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set new 0
        foreach pattern $new_patterns {
            if {[string match $pattern $name]} { set new 1 }
        }
        if {!$new} { continue }
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
        set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
        set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
        set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
    }
    if {$x0 == Inf} { error "eco_picture.tcl: no instance name fits $new_patterns" }
    set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
save_image -area $area -width 900 $::env(ECO_PNG)
puts [format "eco picture: %s, area %.1f %.1f %.1f %.1f um" $::env(ECO_PNG) {*}$area]

# ------------------------------------------------------------
# Whole die with the clusters named
# ------------------------------------------------------------

# Standard cells are hidden here, so that only the highlighted ones and
# the macros show. Each cluster is named at the mean of its cells.
gui::set_display_controls "Instances/StdCells/*" visible false
array set sum_x {}
array set sum_y {}
array set count {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_.+?_\d+)_} [$inst getName] -> cluster]} { continue }
    lassign [$inst getLocation] x y
    if {![info exists count($cluster)]} {
        set sum_x($cluster) 0.0
        set sum_y($cluster) 0.0
        set count($cluster) 0
    }
    set sum_x($cluster) [expr {$sum_x($cluster) + $x}]
    set sum_y($cluster) [expr {$sum_y($cluster) + $y}]
    incr count($cluster)
}
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
foreach cluster [lsort [array names count]] {
    set x [expr {$sum_x($cluster) / $count($cluster) / $dbu}]
    set y [expr {$sum_y($cluster) / $count($cluster) / $dbu}]
    set text [regsub {^spare_} $cluster {}]
    if {$x < $middle} {
        gui::add_label [expr {$x + 20}] $y $text "left center"
    } else {
        gui::add_label [expr {$x - 20}] $y $text "right center"
    }
}

save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -width 700 $::env(ECO_THUMBNAIL_PNG)
puts "eco thumbnail: $::env(ECO_THUMBNAIL_PNG), [array size count] clusters"
