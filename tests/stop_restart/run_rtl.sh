#!/usr/bin/env bash
# ============================================================
# run_rtl.sh  Stop-restart run of the RTL in Verilator
# ============================================================

# Usage: run_rtl.sh OUT [CELLS] [PLUSARGS...]

set -uo pipefail
out=$1
cells=${2:-}
shift 2 || shift $#
mkdir -p "$out"

bash tests/stop_restart/files.sh rtl "" $cells > "$out/files.f" || exit 1

verilator --binary --timing --timescale 1ns/1ps -j "${THREADS:-2}" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL --Mdir "$out/obj" --top stop_restart_tb -f "$out/files.f" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

"$out/obj/Vstop_restart_tb" +period_ns="${PERIOD_NS:-7.142}" "$@" > "$out/run.log" 2>&1
bash tests/stop_restart/verdict.sh "$out/run.log" $?
