# ============================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set macros   $::env(SRAM_MACROS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
read_def $::env(PLACED_DEF)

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

set utilization_target 0.53
set aspect_target      1.4
set halo               7.56
set channel_least      70.0
set strip_least        150.0
set corner_reach       100.0
set chain_count        16

# Release 1.5 starts at 62%
if {[info exists ::env(UTILIZATION_TARGET)] && $::env(UTILIZATION_TARGET) ne ""} {
    set utilization_target $::env(UTILIZATION_TARGET)
}

# ------------------------------------------------------------
# Outline and utilization at the start
# ------------------------------------------------------------

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $aspect_target) > 0.01 * $aspect_target} {
    fail outline "core is [format %.1f $core_width] x [format %.1f $core_height] um, aspect [format %.3f $aspect]"
}

# Cell area of the synthesized netlist, counted from its instances
set db [ord::get_db]
set channel [open $::env(SYNTH_NETLIST)]
set start_area 0.0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s} $line -> cell]} {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { fail utilization "no LEF for $cell"; continue }
        set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
close $channel
set utilization [expr {$start_area / ($core_width * $core_height)}]
if {abs($utilization - $utilization_target) > 0.005} {
    fail utilization "start utilization [format %.3f $utilization], target $utilization_target"
}
puts "core [format %.2f $core_width] x [format %.2f $core_height] um, start utilization [format %.3f $utilization]"

# ------------------------------------------------------------
# Macros: orientation, column, channels and halos
# ------------------------------------------------------------

proc macros_matching {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Release 1.7 (FLOORPLAN=two_columns) puts each buffer in a column of its
# own: the write buffer's at the east strip, the read buffer's at the west
# strip, each a facing pair on a 70 um channel and the third macro above
# it, mirrored, with its pins up. The tracker macros stand one above the
# other, both mirrored, the lower on the south edge.
set two_columns [expr {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) eq "two_columns"}]
proc check_buffer_column {pattern side} {
    set insts [macros_matching $pattern]
    if {[llength $insts] != 3} {
        fail macros "[llength $insts] macros match $pattern, 3 expected"
        return {}
    }
    set stack [lmap pair [lsort -real -index 0 [lmap inst $insts {list [lindex [box_of $inst] 1] $inst}]] {lindex $pair 1}]
    lassign $stack lower upper top
    set x [lindex [box_of $lower] 0]
    foreach inst $stack orient {MX R0 MX} {
        if {[$inst getOrient] ne $orient} { fail orientation "[$inst getName] is [$inst getOrient], $orient expected" }
        if {abs([lindex [box_of $inst] 0] - $x) > 0.01} { fail macros "[$inst getName] is out of its column" }
    }
    set gap [expr {[lindex [box_of $upper] 1] - [lindex [box_of $lower] 3]}]
    if {$gap < $::channel_least} {
        fail channel "[$lower getName] and [$upper getName] face a channel of [format %.1f $gap] um"
    }
    if {$side eq "east"} {
        set strip [expr {$::core_ux - [tcl::mathfunc::max {*}[lmap inst $stack {lindex [box_of $inst] 2}]]}]
    } else {
        set strip [expr {$x - $::core_lx}]
    }
    if {$strip < $::strip_least} { fail macros "$side strip of [format %.1f $strip] um beside $pattern" }
    return [list $lower $upper]
}

if {$two_columns} {
    set column [concat [check_buffer_column u_wbuf_ram* east] [check_buffer_column u_rbuf_ram* west]]
    set trackers [lmap pair [lsort -real -index 0 [lmap inst [macros_matching u_trk_ram*] {list [lindex [box_of $inst] 1] $inst}]] {lindex $pair 1}]
    foreach inst $trackers {
        if {[$inst getOrient] ne "MX"} { fail orientation "[$inst getName] is [$inst getOrient], MX expected" }
    }
    if {[lindex [box_of [lindex $trackers 0]] 1] > $core_ly + 2 * $halo} {
        fail macros "[[lindex $trackers 0] getName] is off the south edge"
    }
}

# The two-port macros stand in one column as facing pairs, south to north:
# the lower of each pair mirrored (pins up), the upper upright (pins down).
set column {}
if {!$two_columns} {
foreach inst [concat [macros_matching u_wbuf_ram*] [macros_matching u_rbuf_ram*]] {
    lappend column [list [lindex [box_of $inst] 1] $inst]
}
set column [lmap pair [lsort -real -index 0 $column] {lindex $pair 1}]
if {[llength $column] != 6} {
    fail macros "[llength $column] two-port macros, 6 expected"
} else {
    set column_x [lindex [box_of [lindex $column 0]] 0]
    foreach {lower upper} $column {
        foreach inst [list $lower $upper] orient {MX R0} {
            if {[$inst getOrient] ne $orient} {
                fail orientation "[$inst getName] is [$inst getOrient], $orient expected"
            }
            if {abs([lindex [box_of $inst] 0] - $column_x) > 0.01} {
                fail macros "[$inst getName] is out of the column"
            }
        }
        set gap [expr {[lindex [box_of $upper] 1] - [lindex [box_of $lower] 3]}]
        if {$gap < $channel_least} {
            fail channel "[$lower getName] and [$upper getName] face a channel of [format %.1f $gap] um"
        }
    }
    set strip [expr {$core_ux - [lindex [box_of [lindex $column 0]] 2]}]
    if {$strip < $strip_least} { fail macros "east strip of [format %.1f $strip] um" }
    set rbuf_low [lindex [box_of [lindex [macros_matching u_rbuf_ram0*] 0]] 1]
    foreach inst [macros_matching u_wbuf_ram*] {
        if {[lindex [box_of $inst] 1] > $rbuf_low} { fail macros "[$inst getName] lies north of the read buffer" }
    }
}

# The single-port macros lie on the south edge, pins facing north.
foreach inst [macros_matching u_trk_ram*] {
    if {[$inst getOrient] ne "MX"} { fail orientation "[$inst getName] is [$inst getOrient], MX expected" }
    if {[lindex [box_of $inst] 1] > $core_ly + 2 * $halo} { fail macros "[$inst getName] is off the south edge" }
}
}

# Each macro keeps a hard blockage of the halo width on every side.
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set item [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[$blockage isSoft]} { lappend soft $item } else { lappend hard $item }
}
foreach inst [concat $column [macros_matching u_trk_ram*]] {
    lassign [box_of $inst] x1 y1 x2 y2
    set covered 0
    foreach item $hard {
        lassign $item bx1 by1 bx2 by2
        if {$bx1 <= $x1 - $halo + 0.01 && $by1 <= $y1 - $halo + 0.01 && \
                $bx2 >= $x2 + $halo - 0.01 && $by2 >= $y2 + $halo - 0.01} { set covered 1 }
    }
    if {!$covered} { fail halo "[$inst getName] has no halo of $halo um" }
}

# Soft blockages at both mouths of every channel
if {[llength $column] == 6 || ($two_columns && [llength $column] == 4)} {
    foreach {lower upper} $column {
        lassign [box_of $lower] x1 - x2 low
        set high [lindex [box_of $upper] 1]
        foreach end [list $x1 $x2] {
            set found 0
            foreach item $soft {
                lassign $item bx1 by1 bx2 by2
                if {$bx1 <= $end + 0.01 && $end <= $bx2 + 0.01 && $by1 <= $low + 0.01 && $by2 >= $high - 0.01} { set found 1 }
            }
            if {!$found} { fail mouth "no soft blockage at x [format %.1f $end] of the channel above [$lower getName]" }
        }
    }
}

# ------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------

set die [$block getDieArea]
set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]

proc pin_of {bterm} {
    set pins [$bterm getBPins]
    if {![llength $pins]} { return {} }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [[$box getTechLayer] getName]
}
proc side_of {x y} {
    if {abs($y - $::die_uy) < 1.0} { return north }
    if {abs($y - $::die_ly) < 1.0} { return south }
    if {abs($x - $::die_ux) < 1.0} { return east }
    if {abs($x - $::die_lx) < 1.0} { return west }
    return inside
}

set sides {
    rep*      north
    mem_*     east
    csr_*     west
    lock_*    west
    stop_*    west
    cfg_phase west
    scan_*    west
    test_mode west
}
set test_top $die_ly
set config_bottom $die_uy
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set place [pin_of $bterm]
    if {$place eq ""} { fail pins "$name has no pin"; continue }
    lassign $place x y layer
    set side [side_of $x $y]
    if {[string match clk_* $name] || [string match rst_* $name]} {
        if {$x - $die_lx > $corner_reach || $y - $die_ly > $corner_reach} {
            fail pins "$name is not at the south-west corner"
        }
        continue
    }
    set expected ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} { set expected $edge; break }
    }
    if {$expected eq ""} { fail pins "$name has no side"; continue }
    if {$side ne $expected} { fail pins "$name is on the $side side, $expected expected"; continue }
    set pin($name) [list $x $y]
    if {[string match csr_* $name] || [string match lock_* $name]} {
        set config_bottom [expr {min($config_bottom, $y)}]
    } elseif {$expected eq "west"} {
        set test_top [expr {max($test_top, $y)}]
    }
}
if {$test_top >= $config_bottom} { fail pins "test and stop pins are not at the south end of the west edge" }

# Replicas west to east, each in channel order AW, W, B, AR, R
proc span {pattern coordinate} {
    set values [lmap name [array names ::pin $pattern] {lindex $::pin($name) $coordinate}]
    if {![llength $values]} { return {} }
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
set previous_end -1
foreach replica {rep0_ rep1_ rep2_} {
    set range [span ${replica}* 0]
    if {$range eq ""} { fail pins "no $replica pins"; continue }
    if {[lindex $range 0] <= $previous_end} { fail pins "$replica pins are not east of the replica before" }
    set previous_end [lindex $range 1]
    set channel_end -1
    foreach channel {aw w b ar r} {
        set range [span ${replica}${channel}* 0]
        if {$range eq ""} continue
        if {[lindex $range 0] <= $channel_end} { fail pins "${replica}${channel} pins are out of channel order" }
        set channel_end [lindex $range 1]
    }
}

# Memory read channels in the north half of the east edge, write channels in the south half
set middle [expr {($die_ly + $die_uy) / 2.0}]
foreach {pattern half} {mem_r* north mem_ar* north mem_aw* south mem_w* south mem_b* south} {
    set range [span $pattern 1]
    if {$range eq ""} { fail pins "no $pattern pins"; continue }
    if {($half eq "north" && [lindex $range 0] < $middle) || ($half eq "south" && [lindex $range 1] > $middle)} {
        fail pins "$pattern pins are not in the $half half of the east edge"
    }
}

# ------------------------------------------------------------
# Layers
# ------------------------------------------------------------

# Signals on Metal1 to Metal5, the grid on Metal5 and TopMetal1, and
# nothing on TopMetal2
set channel [open flow/config.mk]
set settings [read $channel]
close $channel
foreach {variable allowed} {MIN_ROUTING_LAYER {Metal1 Metal2 Metal3 Metal4 Metal5} MAX_ROUTING_LAYER {Metal5}} {
    if {![regexp -line "^export $variable\\s*=\\s*(\\S+)" $settings -> value] || $value ni $allowed} {
        fail layers "$variable is not one of $allowed"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {($supply && $layer ne "TopMetal1") || (!$supply && $layer ni {Metal2 Metal3 Metal4 Metal5})} {
                fail layers "pin [$bterm getName] on $layer"
            }
        }
    }
}
set metal5_over {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2"} { fail layers "[$net getName] has a wire on TopMetal2" }
            if {$layer eq "Metal5" && [$box getDX] > [$box getDY]} {
                lappend metal5_over [list [$net getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            }
        }
    }
}

# Every macro supply pin is crossed by a Metal5 strap of its net.
foreach inst [concat $column [macros_matching u_trk_ram*]] {
    foreach iterm [$inst getITerms] {
        set sig [[$iterm getMTerm] getSigType]
        if {$sig ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { fail grid "[$inst getName]/[[$iterm getMTerm] getName] is on no net"; continue }
        set box [$iterm getBBox]
        lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x1 y1 x2 y2
        set crossed 0
        foreach strap $metal5_over {
            lassign $strap name sx1 sy1 sx2 sy2
            if {$name eq [$net getName] && $sx1 <= $x1 && $sx2 >= $x2 && $sy1 >= $y1 && $sy2 <= $y2} { set crossed 1; break }
        }
        if {!$crossed} { fail grid "[$inst getName]/[[$iterm getMTerm] getName] is crossed by no Metal5 strap" }
    }
}

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc passing_input {inst} {
    switch -glob [[$inst getMaster] getName] {
        sg13g2_mux2_*   { return [$inst findITerm A0] }
        sg13g2_slgcp_*  { return [$inst findITerm CLK] }
        sg13g2_buf_*    { return [$inst findITerm A] }
        sg13g2_inv_*    { return [$inst findITerm A] }
        sg13g2_dlygate* { return [$inst findITerm A] }
    }
    return NULL
}
proc source_of {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return none }
        set input [passing_input [$driver getInst]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list cell [$driver getInst]] }
        set net [$input getNet]
    }
}
proc domain_of {inst} {
    lassign [source_of [[$inst findITerm CLK] getNet]] kind name
    expr {$kind eq "port" ? $name : "none"}
}

# The loads of a net behind buffers
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend loads {*}[loads_of [[$inst findITerm X] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] { lappend loads $bterm }
    return $loads
}

# Flops and latches of the library, by name
set scan_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $name] || [regexp {^sg13g2_dl[hl]} $name]} {
        fail chains "[$inst getName] ($name) is no scan flop"
    }
}

set stitched 0
for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail chains "scan_in\[$index\] drives nothing"; continue }
    set net [$port getNet]
    set domains {}
    set last ""
    set length 0
    while 1 {
        set loads [loads_of $net]
        set next ""
        foreach load $loads {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$index\]"} { set next end }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                set next [$load getInst]
            }
        }
        if {$next eq "" || $next eq "end"} break
        if {[info exists seen([$next getName])]} { fail chains "chain $index loops at [$next getName]"; break }
        set seen([$next getName]) $index
        lappend domains [domain_of $next]
        set last $next
        incr length
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    if {$next ne "end"} { fail chains "chain $index does not reach scan_out\[$index\] after $length flops"; continue }
    set trees [lsort -unique $domains]
    if {[llength $trees] != 1 || $trees eq "none"} { fail chains "chain $index mixes clock trees: $trees" }
    lassign [source_of [[$last findITerm D] getNet]] kind from
    set first_stage [expr {$kind in {port none} || \
        ($kind eq "cell" && [string match sg13g2_tie* [[$from getMaster] getName]]) || \
        ($kind eq "cell" && [string match sg13g2_sdf* [[$from getMaster] getName]] && [domain_of $from] ne $trees)}]
    if {$first_stage} { fail chains "chain $index ends on [$last getName], a synchronizer's first stage" }
    incr stitched $length
    puts "chain $index: $length flops on $trees"
}
if {$stitched != $scan_flops} { fail chains "$stitched of $scan_flops scan flops are on a chain" }

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: outline, macros, halos, pins, layers, grid and $chain_count chains meet the targets"
