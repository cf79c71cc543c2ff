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

# Release 1.10's patched sources, their bench four-state and under
# sign-off with coverage and mutants
step "release 1.10 sources" make r110-src
step "release 1.10 four-state bench" make sim-r110
step "release 1.10 sign-off lock, design, bench, coverage, mutants" \
    signoff run signoff/sense_dob_r110.toml --only lock,design,bench,coverage,mutants --out build/so_r110_src

# The new tests against the RTL of the release before, which each must
# reject, the listed misses, and the crossing race with and without its
# forces
step "release 1.10 bench rejects release 1.9's RTL" make r110-bench-on-r19
step "release 1.9 bench rejects release 1.8's RTL" make r19-bench-on-r18
step "release 1.10 listed misses still fail as listed" make r110-known-misses
step "crossing race" make crossing-race
step "crossing race, attribute FIFO" make crossing-race-attribute

# Proofs on release 1.10's copy and their planted faults
step "release 1.10 formal proofs" make -j4 formal-r110
step "release 1.10 formal proofs reject faults" make -j4 formal-fault-r110

# Release 1.10's flow through global placement with its checks,
# equivalence with the RTL and the early sign-off on the placed DEF
step "release 1.10 flow through global placement" make r110-placed
step "release 1.10 equivalence" make r110-equiv
step "release 1.10 early sign-off" make r110-early

# Floorplan and scan targets, and the checks' own planted faults
step "release 1.10 floorplan check" make check-floorplan-r110
step "floorplan check rejects faults" make check-floorplan-r110-fault
step "placed check rejects faults" make check-placed-r110-fault

# Release 1.12, the 512-word grade: its own RTL's sources, bench, source
# sign-off and proofs, and its flow through global placement
step "release 1.12 sources" make r112-src
step "release 1.12 four-state bench" make sim-r112
step "release 1.12 sign-off lock, design, bench, coverage, mutants" \
    signoff run signoff/sense_dob_r112.toml --only lock,design,bench,coverage,mutants --out build/so_r112_src
step "release 1.12 formal proofs" make -j4 formal-r112
step "release 1.12 formal proofs reject faults" make -j4 formal-fault-r112
step "release 1.12 flow through global placement" make r112-placed
step "release 1.12 equivalence" make r112-equiv
step "release 1.12 floorplan check" make check-floorplan-r112

# Release 1.11, the 160 MHz grade: release 1.10's RTL synthesized at
# 6.25 ns, its flow through global placement and equivalence
step "release 1.11 flow through global placement" make r111-placed
step "release 1.11 equivalence" make r111-equiv
step "release 1.11 floorplan check" make check-floorplan-r111

# The grades' benches against the RTL of the releases that they replace
step "release 1.12 bench rejects release 1.7's RTL" make r112-bench-on-r17
step "release 1.11 bench rejects release 1.4's RTL" make r111-bench-on-r14

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
