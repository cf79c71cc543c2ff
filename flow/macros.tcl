# ============================================================
# macros.tcl  SRAM placement, halos and channel blockages
# ============================================================

# The flow sources this file inside a procedure; the procedures below
# read the block as a global.
global block

set block [ord::get_db_block]
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy

# ------------------------------------------------------------
# Sizes
# ------------------------------------------------------------

# Halo of two rows on every side of a macro, kept free of cells
set row    3.78
set halo   [expr {2 * $row}]

# Channel between the pin edges of a facing pair. It carries the address,
# data and control of two macros out of both ends and holds the capture
# flops of the read data.
set channel 70.0

# Mouth blockages reach half the channel width into each end.
set mouth [expr {$channel / 2.0}]

# ------------------------------------------------------------
# Macros by query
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

set write_buffer [macros_matching u_wbuf_ram*]
set read_buffer  [macros_matching u_rbuf_ram*]
set tracker      [macros_matching u_trk_ram*]
if {[llength $write_buffer] != 3 || [llength $read_buffer] != 3 || [llength $tracker] != 2} {
    error "macros.tcl: expected 3 write buffer, 3 read buffer and 2 tracker macros"
}

set two_port [lindex $write_buffer 0]
set two_port_width  [ord::dbu_to_microns [[$two_port getMaster] getWidth]]
set two_port_height [ord::dbu_to_microns [[$two_port getMaster] getHeight]]
set one_port [lindex $tracker 0]
set one_port_width  [ord::dbu_to_microns [[$one_port getMaster] getWidth]]

# ------------------------------------------------------------
# Two-port column
# ------------------------------------------------------------

set column_length [expr {3 * (2 * $two_port_height + $channel) + 2 * 2 * $halo}]
# The east strip holds the memory manager, the encoder and the request
# crossing at 53% after a growth of 1.3 for scan flops and repair. It is
# never narrower than the 150 um of the design review.
set strip_cells 0.0
foreach inst [$block getInsts] {
    if {[regexp {^u_(mem_mgr|ecc_enc|req_cdc)\.} [$inst getName]]} {
        set master [$inst getMaster]
        set strip_cells [expr {$strip_cells + \
            [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set strip [expr {max(150.0, 1.3 * $strip_cells / 0.53 / $column_length)}]
puts "macros.tcl: east strip [format %.1f $strip] um for [format %.0f $strip_cells] um2 of cells"

proc snap {value pitch} {
    expr {floor($value / $pitch) * $pitch}
}

# The column stands on the south edge, and its top leaves a band free for
# the rep2 queue under its pins.
set column_x [snap [expr {$core_ux - $strip - $two_port_width}] 0.48]
set column_y [expr {$core_ly + $halo}]
if {$column_y + $column_length > $core_uy - $halo} {
    error "macros.tcl: the macro column ([format %.1f $column_length] um) does not fit the core"
}

# Three facing pairs, south to north. The lower macro of each pair is
# mirrored so that its pins face up into the channel. The write buffer
# takes the south pair and the lower half of the middle pair, so its port
# B side reaches the memory pins in the south half of the east edge.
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

# Side by side on the south edge, centred under the window between the
# west edge and the column, pins facing north.
set centre [snap [expr {($core_lx + $column_x - $halo) / 2.0}] 0.48]
place_macro -macro_name [[lindex $tracker 0] getName] \
    -location [list [expr {$centre - $halo - $one_port_width}] $column_y] -orientation MX
place_macro -macro_name [[lindex $tracker 1] getName] \
    -location [list [expr {$centre + $halo}] $column_y] -orientation MX

# ------------------------------------------------------------
# Halos and channel mouths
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

foreach {lower - upper -} $column {
    set west [ord::dbu_to_microns [[$lower getBBox] xMin]]
    set east [ord::dbu_to_microns [[$lower getBBox] xMax]]
    set low  [ord::dbu_to_microns [[$lower getBBox] yMax]]
    set high [ord::dbu_to_microns [[$upper getBBox] yMin]]
    blockage $west $low [expr {$west + $mouth}] $high 1
    blockage [expr {$east - $mouth}] $low $east $high 1
}
