#!/usr/bin/env bash
# ============================================================
# verdict.sh  Pass or fail of one stop-restart log
# ============================================================

# Usage: verdict.sh LOG EXIT_STATUS
# A run passes on exit 0 with BENCH PASS as its last verdict line, no
# BENCH FAIL and a SUMMARY line. The simulators' own closing lines follow
# the verdict, so they are skipped.

log=$1
status=$2
last=$(grep '^BENCH ' "$log" | tail -n 1)
summary=$(grep '^SUMMARY' "$log")
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log" && [ -n "$summary" ]; then
    echo "$summary"
    echo "PASS $log"
    exit 0
fi
grep -m 20 'ERROR\|pulse width:' "$log"
echo "FAIL $log (exit $status, verdict: ${last:-none})"
exit 1
