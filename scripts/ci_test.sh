#!/usr/bin/env bash
# Every check that CI runs on a landing, with one line of outcome each
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "-- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "-- $name: FAIL"
    tail -40 "build/ci/$name.log"
  fi
}

# Reference model and the four-state reset check of the RTL
step model-self-test python3 model/pdu_model.py --self-test
step xcheck-rtl make xcheck-rtl

# Function of both levels, in the background while the flow runs. Each run
# has a folder of its own, because a run empties its folder and the early
# runs below go on at the same time.
( signoff run signoff/pdu_group.toml --only lock,design,bench,mutants,coverage \
    --out build/signoff/function-pdu_group > build/ci/function-pdu_group.log 2>&1
  echo $? > build/ci/function-pdu_group.rc
  signoff run signoff/dupion_pdu.toml --only lock,design,bench,mutants,coverage \
    --out build/signoff/function-dupion_pdu > build/ci/function-dupion_pdu.log 2>&1
  echo $? > build/ci/function-dupion_pdu.rc ) &
bench_job=$!

# Partition flow through global placement, then its early sign-off and the
# floorplan and scan check on the placed database
step flow-pdu_group make gpl-pdu_group
step early-pdu_group signoff run signoff/pdu_group.toml --early build/pdu_group/3_1_gpl.odb --out build/signoff/early-pdu_group
step floorplan-pdu_group make check-floorplan-pdu_group CHECK_DB=build/pdu_group/3_1_gpl.odb

# Top synthesis and its early sign-off on the netlist
step synth-dupion_pdu make synth-dupion_pdu
step early-dupion_pdu signoff run signoff/dupion_pdu.toml --early build/dupion_pdu/1_synth.v --out build/signoff/early-dupion_pdu

# The bench's done report check on one forced bad report
step bench-done-check make bench-done-check

# The restart points of make signoff, on stub tools
step signoff-driver-check make signoff-driver-check

# The top spare stage's router-report reader, on good and bad reports
step spare-markers-check make spare-markers-check

wait "$bench_job"
for level in pdu_group dupion_pdu; do
  step "bench-$level" bash -c "cat build/ci/function-$level.log; exit \$(cat build/ci/function-$level.rc)"
done

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
