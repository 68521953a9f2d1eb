#!/usr/bin/env bash
# make signoff: both levels to GDS with their sign-off runs and own checks, then the kit update and the spare cells
set -u
cd "$(dirname "$0")/.."
log_dir=build/signoff-build
mkdir -p "$log_dir"
results=$log_dir/results.txt

# Restart point. From an empty folder the whole run can take longer than a
# working day on a slow machine. `make signoff SIGNOFF_FROM=top` starts at
# the top's frozen build in a build folder where an earlier run has passed
# every partition step: it keeps those results, runs the partition's make
# stages again and stops if they change any of its final databases, since
# the kept sign-off results would then be stale. The partition's sign-offs
# and own checks are not run again.
from=${SIGNOFF_FROM:-}
partition_steps="synth-dupion_pdu build-pdu_group signoff-pdu_group floorplan-pdu_group
  scan-pdu_group xcheck-netlist build-kit-pdu_group signoff-pdu_group_eco banned-pdu_group
  macros-pdu_group floorplan-pdu_group_eco scan-pdu_group_eco build-spare-pdu_group
  signoff-pdu_group_spare banned-pdu_group_spare macros-pdu_group_spare
  floorplan-pdu_group_spare scan-pdu_group_spare"
partition_dbs="build/pdu_group/6_final.odb build/eco/pdu_group/6_final.odb build/spare/pdu_group/6_final.odb"
case "$from" in
  '') : > "$results" ;;
  top)
    missing=
    for s in $partition_steps; do
      grep -qx "pass $s" "$results" 2>/dev/null || missing="$missing $s"
    done
    if [ -n "$missing" ]; then
      echo "signoff: SIGNOFF_FROM=top needs an earlier pass of every partition step in $results; missing:$missing"
      exit 1
    fi
    kept=$(mktemp)
    for s in $partition_steps; do echo "pass $s"; done > "$kept"
    mv "$kept" "$results"
    ;;
  *) echo "signoff: SIGNOFF_FROM must be empty or top, not '$from'"; exit 1 ;;
esac

# The top is built against the finished partition's views.
export PARTITION_VIEW_STAGE=6_final

# Thread counts
# They are fixed, since the detailed router's result depends on them. The
# partition's work runs beside the top's build. A top detailed route takes
# most of the machine's memory, so nothing else heavy runs beside it, and
# the top's sign-off runs wait until it ends.
partition_cores=12
synth_cores=2
top_cores=11
side_cores=4
frozen_side_cores=2
signoff_cores=6
kit_cores=8

step() {
  local name=$1
  shift
  echo "== $(date -u '+%F %T') $name: $*"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "pass $name" >> "$results"
    echo "-- $(date -u '+%F %T') $name: pass"
  else
    echo "FAIL $name" >> "$results"
    echo "-- $(date -u '+%F %T') $name: FAIL"
    tail -5 "$log_dir/$name.log"
    return 1
  fi
}

finish() {
  grep '^FAIL' "$results" | sed 's/^FAIL/failed:/'
  echo "signoff: $(grep -c '^pass' "$results") passed, $(grep -c '^FAIL' "$results") failed"
  ! grep -q '^FAIL' "$results"
  exit $?
}

# Tools and variables, before the first stage
step preflight scripts/preflight.sh || finish

group=build/pdu_group/6_final.odb
top=build/dupion_pdu/6_final.odb
kit_group=build/eco/pdu_group/6_final.odb
kit_top=build/eco/dupion_pdu/6_final.odb
banned=build/eco/kit/banned_cells.txt
spare_group=build/spare/pdu_group/6_final.odb
spare_top=build/spare/dupion_pdu/6_final.odb

if [ "$from" = top ]; then
  # The partition's stages are up to date, or the kept results are void
  before=$(sha256sum $partition_dbs)
  step resume-partition make synth-dupion_pdu finish-pdu_group finish-kit-pdu_group views-kit-pdu_group \
    finish-spare-pdu_group views-spare-pdu_group NUM_CORES=$side_cores || finish
  if [ "$(sha256sum $partition_dbs)" != "$before" ]; then
    echo "FAIL resume-unchanged" >> "$results"
    echo "signoff: the partition's make stages changed its final databases; run make signoff from an empty SIGNOFF_FROM"
    finish
  fi
  echo "pass resume-unchanged" >> "$results"
  side_status=0
else

# Partition, and the top's synthesis beside it
step synth-dupion_pdu make synth-dupion_pdu NUM_CORES=$synth_cores &
synth_job=$!
step build-pdu_group make finish-pdu_group NUM_CORES=$partition_cores
group_status=$?
wait $synth_job
synth_status=$?
[ $group_status -eq 0 ] && [ $synth_status -eq 0 ] || finish

# Partition sign-off, own checks, kit update and spare cells, beside the
# top's build. Each level's sign-off runs before the top's, whose levels
# check reads it. The kit update and the spare cells go first, since the
# top's kit update and spare stage wait for their views, and their
# sign-offs run beside the next build.
(
  step signoff-pdu_group signoff run signoff/pdu_group.toml -j $frozen_side_cores --record
  step floorplan-pdu_group make check-floorplan-pdu_group CHECK_DB=$group
  step scan-pdu_group make scan-pdu_group
  step xcheck-netlist make xcheck-netlist
) &
frozen_side_job=$!
(
  step build-kit-pdu_group make finish-kit-pdu_group views-kit-pdu_group NUM_CORES=$side_cores || exit 1

  # Release 1.1 of the partition: spare cells on the kit update's layout
  (
    step build-spare-pdu_group make finish-spare-pdu_group views-spare-pdu_group NUM_CORES=$side_cores || exit 0
    step signoff-pdu_group_spare signoff run signoff/pdu_group_spare.toml -j $side_cores --record
    step banned-pdu_group_spare openroad -python -exit scripts/count_banned.py --db $spare_group --banned $banned
    step macros-pdu_group_spare openroad -python -exit scripts/compare_macros.py --start $kit_group --db $spare_group
    step floorplan-pdu_group_spare make check-floorplan-pdu_group CHECK_DB=$spare_group
    step scan-pdu_group_spare env SCAN_BUILD=build/scan-spare SCAN_GROUP_ODB=$spare_group scripts/scan_shift.sh group final
  ) &
  spare_side_job=$!

  step signoff-pdu_group_eco signoff run signoff/pdu_group_eco.toml -j $side_cores --record
  step banned-pdu_group openroad -python -exit scripts/count_banned.py --db $kit_group --banned $banned
  step macros-pdu_group openroad -python -exit scripts/compare_macros.py --start $group --db $kit_group
  step floorplan-pdu_group_eco make check-floorplan-pdu_group CHECK_DB=$kit_group
  step scan-pdu_group_eco env SCAN_BUILD=build/scan-eco SCAN_GROUP_ODB=$kit_group scripts/scan_shift.sh group final
  wait $spare_side_job
) &
side_job=$!
fi

step build-dupion_pdu make finish-dupion_pdu NUM_CORES=$top_cores
top_status=$?
if [ "$from" != top ]; then
  wait $side_job
  side_status=$?
  wait $frozen_side_job
fi
[ $top_status -eq 0 ] || finish

# Top sign-off and own checks on the frozen layouts, beside the top's kit
# update. The kit update's reroute reaches its peak of about 36 GB in its
# last passes, by which time the sign-off (about 15 GB) has ended.
(
  step signoff-dupion_pdu signoff run signoff/dupion_pdu.toml -j $signoff_cores --record
  step floorplan-dupion_pdu make check-floorplan-dupion_pdu TOP_CHECK_DB=$top
  step scan-dupion_pdu make scan-dupion_pdu
  step flat-timing make flat-timing
  step slvt-share make slvt-share SLVT_DBS="$group $top"
) &
frozen_job=$!

# Kit update of the top, its sign-off and own checks
kit_status=1
if [ $side_status -eq 0 ]; then
  step build-kit-dupion_pdu make finish-kit-dupion_pdu NUM_CORES=$kit_cores
  kit_status=$?
fi
wait $frozen_job
[ $kit_status -eq 0 ] || finish

# The kit update's sign-off beside the top's spare stage, whose
# incremental route is far lighter than the kit update's reroute
( step signoff-dupion_pdu_eco signoff run signoff/dupion_pdu_eco.toml -j $signoff_cores --record ) &
kit_signoff_job=$!
spare_status=1
if grep -q '^pass build-spare-pdu_group$' "$results"; then
  step build-spare-dupion_pdu make finish-spare-dupion_pdu NUM_CORES=$kit_cores
  spare_status=$?
fi

# Release 1.1's sign-off starts as soon as its layout is written, on the
# cores that the spare stage leaves, rather than after the kit update's
# sign-off and checks. Each sign-off run takes about 15 GB.
spare_signoff_job=
if [ $spare_status -eq 0 ]; then
  ( step signoff-dupion_pdu_spare signoff run signoff/dupion_pdu_spare.toml -j $kit_cores --record ) &
  spare_signoff_job=$!
fi
wait $kit_signoff_job
step banned-dupion_pdu openroad -python -exit scripts/count_banned.py --db $kit_top --banned $banned
step macros-dupion_pdu openroad -python -exit scripts/compare_macros.py --start $top --db $kit_top
step floorplan-dupion_pdu_eco make check-floorplan-dupion_pdu TOP_CHECK_DB=$kit_top
step scan-dupion_pdu_eco env SCAN_BUILD=build/scan-eco SCAN_GROUP_ODB=$kit_group SCAN_TOP_ODB=$kit_top \
  scripts/scan_shift.sh top final
step slvt-share-eco make slvt-share SLVT_DBS="$kit_group $kit_top"

# Flat timing on the kit sign-off's netlists and its parasitics at the
# raised capacitance
eco_signoff=build/signoff
step flat-timing-eco env FLAT_OUT=build/flat/eco \
  FLAT_TOP_NETLIST=$eco_signoff/dupion_pdu_eco/layout/final.v \
  FLAT_PARTITION_NETLIST=$eco_signoff/pdu_group_eco/layout/final.v \
  FLAT_TOP_SPEF=$eco_signoff/dupion_pdu_eco/parasitics/@CORNER@.spef \
  FLAT_PARTITION_SPEF=$eco_signoff/pdu_group_eco/parasitics/@CORNER@.spef \
  FLAT_SOURCE=signoff scripts/flat_timing.sh

# Release 1.1 of the top, its sign-off and own checks
[ $spare_status -eq 0 ] || finish
wait $spare_signoff_job
step banned-dupion_pdu_spare openroad -python -exit scripts/count_banned.py --db $spare_top --banned $banned
step macros-dupion_pdu_spare openroad -python -exit scripts/compare_macros.py --start $kit_top --db $spare_top
step floorplan-dupion_pdu_spare make check-floorplan-dupion_pdu TOP_CHECK_DB=$spare_top
step scan-dupion_pdu_spare env SCAN_BUILD=build/scan-spare SCAN_GROUP_ODB=$spare_group SCAN_TOP_ODB=$spare_top \
  scripts/scan_shift.sh top final
step slvt-share-spare make slvt-share SLVT_DBS="$spare_group $spare_top"
step flat-timing-spare env FLAT_OUT=build/flat/spare \
  FLAT_TOP_NETLIST=$eco_signoff/dupion_pdu_spare/layout/final.v \
  FLAT_PARTITION_NETLIST=$eco_signoff/pdu_group_spare/layout/final.v \
  FLAT_TOP_SPEF=$eco_signoff/dupion_pdu_spare/parasitics/@CORNER@.spef \
  FLAT_PARTITION_SPEF=$eco_signoff/pdu_group_spare/parasitics/@CORNER@.spef \
  FLAT_SOURCE=signoff scripts/flat_timing.sh

finish
