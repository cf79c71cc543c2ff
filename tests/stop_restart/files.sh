#!/usr/bin/env bash
# ============================================================
# files.sh  Source list of the stop-restart bench
# ============================================================

# Usage: files.sh rtl|netlist [NETLIST] [CELLS]
# CELLS replaces the kit's standard-cell models, for the fault run.

set -euo pipefail
mode=$1
netlist=${2:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=${3:-$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v}

# Kit models
echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
echo "-v $cells"
echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in ${SRAM_MACROS:-RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}; do
    echo "-v $kit/sg13g2_sram/verilog/$macro.v"
done

# Design
if [ "$mode" = rtl ]; then
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
else
    test -f "$netlist" || { echo "files.sh: no netlist at '$netlist'" >&2; exit 1; }
    echo "$netlist"
fi

# Bench
echo model/dob_model_pkg.sv
echo tb/dob_tb_pkg.sv
echo tb/dob_rep_agent.sv
echo tb/dob_mem_agent.sv
echo tb/dob_csr_agent.sv
echo tb/dob_tests_pkg.sv
echo tests/stop_restart/dob_pulse_pkg.sv
echo tests/stop_restart/stop_restart_pkg.sv
echo tests/stop_restart/dob_pulse_monitor.sv
echo "tests/stop_restart/binds_$mode.sv"
echo tests/stop_restart/stop_restart_tb.sv
