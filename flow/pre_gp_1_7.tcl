# ============================================================
# pre_gp_1_7.tcl  Steps of release 1.7 ahead of global placement
# ============================================================

# Release 1.4's capture registers at the SRAM output pins, except those
# of the lower tracker macro. Its pins face the channel under the upper
# one, which the clock tree reaches only through the mouths, 390 um from
# the middle: held there, those registers arrived 0.12 ns after the
# insertion target (run 16). The tracker's read leaves 0.96 ns, so they
# take their places from global placement beside the channel instead.
source $::env(PROJECT_DIR)/flow/sram_capture.tcl
capture_registers

set freed 0
set held {}
foreach register $::capture_registers {
    set driver ""
    foreach iterm [[[$register findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {$driver eq "u_trk_ram0.u_macro"} {
        $register setPlacementStatus PLACED
        incr freed
    } else {
        lappend held $register
    }
}
set ::capture_registers $held
puts "pre_gp_1_7: $freed registers of u_trk_ram0 left to global placement"
if {!$freed} { error "pre_gp_1_7.tcl: no register takes u_trk_ram0's outputs" }
