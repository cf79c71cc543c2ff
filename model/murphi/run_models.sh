#!/bin/sh
#-------------------------------------------------------------------------------
# run_models.sh    Build, run and judge every Murphi model run
#-------------------------------------------------------------------------------

set -u

source_dir=$(dirname "$0")
build_dir=${1:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_LIMIT:-300}
failures=0

if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur not found (install the Debian package rumur)"
  exit 1
fi
if ! command -v timeout >/dev/null 2>&1; then
  echo "model: timeout not found"
  exit 1
fi
mkdir -p "$build_dir"

# sed expression that sets one design rule false
rule_off() {
  printf 's/^\\(  %s *\\): true;/\\1: false;/' "$1"
}

# run NAME MODEL EXPECTED [SED-EXPRESSION...]
# EXPECTED is "pass" or text of the error that the run must stop on.
run() {
  name=$1
  model=$source_dir/$2
  expected=$3
  shift 3
  work=$build_dir/$name

  # variant source
  cp "$model" "$work.m"
  for edit in "$@"; do
    cp "$work.m" "$work.before"
    sed -i "$edit" "$work.m"
    if cmp -s "$work.m" "$work.before"; then
      echo "$name: edit changed nothing: $edit"
      failures=$((failures + 1))
      return
    fi
  done
  rm -f "$work.before"

  # verifier
  if ! rumur --threads "$threads" --pack-state off --set-capacity 1073741824 \
       --output "$work.c" "$work.m" > "$work.rumur.log" 2>&1; then
    echo "$name: rumur failed, see $work.rumur.log"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -pthread -o "$work" "$work.c" > "$work.cc.log" 2>&1; then
    echo "$name: compile failed, see $work.cc.log"
    failures=$((failures + 1))
    return
  fi

  # check
  start=$(date +%s)
  timeout "$limit" "$work" > "$work.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$work.log" | tail -n 1)
  error=$(sed -n '/error trace for the error/{n;n;p;q;}' "$work.log" | sed 's/^[[:space:]]*//')

  if [ "$status" -eq 124 ]; then
    verdict=TIMEOUT
    detail="ran past $limit s"
  elif [ "$status" -eq 0 ] && grep -q "No error found" "$work.log"; then
    verdict=PASS
    detail="no error"
  elif [ -n "$error" ]; then
    verdict=FAIL
    detail=$error
  else
    verdict=FAIL
    detail=$(grep -m 1 -i "error\|not hit" "$work.log")
  fi

  if [ "$expected" = pass ] && [ "$verdict" = PASS ]; then
    judged=ok
  elif [ "$expected" != pass ] && [ "$verdict" = FAIL ] && \
       printf '%s\n' "$detail" | grep -qF "$expected"; then
    judged=ok
  else
    judged=WRONG
    failures=$((failures + 1))
  fi

  printf '%-34s %-7s %-5s %10s states %4s s  %s\n' \
    "$name" "$verdict" "$judged" "${states:-?}" "$seconds" "$detail"
  if [ "$verdict" = FAIL ]; then
    grep '^Rule ' "$work.log" | sed 's/^Rule /    /; s/ fired\.$//'
  fi
}

#-------------------------------------------------------------------------------
# Message model
#-------------------------------------------------------------------------------

run dob_order                         dob_order.m pass
run dob_order-FILL_WAITS_FOR_WRITES   dob_order.m "memory write never replaces newer data" \
  "$(rule_off FILL_WAITS_FOR_WRITES)"
run dob_order-FILL_COUNTS_DRAIN       dob_order.m "memory write never replaces newer data" \
  "$(rule_off FILL_COUNTS_DRAIN)"
run dob_order-FILL_HOLDS_ENTRY        dob_order.m "fill for an entry that waits for none" \
  "$(rule_off FILL_HOLDS_ENTRY)"
run dob_order-ATTRIBUTE_HOLD          dob_order.m "memory write never replaces newer data" \
  "$(rule_off ATTRIBUTE_HOLD)"
run dob_order-B_WAITS_FOR_ALL_WORDS   dob_order.m "B only after every word is in memory" \
  "$(rule_off B_WAITS_FOR_ALL_WORDS)"
run dob_order-B_PER_ID_ORDER          dob_order.m "B responses of one ID in order" \
  "$(rule_off B_PER_ID_ORDER)"
run dob_order-READ_WAITS_FOR_ENTRY    dob_order.m "read returns every earlier write" \
  "$(rule_off READ_WAITS_FOR_ENTRY)"

# Faults that no design rule covers, so that every remaining check is seen
# to fail once.
run dob_order-stale-fill              dob_order.m "fill data belongs to its entry" \
  "$(rule_off FILL_HOLDS_ENTRY)" \
  '/error "fill for an entry that waits for none";/d'
run dob_order-match-ignored           dob_order.m "one open entry per word and attributes" \
  's/match := open_entry(head.word);/match := ENTRIES;/'
run dob_order-owed-per-beat           dob_order.m "owed words match the words in flight" \
  's/if (B_WAITS_FOR_ALL_WORDS | head.last) & !window\[e\].tags\[t\] then/if B_WAITS_FOR_ALL_WORDS | head.last then/'
run dob_order-fill-waits-for-itself   dob_order.m "deadlock" \
  's/^    return loaded;$/    return loaded + 1;/'

#-------------------------------------------------------------------------------
# Pipeline model
#-------------------------------------------------------------------------------

run dob_pipe                          dob_pipe.m pass
run dob_pipe-DRAIN_CANCEL             dob_pipe.m "no accepted write is lost" \
  "$(rule_off DRAIN_CANCEL)"
run dob_pipe-FILL_COUNTS_DRAIN        dob_pipe.m "memory write never replaces newer data" \
  "$(rule_off FILL_COUNTS_DRAIN)"
run dob_pipe-ATTRIBUTE_HOLD           dob_pipe.m "memory write never replaces newer data" \
  "$(rule_off ATTRIBUTE_HOLD)"
run dob_pipe-fill-waits-for-itself    dob_pipe.m "deadlock" \
  's/^    after := loaded;$/    after := loaded + 1;/'

if [ "$failures" -ne 0 ]; then
  echo "model: $failures run(s) gave the wrong verdict"
  exit 1
fi
echo "model: every run gave the expected verdict"
