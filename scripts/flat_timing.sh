#!/usr/bin/env bash
# Flat timing of dupion_pdu and its four pdu_group placements in sta
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
script=$root/scripts/flat_timing.tcl
build=${FLAT_BUILD_DIR:-$root/build}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
timeout=${FLAT_TIMEOUT:-1800}
source_kind=${FLAT_SOURCE:-auto}

fail() {
  echo "flat timing: FAIL: $*" >&2
  exit 1
}

for tool in sta openroad timeout; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# First of the named files that exists
latest() {
  for path in "$@"; do
    if [ -f "$path" ]; then
      echo "$path"
      return
    fi
  done
}

# Input source
# auto takes sign-off's own outputs, else the flow's final files. Estimates
# from placed databases are only ever run when asked for.
signoff_top=$build/signoff/dupion_pdu
signoff_group=$build/signoff/pdu_group
if [ "$source_kind" = auto ]; then
  if [ -f $signoff_top/layout/final.v ] && [ -f $signoff_group/layout/final.v ]; then
    source_kind=signoff
  elif [ -f $build/dupion_pdu/6_final.odb ] && [ -f $build/pdu_group/6_final.odb ]; then
    source_kind=final
  else
    fail "no sign-off outputs and no 6_final.odb at both levels (FLAT_SOURCE=estimate times the placed databases)"
  fi
fi

out=${FLAT_OUT:-$build/flat/$source_kind}
rm -rf "$out"
mkdir -p "$out/inputs"

# Netlist and parasitics of one level from its database, in openroad
prepare() {
  local level=$1 database=$2 netlist=$3 parasitics=$4
  echo "flat timing: $level from $database ($parasitics)"
  FLAT_STEP=prepare FLAT_DATABASE=$database FLAT_NETLIST_OUT=$netlist \
    FLAT_SPEF_OUT=$out/inputs/$level.spef FLAT_PARASITICS=$parasitics \
    timeout $timeout openroad -exit -no_init -threads 4 "$script" \
    > "$out/inputs/$level.log" 2>&1 || {
      tail -20 "$out/inputs/$level.log"
      fail "preparing $level failed or timed out, see $out/inputs/$level.log"
    }
}

case $source_kind in
  signoff)
    top_netlist=${FLAT_TOP_NETLIST:-$signoff_top/layout/final.v}
    partition_netlist=${FLAT_PARTITION_NETLIST:-$signoff_group/layout/final.v}
    top_spef=${FLAT_TOP_SPEF:-$signoff_top/parasitics/@CORNER@.spef}
    partition_spef=${FLAT_PARTITION_SPEF:-$signoff_group/parasitics/@CORNER@.spef}
    clocks=${FLAT_CLOCKS:-propagated}
    ;;
  final)
    top_netlist=${FLAT_TOP_NETLIST:-$build/dupion_pdu/6_final.v}
    partition_netlist=${FLAT_PARTITION_NETLIST:-$build/pdu_group/6_final.v}
    top_spef=${FLAT_TOP_SPEF:-}
    partition_spef=${FLAT_PARTITION_SPEF:-}
    if [ -z "$top_spef" ]; then
      prepare dupion_pdu "${FLAT_TOP_DB:-$build/dupion_pdu/6_final.odb}" "" extract
      top_spef=$out/inputs/dupion_pdu.spef
    fi
    if [ -z "$partition_spef" ]; then
      prepare pdu_group "${FLAT_PARTITION_DB:-$build/pdu_group/6_final.odb}" "" extract
      partition_spef=$out/inputs/pdu_group.spef
    fi
    clocks=${FLAT_CLOCKS:-propagated}
    ;;
  estimate)
    top_db=${FLAT_TOP_DB:-$(latest $build/dupion_pdu/{6_final,5_route,4_cts,3_place}.odb)}
    partition_db=${FLAT_PARTITION_DB:-$(latest $build/pdu_group/{6_final,5_route,4_cts,3_place}.odb)}
    [ -n "$top_db" ] || fail "no placed database of dupion_pdu"
    [ -n "$partition_db" ] || fail "no placed database of pdu_group"
    prepare dupion_pdu "$top_db" $out/inputs/dupion_pdu.v estimate
    prepare pdu_group "$partition_db" $out/inputs/pdu_group.v estimate
    top_netlist=$out/inputs/dupion_pdu.v
    partition_netlist=$out/inputs/pdu_group.v
    top_spef=$out/inputs/dupion_pdu.spef
    partition_spef=$out/inputs/pdu_group.spef

    # A database before its level's CTS stage has no tree.
    if [ -z "${FLAT_CLOCKS:-}" ]; then
      case $top_db:$partition_db in
        */3_place.odb:*/3_place.odb) clocks=ideal ;;
        */3_place.odb:*) clocks=partition ;;
        *) clocks=propagated ;;
      esac
    else
      clocks=$FLAT_CLOCKS
    fi
    ;;
  *)
    fail "FLAT_SOURCE is auto, signoff, final or estimate, not $source_kind"
    ;;
esac

# One sta session a mode and corner, two at a time
run_session() {
  local mode=$1 corner=$2
  local dir=$out/$mode.$corner
  mkdir -p "$dir"
  local start=$SECONDS
  # The sign-off names its parasitics by corner (SS, FF).
  local spef_corner=$corner
  case $corner in
    slow) spef_corner=SS ;;
    fast) spef_corner=FF ;;
  esac
  FLAT_STEP=time FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CLOCKS=$clocks FLAT_OUT_DIR=$dir \
    FLAT_TOP_NETLIST=$top_netlist FLAT_PARTITION_NETLIST=$partition_netlist \
    FLAT_TOP_SPEF=${top_spef//@CORNER@/$spef_corner} FLAT_PARTITION_SPEF=${partition_spef//@CORNER@/$spef_corner} \
    timeout $timeout sta -no_init -no_splash -threads 4 -exit "$script" > "$dir/sta.log" 2>&1
  echo $? > "$dir/status"
  echo $((SECONDS - start)) > "$dir/seconds"
}

sessions=()
for mode in $modes; do
  for corner in $corners; do
    sessions+=("$mode $corner")
  done
done
for ((index = 0; index < ${#sessions[@]}; index += 2)); do
  run_session ${sessions[index]} &
  if ((index + 1 < ${#sessions[@]})); then
    run_session ${sessions[index + 1]} &
  fi
  wait
done

# Verdict
# Liberty's STA-1212 warnings about output-port timing groups are the kit's
# own and are left out. Any other error, a failed link or a SPEF name that
# matches nothing fails the session.
report=$out/report.txt
status=0
latencies=""
{
  if [ $source_kind = estimate ]; then
    echo "dupion_pdu flat timing: ESTIMATE from placed databases ($top_db, $partition_db), clocks $clocks"
  else
    echo "dupion_pdu flat timing: $source_kind inputs, clocks $clocks"
  fi
  echo "top netlist $top_netlist"
  echo "partition netlist $partition_netlist"
  echo "top parasitics $top_spef"
  echo "partition parasitics $partition_spef (read once for each placement)"
  echo "constraints ${FLAT_SDC_DIR:-constraints}/dupion_pdu.MODE.sdc"
  echo
  printf "%-6s %-5s %12s %12s %12s %12s %12s %8s  %s\n" mode corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps unannotated seconds result
} > "$report"
for session in "${sessions[@]}"; do
  set -- $session
  dir=$out/$1.$2
  problems=()
  code=$(cat "$dir/status")
  case $code in
    0) ;;
    124) problems+=("timed out after $timeout s") ;;
    *) problems+=("sta exited with $code") ;;
  esac
  first=$(grep -v 'Warning 1212' "$dir/sta.log" | grep -Ei -m1 'error|black box|not found|unknown|segmentation|abort')
  if [ -n "$first" ]; then
    problems+=("sta.log: $first")
  fi
  declare -A figure=()
  if [ -f "$dir/figures.txt" ]; then
    while read -r key value; do
      figure[$key]=$value
    done < "$dir/figures.txt"
  fi
  for key in setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps unannotated; do
    [ -n "${figure[$key]:-}" ] || { problems+=("no $key"); figure[$key]=-; }
  done
  if [ "${figure[setup_wns_ps]}" != - ] && awk "BEGIN { exit !(${figure[setup_wns_ps]} < 0) }"; then
    problems+=("negative setup slack")
  fi
  if [ "${figure[hold_wns_ps]}" != - ] && awk "BEGIN { exit !(${figure[hold_wns_ps]} < 0) }"; then
    problems+=("negative hold slack")
  fi
  if [ "${figure[unannotated]}" != - ] && [ "${figure[unannotated]}" != 0 ]; then
    problems+=("${figure[unannotated]} loaded nets without parasitics")
  fi
  result=PASS
  if ((${#problems[@]})); then
    result="FAIL ($(IFS=,; echo "${problems[*]}" | sed 's/,/, /g'))"
    status=1
  fi
  printf "%-6s %-5s %12s %12s %12s %12s %12s %8s  %s\n" $1 $2 "${figure[setup_wns_ps]}" "${figure[setup_tns_ps]}" \
    "${figure[hold_wns_ps]}" "${figure[hold_tns_ps]}" "${figure[unannotated]}" "$(cat "$dir/seconds")" "$result" >> "$report"
  latencies+=" $1/$2 ${figure[top_ideal_latency_ps]:--}"
  unset figure
done
if [ "$clocks" = partition ]; then
  {
    echo
    echo "The top has no clock tree yet: its clocks are ideal, with a latency equal to the mean of"
    echo "the placements' register clock arrivals (ps:$latencies), and each placement's tree"
    echo "starts at its root buffers with no delay."
  } >> "$report"
fi
{
  echo
  echo "Worst paths, setup and hold, by mode and corner"
  for session in "${sessions[@]}"; do
    set -- $session
    for check in setup hold; do
      echo
      echo "$1 $2 $check"
      awk '/^Startpoint/ { exit } /^Endpoint  / { rows = 0; print; next } /^---/ { rows = 1; next } rows && NF { if (rows++ <= 3) print } !NF { rows = 0 }' \
        "$out/$1.$2/$check.rpt" 2>/dev/null | head -12
    done
  done
} >> "$report"

cat "$report"
if ((status)); then
  echo "flat timing: FAIL, see $out" >&2
else
  echo "flat timing: PASS"
fi
exit $status
