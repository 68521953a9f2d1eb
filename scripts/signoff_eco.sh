#!/usr/bin/env bash
# Sign-off of the kit update's ECO at both levels, then the project's own checks on its layouts
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff-eco

passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "build/signoff-eco/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "-- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "-- $name: FAIL"
  fi
  tail -3 "build/signoff-eco/$name.log"
}

group=build/eco/pdu_group/6_final.odb
top=build/eco/dupion_pdu/6_final.odb
banned=build/eco/kit/banned_cells.txt

# The partition first: the top's levels check reads its verdict.
check signoff-pdu_group_eco signoff run signoff/pdu_group_eco.toml -j 8
check signoff-dupion_pdu_eco signoff run signoff/dupion_pdu_eco.toml -j 8

# Own checks on the ECO layouts
check banned-pdu_group openroad -python -exit scripts/count_banned.py --db $group --banned $banned
check banned-dupion_pdu openroad -python -exit scripts/count_banned.py --db $top --banned $banned
check macros-pdu_group openroad -python -exit scripts/compare_macros.py --start build/pdu_group/6_final.odb --db $group
check macros-dupion_pdu openroad -python -exit scripts/compare_macros.py --start build/dupion_pdu/6_final.odb --db $top
check floorplan-pdu_group make check-floorplan-pdu_group CHECK_DB=$group
check floorplan-dupion_pdu make check-floorplan-dupion_pdu TOP_CHECK_DB=$top
check scan-pdu_group env SCAN_BUILD=build/scan-eco SCAN_GROUP_ODB=$group scripts/scan_shift.sh group final
check scan-dupion_pdu env SCAN_BUILD=build/scan-eco SCAN_GROUP_ODB=$group SCAN_TOP_ODB=$top scripts/scan_shift.sh top final
check slvt-share make slvt-share SLVT_DBS="$group $top"

# Flat timing on the ECO sign-off's netlists and its parasitics at the
# raised capacitance
eco_signoff=build/signoff
check flat-timing env FLAT_OUT=build/flat/eco \
  FLAT_TOP_NETLIST=$eco_signoff/dupion_pdu_eco/layout/final.v \
  FLAT_PARTITION_NETLIST=$eco_signoff/pdu_group_eco/layout/final.v \
  FLAT_TOP_SPEF=$eco_signoff/dupion_pdu_eco/parasitics/@CORNER@.spef \
  FLAT_PARTITION_SPEF=$eco_signoff/pdu_group_eco/parasitics/@CORNER@.spef \
  FLAT_SOURCE=signoff scripts/flat_timing.sh

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff-eco: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
