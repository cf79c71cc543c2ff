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

# A macro whose pins face open logic keeps half a channel free above them
# for its pin wiring and capture registers.
set half_channel [expr {$channel / 2.0}]

# The tracker macros both face north. The lower one's channel, under the
# upper macro, carries its address, control and data out of both ends.
# The upper one's pins face the read buffer column, whose channel to them
# carries them east along 500 um, as wide as a buffer's channel.
set tracker_channel 50.0
set read_gap        $channel

# Width left open between the tracker macros and the write buffer column,
# so that the lower channel's west mouth faces the window
set mouth 100.0

# The strips and the bands are sized at the start utilization, with a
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

set column_y [expr {$core_ly + $halo}]

# ------------------------------------------------------------
# Write buffer column and east strip
# ------------------------------------------------------------

# wbuf0 and wbuf1 face each other on the south edge, and wbuf2 above them
# faces north into open logic. The memory side's logic fills the strip
# beside the column and the open area above it, so the strip is sized
# over the core's height and never narrower than 150 um.
set wbuf2_y    [expr {$column_y + 2 * $write_height + $channel + 2 * $halo}]
set column_top [expr {$wbuf2_y + $write_height}]
set strip_cells [register_area {^u_(mem_mgr|ecc_enc|req_cdc)\.}]
set strip [expr {max(150.0, $growth * $strip_cells / $density / ($core_uy - $core_ly))}]
set column_x [snap [expr {$core_ux - $strip - $write_width}] 0.48]

place_macro -macro_name [[lindex $write_buffer 0] getName] -location [list $column_x $column_y] -orientation MX
place_macro -macro_name [[lindex $write_buffer 1] getName] \
    -location [list $column_x [expr {$column_y + $write_height + $channel}]] -orientation R0
place_macro -macro_name [[lindex $write_buffer 2] getName] -location [list $column_x $wbuf2_y] -orientation MX

# ------------------------------------------------------------
# Tracker pair
# ------------------------------------------------------------

# Stacked on the south edge with both pin edges north, east edge a
# mouth's width west of the column. The slot left at the west edge takes
# the clock and reset entry, and must be wider than a strap pitch so that
# a TopMetal1 strap of each supply crosses its rails.
set strap_pitch 75.6
set strap_width 4.0
set tracker_x [snap [expr {$column_x - $halo - $mouth - $tracker_width}] 0.48]
set slot [expr {$tracker_x - $halo - $core_lx}]
if {$slot < $strap_pitch + $strap_width} {
    error "macros_1_7.tcl: the slot of [format %.1f $slot] um west of the tracker macros holds no strap of each supply"
}
set tracker1_y [expr {$column_y + $tracker_height + $tracker_channel}]
place_macro -macro_name [[lindex $tracker 0] getName] -location [list $tracker_x $column_y] -orientation MX
place_macro -macro_name [[lindex $tracker 1] getName] -location [list $tracker_x $tracker1_y] -orientation MX
set tracker_top [expr {$tracker1_y + $tracker_height}]

# ------------------------------------------------------------
# Read buffer column
# ------------------------------------------------------------

# The read buffer stands at the west side above the tracker macros, rbuf0
# and rbuf1 facing each other and rbuf2 above them facing north. Its core
# side reads out of the channel's east mouth toward the window and the
# replicas' R registers, and its memory side takes the read channel's
# beats across the core. The configuration port's pins along the column's
# height wire north and south through the strip between the column and
# the west edge, which floorplan B's first trial made 54 um wide from the
# registers' area and found short by 400 tracks. It is as wide as the east
# strip.
set read_column_y [expr {$tracker_top + $read_gap}]
set rbuf2_y [expr {$read_column_y + 2 * $read_height + $channel + 2 * $halo}]
set read_column_top [expr {$rbuf2_y + $read_height}]
set csr_strip 150.0
set read_x [snap [expr {$core_lx + $csr_strip + $halo}] 0.48]

place_macro -macro_name [[lindex $read_buffer 0] getName] -location [list $read_x $read_column_y] -orientation MX
place_macro -macro_name [[lindex $read_buffer 1] getName] \
    -location [list $read_x [expr {$read_column_y + $read_height + $channel}]] -orientation R0
place_macro -macro_name [[lindex $read_buffer 2] getName] -location [list $read_x $rbuf2_y] -orientation MX

# ------------------------------------------------------------
# North band
# ------------------------------------------------------------

# The replica queues lie under their pins, which span the north edge.
# The read buffer column is the highest macro.
set band [expr {$core_uy - $halo - $read_column_top - $half_channel}]
set queue_cells [register_area {^u_rep[0-2]\.}]
set band_need [expr {$growth * $queue_cells / $density / ($core_ux - $core_lx)}]
puts [format "macros_1_7.tcl: strip %.1f um for %.0f um2 of cells, band %.1f um for %.1f um of replica queues" \
    $strip $strip_cells $band $band_need]
if {$band < $band_need} {
    error "macros_1_7.tcl: the band above the macros is [format %.1f $band] um, the replica queues need [format %.1f $band_need] um"
}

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

# The channels, and the half channels over pin edges that face open
# logic, are left to the macros' pin wiring: a soft blockage over each
# keeps global placement out, and the capture registers stand at the pins
# before it runs.
set write_channel_y [expr {$column_y + $write_height}]
blockage $column_x $write_channel_y [expr {$column_x + $write_width}] [expr {$write_channel_y + $channel}] 1
blockage $column_x $column_top [expr {$column_x + $write_width}] [expr {$column_top + $half_channel}] 1
set read_channel_y [expr {$read_column_y + $read_height}]
blockage $read_x $read_channel_y [expr {$read_x + $read_width}] [expr {$read_channel_y + $channel}] 1
blockage $read_x $read_column_top [expr {$read_x + $read_width}] [expr {$read_column_top + $half_channel}] 1
set tracker_channel_y [expr {$column_y + $tracker_height}]
blockage $tracker_x $tracker_channel_y [expr {$tracker_x + $tracker_width}] [expr {$tracker_channel_y + $tracker_channel}] 1
blockage $tracker_x $tracker_top [expr {$tracker_x + $tracker_width}] $read_column_y 1
