# ============================================================
# write_placed.tcl  Placed DEF and netlists for the checks
# ============================================================

set dir    $::env(PLACE_DIR)
set design $::env(DESIGN)

read_db $::env(PLACED_DB)
write_def     $dir/$design.def
write_verilog $dir/$design.v

# The equivalence check compares functional ports only, since the RTL
# ties the scan outputs that the chains now drive.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $dir/$design.no_scan_out.v
