#!/usr/bin/env bash
# ============================================================
# run_bench.sh  Four-state runs of the testbench in Poppy
# ============================================================

# Usage: run_bench.sh [OUT] [PATTERN]
# PATTERN, an extended regular expression, picks some of the runs.
# DESIGN_JSON and SIGNOFF_CONFIG name another release's design and
# sign-off configuration. The runs are the design's, then those of
# tb/bench_runs.txt beside it that the design does not list, since
# sign-off takes at most twelve.

set -uo pipefail
out=${1:-build/sim}
design=${DESIGN_JSON:-design.json}
config=${SIGNOFF_CONFIG:-signoff/sense_dob.toml}
mkdir -p "$out"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
python3 - > "$out/files.f" <<PY
import json
import tomllib
d = json.load(open("$design"))
print("-DFUNCTIONAL")
print("--timescale 1ns/1ps")
# The SRAM models are the macros that the design lists
for f in ["$kit/sg13g2_stdcell/verilog/sg13g2_udp.v",
          "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
          "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"] + \
         ["$kit/sg13g2_sram/verilog/" + macro + ".v" for macro in d["macros"]]:
    print("-v " + f)
# The bench with the internal monitors where sign-off lists one, which
# then fails unless they are bound
bench = d["bench"]["files"]
for extra in tomllib.load(open("$config", "rb")).get("extra_bench", []):
    if extra["top"] == d["bench"]["top"]:
        bench = extra["files"]
        print("-DDOB_INTERNAL_MONITORS")
        break
for f in d["files"] + bench:
    print(f)
PY
more_runs=$(dirname "$design")/tb/bench_runs.txt
[ -f "$more_runs" ] || { echo "missing $more_runs"; exit 1; }
python3 - "$design" "$more_runs" <<'PY' | grep -E -- "${2:-.}" > "$out/runs.txt"
import json
import sys
runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]
for line in open(sys.argv[2]):
    line = line.split("#")[0].strip()
    if line and line not in runs:
        runs.append(line)
print("\n".join(runs))
PY
[ -s "$out/runs.txt" ] || { echo "no run of $design matches '${2:-.}'"; exit 1; }

# Every run of the design, with the core period that sign-off appends:
# BENCH_PERIOD_NS gives a grade's
period=${BENCH_PERIOD_NS:-7.142}
passed=0
failed=0
while read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',=')
    log="$out/$name.log"
    poppy sim -f "$out/files.f" --top sense_dob_tb --seed 1 $plusargs +period_ns=$period > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && [ "$(grep -v "^poppy: warning" "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "PASS $plusargs"
        passed=$((passed + 1))
    else
        echo "FAIL $plusargs (exit $status, see $log)"
        failed=$((failed + 1))
    fi
done < "$out/runs.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
