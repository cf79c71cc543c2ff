#!/usr/bin/env bash
# ============================================================
# run_stop_restart.sh  Four-state stop-restart run in Poppy
# ============================================================

# Usage: run_stop_restart.sh rtl|netlist OUT [NETLIST] [CELLS] [PLUSARGS...]
# A netlist runs from X with the kit's cell models, without their specify
# blocks, and a monitor bound to every sg13g2_slgcp_1. The core period is
# PERIOD_NS, 7.142 ns unless set (6.25 ns for release 1.4's grade).

set -uo pipefail
mode=$1
out=$2
netlist=${3:-}
cells=${4:-}
shift 4 || shift $#
mkdir -p "$out"

{
    echo "-DFUNCTIONAL"
    echo "--timescale 1ns/1ps"
    bash tests/stop_restart/files.sh "$mode" "$netlist" $cells
} > "$out/files.f" || exit 1

poppy sim -f "$out/files.f" --top stop_restart_tb --seed 1 -nospecify \
    --threads "${THREADS:-2}" --build-threads "${THREADS:-2}" \
    +period_ns="${PERIOD_NS:-7.142}" "$@" > "$out/run.log" 2>&1
bash tests/stop_restart/verdict.sh "$out/run.log" $?
