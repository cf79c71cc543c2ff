# ============================================================
# macros_1_5.tcl  SRAM placement of the smaller outline
# ============================================================

# The flow sources this file inside a procedure; the procedures below
# read the block as a global.
global block

set block [ord::get_db_block]
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy

# ------------------------------------------------------------
# Sizes
# ------------------------------------------------------------

set row     3.78
set halo    [expr {2 * $row}]
set channel 70.0

# The strip and the north band are sized at the start utilization, with
# a growth of 1.2 for the trees and repair. The registers are scan flops
# already, since the swap runs ahead of this script.
# Release 1.9 keeps release 1.5's outline and gives its 62% here.
if {[info exists ::env(MACRO_UTILIZATION)]} {
    set density [expr {$::env(MACRO_UTILIZATION) / 100.0}]
} else {
    set density [expr {$::env(CORE_UTILIZATION) / 100.0}]
}
set growth  1.2

proc snap {value pitch} {
    expr {floor($value / $pitch) * $pitch}
}

# ------------------------------------------------------------
# Macros and units by query
# ------------------------------------------------------------

proc macros_matching {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}

# Area of the cells whose names match
proc register_area {pattern} {
    set area 0.0
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            set master [$inst getMaster]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    return $area
}

set write_buffer [macros_matching u_wbuf_ram*]
set read_buffer  [macros_matching u_rbuf_ram*]
set tracker      [macros_matching u_trk_ram*]
if {[llength $write_buffer] != 3 || [llength $read_buffer] != 3 || [llength $tracker] != 2} {
    error "macros_1_5.tcl: expected 3 write buffer, 3 read buffer and 2 tracker macros"
}

set two_port [lindex $write_buffer 0]
set two_port_width  [ord::dbu_to_microns [[$two_port getMaster] getWidth]]
set two_port_height [ord::dbu_to_microns [[$two_port getMaster] getHeight]]
set one_port [lindex $tracker 0]
set one_port_width  [ord::dbu_to_microns [[$one_port getMaster] getWidth]]

# ------------------------------------------------------------
# Column and east strip
# ------------------------------------------------------------

# The netlist is flat, so a unit's cells by name are its registers, and
# its logic is left to the margin of the density.
set column_length [expr {3 * (2 * $two_port_height + $channel) + 2 * 2 * $halo}]

# The strip beside the column holds the memory manager, the encoder and
# the request crossing, sized at the layout's density and never narrower
# than 150 um.
set strip_cells [register_area {^u_(mem_mgr|ecc_enc|req_cdc)\.}]
set strip [expr {max(150.0, $growth * $strip_cells / $density / $column_length)}]

# The strip may not push the single-port macros so far west that the
# slot at the west edge loses its TopMetal1 strap of each supply (see
# below). Release 1.9's fill queue widens the strip past that in release
# 1.5's core, so the strip is held there and its cells spill west.
set strap_pitch 75.6
set strap_width 4.0
set strip_most [expr {$core_ux - $core_lx - $two_port_width - 5 * $halo - 2 * $one_port_width \
    - $strap_pitch - $strap_width - 0.48}]
if {$strip > $strip_most} {
    puts [format "macros_1_5.tcl: strip held at %.1f um, %.1f um wanted" $strip_most $strip]
    set strip $strip_most
}

set column_x [snap [expr {$core_ux - $strip - $two_port_width}] 0.48]
set column_y [expr {$core_ly + $halo}]

# The band above the column holds the rep2 queue under its pins.
set band [expr {$core_uy - $halo - ($column_y + $column_length)}]
set band_width [expr {$core_ux - $column_x + $halo}]
set queue_cells [register_area {^u_rep2\.}]
set band_need [expr {$growth * $queue_cells / $density / $band_width}]
puts [format "macros_1_5.tcl: strip %.1f um for %.0f um2 of cells, band %.1f um for %.1f um of rep2 queue" \
    $strip $strip_cells $band $band_need]
if {$band < $band_need} {
    error "macros_1_5.tcl: the band above the macro column is [format %.1f $band] um, the rep2 queue needs [format %.1f $band_need] um"
}

# Three facing pairs, south to north, the lower of each mirrored so that
# its pins face the channel. The write buffer takes the south pair and the
# lower half of the middle pair, next to the memory write pins.
set column [list \
    [lindex $write_buffer 0] MX [lindex $write_buffer 1] R0 \
    [lindex $write_buffer 2] MX [lindex $read_buffer 0]  R0 \
    [lindex $read_buffer 1]  MX [lindex $read_buffer 2]  R0]
set y $column_y
foreach {lower lower_orient upper upper_orient} $column {
    place_macro -macro_name [$lower getName] -location [list $column_x $y] -orientation $lower_orient
    set upper_y [expr {$y + $two_port_height + $channel}]
    place_macro -macro_name [$upper getName] -location [list $column_x $upper_y] -orientation $upper_orient
    set y [expr {$upper_y + $two_port_height + 2 * $halo}]
}

# ------------------------------------------------------------
# Single-port macros
# ------------------------------------------------------------

# Side by side on the south edge against the column's halo, pins facing
# north, so that the tracker's logic lies between the window and the
# write buffer. The slot left at the west edge takes the clock and reset
# entry, and must be wider than a strap pitch so that a TopMetal1 strap of
# each supply crosses its rails.
set east_one_port [expr {$column_x - 2 * $halo - $one_port_width}]
set west_one_port [expr {$east_one_port - 2 * $halo - $one_port_width}]
set slot [expr {$west_one_port - $halo - $core_lx}]
if {$slot < $strap_pitch + $strap_width} {
    error "macros_1_5.tcl: the slot of [format %.1f $slot] um west of the single-port macros holds no strap of each supply"
}
place_macro -macro_name [[lindex $tracker 0] getName] -location [list $west_one_port $column_y] -orientation MX
place_macro -macro_name [[lindex $tracker 1] getName] -location [list $east_one_port $column_y] -orientation MX
set slot_top [expr {$column_y + [ord::dbu_to_microns [[$one_port getMaster] getHeight]] + $halo}]

# ------------------------------------------------------------
# Halos and channels
# ------------------------------------------------------------

proc blockage {x1 y1 x2 y2 soft} {
    set box [odb::dbBlockage_create $::block \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    if {$soft} { $box setSoft }
}

foreach inst [concat $write_buffer $read_buffer $tracker] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    blockage [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] \
             [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo}] 0
}

# Global placement keeps its logic out of the slot, which the clock and
# reset roots and their wiring take.
blockage $core_lx $core_ly [expr {$west_one_port - $halo}] $slot_top 1

# The channels are left to the macros' pin wiring: a soft blockage over
# each keeps global placement out, and the detailed placement may still
# put the capture registers there.
foreach {lower - upper -} $column {
    set west [ord::dbu_to_microns [[$lower getBBox] xMin]]
    set east [ord::dbu_to_microns [[$lower getBBox] xMax]]
    set low  [ord::dbu_to_microns [[$lower getBBox] yMax]]
    set high [ord::dbu_to_microns [[$upper getBBox] yMin]]
    blockage $west $low $east $high 1
}
