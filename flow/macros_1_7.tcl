# ============================================================
# macros_1_7.tcl  SRAM placement of the 512-word write buffer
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

# The upper channel carries four macros' pins and the read buffer pair's
# write beats along its length, so it is wider than the others.
set upper_channel 90.0

# The tracker macros both face north. The lower one's channel, under the
# upper macro, carries its address, control and data out of both ends.
set tracker_channel 50.0

# Width left open west of the east column, so that the lower channel's
# west mouth faces the window and not the tracker macros. The two columns
# stand two halos apart: an open corridor between them drew the north to
# south wiring of the centre into it (floorplan A2).
set mouth    100.0
set corridor [expr {2 * $halo}]

# The strip and the band are sized at the start utilization, with a
# growth of 1.2 for the trees and repair. The registers are scan flops
# already, since the swap runs ahead of this script.
set density $::env(START_UTILIZATION)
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

proc size_of {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

set write_buffer [macros_matching u_wbuf_ram*]
set read_buffer  [macros_matching u_rbuf_ram*]
set tracker      [macros_matching u_trk_ram*]
if {[llength $write_buffer] != 3 || [llength $read_buffer] != 3 || [llength $tracker] != 2} {
    error "macros_1_7.tcl: expected 3 write buffer, 3 read buffer and 2 tracker macros"
}

lassign [size_of [lindex $write_buffer 0]] write_width write_height
lassign [size_of [lindex $read_buffer 0]] read_width read_height
lassign [size_of [lindex $tracker 0]] tracker_width tracker_height

# ------------------------------------------------------------
# East column and strip
# ------------------------------------------------------------

# Two facing pairs from the south edge: wbuf0 and wbuf1, then wbuf2 and
# rbuf0. Each lower macro is mirrored so that its pins face the channel.
set column_y     [expr {$core_ly + $halo}]
set upper_pair_y [expr {$column_y + 2 * $write_height + $channel + 2 * $halo}]
set channel_b_y  [expr {$upper_pair_y + $write_height}]
set column_top   [expr {$channel_b_y + $upper_channel + $read_height}]
set column_length [expr {$column_top - $column_y + 2 * $halo}]

# The strip beside the column holds the memory manager, the encoder and
# the request crossing, sized at the start utilization and never narrower
# than 150 um. The read buffer macro is the column's widest.
set strip_cells [register_area {^u_(mem_mgr|ecc_enc|req_cdc)\.}]
set strip [expr {max(150.0, $growth * $strip_cells / $density / $column_length)}]
set column_x [snap [expr {$core_ux - $strip - $read_width}] 0.48]

# ------------------------------------------------------------
# Read buffer pair
# ------------------------------------------------------------

# rbuf1 and rbuf2 face each other west of the column, a corridor away,
# their channel in line with the upper channel, so that their write beats
# come along it from the read channel's pins.
set pair_x [snap [expr {$column_x - $corridor - $read_width}] 0.48]

# ------------------------------------------------------------
# North band
# ------------------------------------------------------------

# The replica queues lie under their pins, which span the north edge.
set band [expr {$core_uy - $halo - $column_top - $halo}]
set queue_cells [register_area {^u_rep[0-2]\.}]
set band_need [expr {$growth * $queue_cells / $density / ($core_ux - $core_lx)}]
puts [format "macros_1_7.tcl: strip %.1f um for %.0f um2 of cells, band %.1f um for %.1f um of replica queues" \
    $strip $strip_cells $band $band_need]
if {$band < $band_need} {
    error "macros_1_7.tcl: the band above the macros is [format %.1f $band] um, the replica queues need [format %.1f $band_need] um"
}

# ------------------------------------------------------------
# Placement of the two-port macros
# ------------------------------------------------------------

set two_port [list \
    [lindex $write_buffer 0] $column_x $column_y MX \
    [lindex $write_buffer 1] $column_x [expr {$column_y + $write_height + $channel}] R0 \
    [lindex $write_buffer 2] $column_x $upper_pair_y MX \
    [lindex $read_buffer 0]  $column_x [expr {$channel_b_y + $upper_channel}] R0 \
    [lindex $read_buffer 1]  $pair_x [expr {$channel_b_y - $read_height}] MX \
    [lindex $read_buffer 2]  $pair_x [expr {$channel_b_y + $upper_channel}] R0]
foreach {inst x y orient} $two_port {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# ------------------------------------------------------------
# Tracker pair
# ------------------------------------------------------------

# Stacked on the south edge with both pin edges north, east edge a
# mouth's width west of the column. The slot left at the west edge takes the clock and reset
# entry, and must be wider than a strap pitch so that a TopMetal1 strap of
# each supply crosses its rails.
set strap_pitch 75.6
set strap_width 4.0
set tracker_x [snap [expr {$column_x - $halo - $mouth - $tracker_width}] 0.48]
set slot [expr {$tracker_x - $halo - $core_lx}]
if {$slot < $strap_pitch + $strap_width} {
    error "macros_1_7.tcl: the slot of [format %.1f $slot] um west of the tracker macros holds no strap of each supply"
}
place_macro -macro_name [[lindex $tracker 0] getName] -location [list $tracker_x $column_y] -orientation MX
place_macro -macro_name [[lindex $tracker 1] getName] \
    -location [list $tracker_x [expr {$column_y + $tracker_height + $tracker_channel}]] -orientation MX
set tracker_top [expr {$column_y + 2 * $tracker_height + $tracker_channel + $halo}]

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

# Global placement keeps its logic out of a slot one strap pitch wide at
# the corner, which the clock and reset roots and their wiring take.
blockage $core_lx $core_ly [expr {$core_lx + $strap_pitch + $strap_width + $halo}] $tracker_top 1

# The channels are left to the macros' pin wiring: a soft blockage over
# each keeps global placement out, and the capture registers stand at the
# pins before it runs.
set channel_a_y [expr {$column_y + $write_height}]
blockage $column_x $channel_a_y [expr {$column_x + $write_width}] [expr {$channel_a_y + $channel}] 1
blockage $pair_x $channel_b_y [expr {$column_x + $write_width}] [expr {$channel_b_y + $upper_channel}] 1
set tracker_channel_y [expr {$column_y + $tracker_height}]
blockage $tracker_x $tracker_channel_y [expr {$tracker_x + $tracker_width}] [expr {$tracker_channel_y + $tracker_channel}] 1
