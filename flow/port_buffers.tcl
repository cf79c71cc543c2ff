# ============================================================
# port_buffers.tcl  Buffers at the inputs that scan stitched
# ============================================================

global block

set block         [ord::get_db_block]
set port_master   [[ord::get_db] findMaster sg13g2_buf_2]

# The floorplan buffers every input that reaches logic, but the scan
# inputs read nothing until the chains are stitched, and clk_scan reaches
# both test multiplexers. Each input whose loads are not one buffer gets a
# buffer beside its pin, so that no port drives logic. The functional
# clocks each enter one test multiplexer, which serves as their buffer,
# and stay as they are so that their trees gain no delay. The new buffers
# are kept from timing repair, which would remove them again.
set added 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} { continue }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {![llength $loads]} { continue }
    if {[llength $loads] == 1
            && [regexp {^sg13g2_(buf|mux2)_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }

    lassign [$bterm getFirstPinLocation] found x y
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $port_master port_buffer_$name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block port_buffered_$name]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setDoNotTouch 1
    incr added
}
puts "port buffers: $added inputs"
