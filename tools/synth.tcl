# ============================================================
# synth.tcl  Synthesis of sense_dob with gatesyn
# ============================================================

# Inputs from tools.mk
set top       $::env(SYNTH_TOP)
set sources   $::env(SYNTH_SOURCES)
set sdc       $::env(SYNTH_SDC)
set out       $::env(SYNTH_OUT)
set platform  $::env(PLATFORM_DIR)
set sram_dir  $::env(SRAM_DIR)
set macros    $::env(SRAM_MACROS)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------
# Libraries
# ------------------------------------------------------------

# The slow corner sets the time unit; the macros come last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
}

# Cells kept out of the netlist
# Scan flops come in by the swap after the floorplan, so synthesis maps
# only to their plain twins. sg13g2_slgcp_1 stays free for clock gating.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dfrbp_2
    sg13g2_dl*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
}
unset_dont_use sg13g2_slgcp_1

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

read_rtl -top $top {*}$sources

# Registers
# The replica copies hold equal values by design and must never be joined,
# and no register may hold its complement, so that registers pair by name
# with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates on register banks
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

file delete -force $out/stages $out/hints
synthesize -effort high -stages $out/stages
write_hints $out/hints

report_results                > $out/results.txt
report_cell_usage -flat       > $out/cells.txt
report_checks -path_count 20  > $out/paths.txt
report_self_check             > $out/self_check.txt
write_register_record -flat     $out/registers.tsv
write_netlist $out/$top.v
