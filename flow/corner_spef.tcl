# ============================================================
# corner_spef.tcl  Parasitics of each corner and their netlist
# ============================================================

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set out_dir  $::env(HANDOFF_DIR)
set design   $::env(DESIGN)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(FINAL_DEF)

# Nominal extraction
# Read from the DEF, the vias keep the technology LEF's resistance, which
# the platform's RC settings would lower in the flow's own database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# One file for each corner
# Sign-off scales the extracted capacitance, ground and coupling alike,
# by 1.12 at the slow corner and 0.88 at the fast one, and keeps the
# resistance. Each adjust_rc scales the extracted values, not the last
# adjusted ones.
foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $out_dir/${design}_$corner.spef
    puts "written: ${design}_$corner.spef, capacitance x$factor"
}

# Netlist that the parasitics annotate
# The flow's netlist leaves out the antenna diodes with the other physical
# cells, but the extraction has their pins. Only the fill cells are left
# out here, so that every pin in the SPEF files has its instance.
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -remove_cells $fillers $out_dir/$design.v
puts "written: $design.v without [llength $fillers] filler masters"
