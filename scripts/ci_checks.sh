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

# Releases 1.13 and 1.14 share one patched copy. Its bench four-state at
# both grades, its RTL four-state from reset, its source sign-off at 140
# MHz with coverage and mutants, and its sign-off bench at 160 MHz
step "release 1.13 and 1.14 sources" make r113-src r113-design
step "release 1.14 four-state bench" make sim-r114
step "releases 1.13 and 1.14 four-state run from reset on the RTL" make reset-x-r113
step "four-state run from reset rejects csr_bvalid and csr_rvalid left out of the reset" make reset-x-r113-fault
step "release 1.14 sign-off lock, design, bench, coverage, mutants" \
    signoff run signoff/sense_dob_r114.toml --only lock,design,bench,coverage,mutants --out build/so_r114_src
step "release 1.13 four-state bench at 6.25 ns" make sim-r113
step "release 1.13 sign-off bench at 6.25 ns" \
    signoff run signoff/sense_dob_r113.toml --only lock,design,bench --out build/so_r113_src

# Each grade's bench against the RTL of the release that it replaces, and
# the benches of releases 1.10 and 1.9 against the RTL before them, which
# each must reject; the listed misses; the crossing race with and without
# its forces
step "release 1.14 bench rejects release 1.10's RTL" make r114-bench-on-r110
step "release 1.13 bench rejects release 1.11's RTL" make r113-bench-on-r111
step "release 1.15 bench rejects release 1.12's RTL" make r115-bench-on-r112
step "release 1.10 bench rejects release 1.9's RTL" make r110-bench-on-r19
step "release 1.9 bench rejects release 1.8's RTL" make r19-bench-on-r18
step "release 1.12 bench rejects release 1.7's RTL" make r112-bench-on-r17
step "releases 1.13 and 1.14 listed misses still fail as listed" make r113-known-misses
step "release 1.15 listed misses still fail as listed" make r115-known-misses
step "crossing race" make crossing-race
step "crossing race, attribute FIFO" make crossing-race-attribute

# Proofs on the shared copy and their planted faults
step "release 1.13 and 1.14 formal proofs" make -j4 formal-r113
step "release 1.13 and 1.14 formal proofs reject faults" make -j4 formal-fault-r113

# Release 1.14's flow through global placement with its checks,
# equivalence with the RTL and the early sign-off on the placed DEF
step "release 1.14 flow through global placement" make r114-placed
step "release 1.14 equivalence" make r114-equiv
step "release 1.14 early sign-off" make r114-early

# Floorplan and scan targets, and the checks' own planted faults
step "release 1.14 floorplan check" make check-floorplan-r114
step "floorplan check rejects faults" make check-floorplan-r114-fault
step "placed check rejects faults" make check-placed-r114-fault

# Release 1.13, the 160 MHz grade: its flow through global placement at
# 6.25 ns, equivalence and the floorplan check
step "release 1.13 flow through global placement" make r113-placed
step "release 1.13 equivalence" make r113-equiv
step "release 1.13 floorplan check" make check-floorplan-r113

# Release 1.15, the 512-word grade: its own RTL's sources, bench, source
# sign-off and proofs, and its flow through global placement
step "release 1.15 sources" make r115-src
step "release 1.15 four-state bench" make sim-r115
step "release 1.15 four-state run from reset on the RTL" make reset-x-r115
step "release 1.15 four-state run from reset rejects csr_bvalid and csr_rvalid left out of the reset" make reset-x-r115-fault
step "release 1.15 sign-off lock, design, bench, coverage, mutants" \
    signoff run signoff/sense_dob_r115.toml --only lock,design,bench,coverage,mutants --out build/so_r115_src
step "release 1.15 formal proofs" make -j4 formal-r115
step "release 1.15 formal proofs reject faults" make -j4 formal-fault-r115
step "release 1.15 flow through global placement" make r115-placed
step "release 1.15 equivalence" make r115-equiv
step "release 1.15 floorplan check" make check-floorplan-r115

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
