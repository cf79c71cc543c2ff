# ============================================================
# sram_capture.tcl  Registers that take an SRAM's read data
# ============================================================

# Release 1.4 (doc/spec.rst, section 11): every register whose data input
# an SRAM data output drives directly stands at that output pin, outside
# the macro's halo, so that the read path from the macro's clock to the
# register is the macro's clock-to-output and a short wire, with no cell
# between. Sourced ahead of global placement, which keeps the registers
# where they stand (FIRM), so that its timing-driven buffering finds no
# long wire to buffer; release_capture_registers, after global placement
# and ahead of the scan stitch, which orders the chains by these places,
# frees them again, and the detailed placement makes them legal beside the
# pins. The flow sources this file inside a procedure; the procedures
# below read the block as a global.
global block capture_halo_um 
proc release_capture_registers {} {
    if {![llength $::capture_registers]} { error "sram_capture.tcl: no register was held at an SRAM" }
    foreach register $::capture_registers { $register setPlacementStatus PLACED }
    puts "sram_capture: [llength $::capture_registers] registers free again"
}

set block [ord::get_db_block]
# Release 1.0's halo of two rows (flow/macros.tcl) and one row beyond it
set capture_halo_um [expr {3 * 3.78}]
if {![info exists ::capture_registers]} { set ::capture_registers {} }

proc capture_registers {} {
    global block capture_halo_um 
proc release_capture_registers {} {
    if {![llength $::capture_registers]} { error "sram_capture.tcl: no register was held at an SRAM" }
    foreach register $::capture_registers { $register setPlacementStatus PLACED }
    puts "sram_capture: [llength $::capture_registers] registers free again"
}
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set moved 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} { continue }
        set box [$macro getBBox]
        set mx0 [$box xMin]
        set my0 [$box yMin]
        set mx1 [$box xMax]
        set my1 [$box yMax]
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set net [$iterm getNet]
            if {$net eq "NULL"} { continue }
            lassign [$iterm getAvgXY] found px py
            if {!$found} { continue }
            # Outward from the nearest edge of the macro
            set gap [expr {round($capture_halo_um * $dbu)}]
            set edges [list \
                [list [expr {$py - $my0}] $px [expr {$my0 - $gap}]] \
                [list [expr {$my1 - $py}] $px [expr {$my1 + $gap}]] \
                [list [expr {$px - $mx0}] [expr {$mx0 - $gap}] $py] \
                [list [expr {$mx1 - $px}] [expr {$mx1 + $gap}] $py]]
            lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
            foreach load [$net getITerms] {
                if {$load eq $iterm || [[$load getMTerm] getName] ne "D"} { continue }
                set register [$load getInst]
                if {![string match sg13g2_*df* [[$register getMaster] getName]]} { continue }
                set width  [[$register getMaster] getWidth]
                set height [[$register getMaster] getHeight]
                set rx [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
                set ry [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
                $register setLocation $rx $ry
                $register setPlacementStatus FIRM
                lappend ::capture_registers $register
                incr moved
            }
        }
    }
    puts "sram_capture: $moved registers beside their SRAM's data outputs"
    if {!$moved} { error "sram_capture.tcl: no register takes an SRAM data output" }
}

proc release_capture_registers {} {
    if {![llength $::capture_registers]} { error "sram_capture.tcl: no register was held at an SRAM" }
    foreach register $::capture_registers { $register setPlacementStatus PLACED }
    puts "sram_capture: [llength $::capture_registers] registers free again"
}
