#!/usr/bin/env bash
# ============================================================
# run_crossing_race.sh  Crossing race harness in Poppy
# ============================================================

# Usage: run_crossing_race.sh OUT [DESIGN_JSON] [PLUSARGS...]
# The design's RTL, from the project or a patched copy, runs four-state
# with the kit's cell and SRAM models, without timing.

set -uo pipefail
out=$1
design=${2:-design.json}
shift 2 || shift $#
mkdir -p "$out"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
{
    echo "-DFUNCTIONAL"
    echo "--timescale 1ns/1ps"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(["-v $KIT/sg13g2_sram/verilog/" + m + ".v" for m in d["macros"]] + d["files"]))' "$design" \
        | sed "s|\$KIT|$kit|"
    echo tests/crossing_race/crossing_race_tb.sv
} > "$out/files.f" || exit 1

poppy sim -f "$out/files.f" --top crossing_race_tb --seed 1 -nospecify \
    --threads "${THREADS:-2}" --build-threads "${THREADS:-2}" "$@" > "$out/run.log" 2>&1
status=$?
grep -E 'ERROR' "$out/run.log" | head -20
grep -E '^(SUMMARY|RACE)' "$out/run.log"
[ $status -eq 0 ] && [ "$(grep '^RACE ' "$out/run.log" | tail -n 1)" = "RACE PASS" ]
