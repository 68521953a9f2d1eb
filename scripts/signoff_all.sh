#!/usr/bin/env bash
# Sign-off of every level from the built layouts, then the project's own checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff-all

passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "build/signoff-all/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "-- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "-- $name: FAIL"
  fi
  tail -3 "build/signoff-all/$name.log"
}

# The partition first: the top's levels check reads its verdict.
check signoff-pdu_group signoff run signoff/pdu_group.toml -j 8
check signoff-dupion_pdu signoff run signoff/dupion_pdu.toml -j 8

# Own checks on the final layouts
check floorplan-pdu_group make check-floorplan-pdu_group CHECK_DB=build/pdu_group/6_final.odb
check floorplan-dupion_pdu make check-floorplan-dupion_pdu TOP_CHECK_DB=build/dupion_pdu/6_final.odb
check scan-pdu_group make scan-pdu_group
check scan-dupion_pdu make scan-dupion_pdu
check xcheck-netlist make xcheck-netlist
check flat-timing make flat-timing
check slvt-share make slvt-share

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
