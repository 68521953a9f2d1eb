#!/usr/bin/env bash
# make signoff: both levels to GDS with their sign-off runs and own checks, then the kit update and the spare cells
set -u
cd "$(dirname "$0")/.."
log_dir=build/signoff-build
mkdir -p "$log_dir"
results=$log_dir/results.txt

# Restart points. From an empty folder the whole run can take longer than a
# working day on a slow machine, so it can be taken up again in the same
# build folder:
#   SIGNOFF_FROM=top   keeps the passed partition steps of the last run and
#                      runs the top's steps again;
#   SIGNOFF_FROM=last  keeps every step that passed in earlier runs.
# Make stages always run again; make's stamps leave an up-to-date stage
# alone. If one of them changes a final database that existed before, no
# kept result is used from then on. A kept sign-off is used only while every
# input that its report.json lists still has the same SHA-256, and if one has
# changed no kept result is used from then on. A kept own check stands while
# no database has changed; its script is not compared, so after a change to
# an own check's script run from the start. Kept steps are logged as kept.
from=${SIGNOFF_FROM:-}
kept=$log_dir/kept.txt
partition_steps="synth-dupion_pdu build-pdu_group signoff-pdu_group floorplan-pdu_group
  scan-pdu_group xcheck-netlist build-kit-pdu_group signoff-pdu_group_eco banned-pdu_group
  macros-pdu_group floorplan-pdu_group_eco scan-pdu_group_eco build-spare-pdu_group
  signoff-pdu_group_spare banned-pdu_group_spare macros-pdu_group_spare
  floorplan-pdu_group_spare scan-pdu_group_spare"
case "$from" in
  '')
    rm -f "$kept"
    ;;
  top)
    missing=
    for s in $partition_steps; do
      grep -qx "pass $s" "$results" 2>/dev/null || missing="$missing $s"
    done
    if [ -n "$missing" ]; then
      echo "signoff: SIGNOFF_FROM=top needs an earlier pass of every partition step in $results; missing:$missing"
      exit 1
    fi
    for s in $partition_steps; do echo "pass $s"; done > "$kept.new"
    mv "$kept.new" "$kept"
    ;;
  last)
    if [ ! -s "$results" ] && [ ! -s "$kept" ]; then
      echo "signoff: SIGNOFF_FROM=last needs an earlier run's $results"
      exit 1
    fi
    cat "$kept" "$results" 2>/dev/null | grep '^pass ' | grep -v '^pass \(preflight\|resume-\)' \
      | sort -u > "$kept.new"
    mv "$kept.new" "$kept"
    ;;
  *) echo "signoff: SIGNOFF_FROM must be empty, top or last, not '$from'"; exit 1 ;;
esac
: > "$results"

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

# Final databases of the make stages, to see whether a stage was rebuilt
stage_outputs() {
  case $1 in
    synth-dupion_pdu) echo build/dupion_pdu/1_synth.v ;;
    build-pdu_group) echo build/pdu_group/6_final.odb ;;
    build-kit-pdu_group) echo build/eco/pdu_group/6_final.odb ;;
    build-spare-pdu_group) echo build/spare/pdu_group/6_final.odb ;;
    build-dupion_pdu) echo build/dupion_pdu/6_final.odb ;;
    build-kit-dupion_pdu) echo build/eco/dupion_pdu/6_final.odb ;;
    build-spare-dupion_pdu) echo build/spare/dupion_pdu/6_final.odb ;;
  esac
}

# A kept sign-off stands while every input that its report lists is unchanged
kept_pass() {
  local name=$1
  case $name in
    signoff-*)
      python3 - "build/signoff/${name#signoff-}/report.json" <<'PY'
import hashlib, json, os, sys
try:
    report = json.load(open(sys.argv[1]))
    inputs = report["inputs"]
except (OSError, ValueError, KeyError):
    sys.exit(1)
if report.get("verdict") != "PASS" or not inputs:
    sys.exit(1)
for path, digest in inputs.items():
    if not os.path.isfile(path):
        sys.exit(1)
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    if h.hexdigest() != digest:
        sys.exit(1)
PY
      ;;
  esac
}

step() {
  local name=$1
  shift
  local outputs before=
  outputs=$(stage_outputs "$name")
  if [ -z "$outputs" ] && [ -s "$kept" ] && grep -qx "pass $name" "$kept"; then
    if kept_pass "$name"; then
      echo "pass $name" >> "$results"
      echo "-- $(date -u '+%F %T') $name: kept from an earlier run"
      return 0
    fi
    rm -f "$kept"
    echo "-- $name: the inputs of its earlier pass changed, so no kept result is used from here on"
  fi
  [ -n "$outputs" ] && [ -f "$outputs" ] && before=$(sha256sum "$outputs")
  echo "== $(date -u '+%F %T') $name: $*"
  local status=0
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "pass $name" >> "$results"
    echo "-- $(date -u '+%F %T') $name: pass"
  else
    status=1
    echo "FAIL $name" >> "$results"
    echo "-- $(date -u '+%F %T') $name: FAIL"
    tail -5 "$log_dir/$name.log"
  fi
  if [ -n "$before" ] && [ -e "$kept" ] && [ "$(sha256sum "$outputs" 2>/dev/null)" != "$before" ]; then
    rm -f "$kept"
    echo "-- $name rebuilt $outputs: no kept result is used from here on"
  fi
  return $status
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

step build-dupion_pdu make finish-dupion_pdu NUM_CORES=$top_cores
top_status=$?
wait $side_job
side_status=$?
wait $frozen_side_job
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
