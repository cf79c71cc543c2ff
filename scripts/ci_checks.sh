#!/usr/bin/env bash
# ============================================================
# ci_checks.sh  Checks of every landing of sense_dob
# ============================================================

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        echo "=== $name: PASS ($((SECONDS - start)) s)"
        passed=$((passed + 1))
    else
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
        failed=$((failed + 1))
    fi
}

# Release 1.9's patched sources, their bench four-state and under
# sign-off with coverage and mutants
step "release 1.9 sources" make r19-src
step "release 1.9 four-state bench" make sim-r19
step "release 1.9 sign-off lock, design, bench, coverage, mutants" \
    signoff run signoff/sense_dob_r19.toml --only lock,design,bench,coverage,mutants --out build/so_r19_src

# The new tests against release 1.8's RTL, which each must reject, and
# the crossing race with and without its forces
step "release 1.9 bench rejects release 1.8's RTL" make r19-bench-on-r18
step "release 1.9 listed misses still fail as listed" make r19-known-misses
step "crossing race" make crossing-race
step "crossing race, attribute FIFO" make crossing-race-attribute

# Proofs on release 1.9's copy and their planted faults
step "release 1.9 formal proofs" make -j4 formal-r19
step "release 1.9 formal proofs reject faults" make -j4 formal-fault-r19

# Release 1.9's flow through global placement with its checks,
# equivalence with the RTL and the early sign-off on the placed DEF
step "release 1.9 flow through global placement" make r19-placed
step "release 1.9 equivalence" make r19-equiv
step "release 1.9 early sign-off" make r19-early

# Floorplan and scan targets, and the checks' own planted faults
step "release 1.9 floorplan check" make check-floorplan-r19
step "floorplan check rejects faults" make check-floorplan-r19-fault
step "placed check rejects faults" make check-placed-r19-fault

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
