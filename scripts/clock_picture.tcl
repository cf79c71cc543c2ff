# ============================================================
# clock_picture.tcl  SVG of the clock trunks and tree levels of a DEF
# ============================================================

# Draws the die, the macros, and a straight line from the driver to each
# load of every trunk and tree-level net: clk_core in red, clk_mem in
# blue, clk_cfg in green, the reset synchronizers' trunks dashed. Leaf
# nets and wires as routed are left out; the lines show the topology.

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set scale  [expr {900.0 / $width}]

proc px {x} { global scale; format %.1f [expr {$x * $scale}] }
proc py {y} { global scale height; format %.1f [expr {($height - $y) * $scale}] }
proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set out [open $::env(CLOCK_SVG) w]
puts $out [format {<svg xmlns="http://www.w3.org/2000/svg" width="%s" height="%s">} \
    [px $width] [format %.1f [expr {$height * $scale}]]]
puts $out [format {<rect x="0" y="0" width="%s" height="%s" fill="white" stroke="black"/>} \
    [px $width] [format %.1f [expr {$height * $scale}]]]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    puts $out [format {<rect x="%s" y="%s" width="%s" height="%s" fill="#dddddd" stroke="#999999"/>} \
        [px $x0] [py $y1] \
        [format %.1f [expr {([$box xMax] - [$box xMin]) / double($dbu) * $scale}]] \
        [format %.1f [expr {([$box yMax] - [$box yMin]) / double($dbu) * $scale}]]]
}

set colours {clk_core "#d62728" clk_mem "#1f77b4" clk_cfg "#2ca02c"}
set lines 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![regexp {^(clk_core|clk_mem|clk_cfg)(_free_reset)?_(trunk|level)_} $name -> domain reset kind]} { continue }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] } else { lappend loads [$iterm getInst] }
    }
    if {$driver eq ""} { continue }
    lassign [centre $driver] x0 y0
    set dash [expr {$reset ne "" ? { stroke-dasharray="6,3"} : ""}]
    set widthpx [expr {$kind eq "trunk" ? 2.5 : 1.2}]
    foreach load $loads {
        lassign [centre $load] x1 y1
        puts $out [format {<line x1="%s" y1="%s" x2="%s" y2="%s" style="stroke:%s;stroke-width:%s"%s/>} \
            [px $x0] [py $y0] [px $x1] [py $y1] [dict get $colours $domain] $widthpx $dash]
        incr lines
    }
}
puts $out {</svg>}
close $out
puts "clock picture: $lines lines"
if {$lines == 0} { error "clock_picture.tcl: no trunk or tree-level net in the DEF" }
