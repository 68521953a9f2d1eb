#!/usr/bin/env bash
# Scan shift simulation of every chain: scripts/scan_shift.sh group|top [placed|final]
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "scan_shift: FAIL: $*" >&2
  exit 1
}

level=${1:-}
stage=${2:-placed}
case $level in
  group) design=pdu_group chains=8 ;;
  top) design=dupion_pdu chains=40 ;;
  *) fail "usage: scripts/scan_shift.sh group|top [placed|final]" ;;
esac
case $stage in
  placed) database=3_place.odb ;;
  final) database=6_final.odb ;;
  *) fail "unknown stage: $stage (placed or final)" ;;
esac

build=${SCAN_BUILD:-build/scan}
time_limit=${SCAN_TIMEOUT:-900}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
group_odb=${SCAN_GROUP_ODB:-build/pdu_group/$database}
top_odb=${SCAN_TOP_ODB:-build/dupion_pdu/$database}
bench=tests/scan/scan_tb.sv

# Tools and inputs
for tool in openroad iverilog vvp python3 timeout sed; do
  command -v "$tool" > /dev/null || fail "missing tool: $tool"
done
icarus_version=$(iverilog -V 2>&1 || true)
[[ $icarus_version == *"version 13"* ]] || fail "Icarus Verilog 13 expected, found: ${icarus_version%%$'\n'*}"

require() {
  local file
  for file in "$@"; do
    [[ -s $file ]] || fail "missing file: $file"
  done
}

require "$bench" tests/scan/scan_chains.py tests/scan/write_netlist.tcl sim/fakeram7_64x256.v sim/fakeregfile_128x64.v
mkdir -p "$build"

# ASAP7 cell models
# Renamed copies of the RVT models stand in for LVT and SLVT, as in the
# four-state check. Sequential outputs get 20 ps of delay in our copies,
# because with zero-delay flops a bit can race through to a flop behind a
# clock gate or a deeper tree branch and be captured one edge early. The
# gates that only form timing-check conditions are dropped, which halves the
# events per flop; Icarus does not run the checks anyway.
cell_dir=$flow_home/platforms/asap7/verilog/stdcell
cell_sources=("$cell_dir"/asap7sc7p5t_*_RVT_*.v "$cell_dir"/empty.v)
require "${cell_sources[@]}"
[[ ${#cell_sources[@]} -eq 6 ]] || fail "expected five RVT model files in $cell_dir"
cat "${cell_sources[@]}" \
  | sed -E -e 's/^(\s*)buf \((QN?),/\1buf #(0.02) (\2,/' \
      -e '/\/\/ Additional timing gates/,/^\s*specify/{/^\s*specify/!d}' > "$build/asap7_rvt.v"
grep -q 'buf #(0.02) (QN,' "$build/asap7_rvt.v" || fail "no flop output found to delay in the cell models"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$build/asap7_rvt.v" > "$build/asap7_lvt.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$build/asap7_rvt.v" > "$build/asap7_slvt.v"
models=("$build/asap7_rvt.v" "$build/asap7_lvt.v" "$build/asap7_slvt.v" sim/fakeram7_64x256.v sim/fakeregfile_128x64.v)

# Netlists
# A netlist is written again whenever its database is newer. SCAN_*_NETLIST
# points the run at a netlist written elsewhere (a broken copy, for one).
write_netlist() {
  local odb=$1 netlist=$2
  require "$odb"
  if [[ -s $netlist && $netlist -nt $odb ]]; then
    return
  fi
  SCAN_ODB=$odb SCAN_NETLIST=$netlist.tmp timeout "$time_limit" openroad -exit -no_init -threads 4 \
    -log "$netlist.log" tests/scan/write_netlist.tcl > /dev/null 2>&1 \
    || { tail -5 "$netlist.log" >&2; fail "netlist of $odb not written, see $netlist.log"; }
  mv "$netlist.tmp" "$netlist"
}

start=$SECONDS
group_netlist=${SCAN_GROUP_NETLIST:-}
if [[ -z $group_netlist ]]; then
  group_netlist=$build/pdu_group_$stage.v
  write_netlist "$group_odb" "$group_netlist"
fi
netlists=("$group_netlist")
if [[ $level == top ]]; then
  top_netlist=${SCAN_TOP_NETLIST:-}
  if [[ -z $top_netlist ]]; then
    top_netlist=$build/dupion_pdu_$stage.v
    write_netlist "$top_odb" "$top_netlist"
  fi
  netlists=("$top_netlist" "$group_netlist")
fi
require "${netlists[@]}"
written=$SECONDS

# Chain map and expectations
run=$build/${level}_$stage
mkdir -p "$run"
partition_option=()
[[ $level == top ]] && partition_option=(--partition-netlist "$group_netlist")
structure=0
python3 tests/scan/scan_chains.py --netlist "${netlists[0]}" "${partition_option[@]}" --chains "$chains" \
  --models "${models[@]}" --out-dir "$run" --stem scan > "$run/structure.log" 2>&1 || structure=$?
cat "$run/structure.log"
[[ -s $run/scan_chains.svh && -s $run/scan_dut.svh ]] \
  || fail "$level $stage: chains could not be traced, see $run/structure.log"
traced=$SECONDS

# Compile and shift
if ! iverilog -g2012 -I "$run" -s scan_tb -o "$run/scan.vvp" "$bench" "${netlists[@]}" "${models[@]}" \
    > "$run/compile.log" 2>&1; then
  grep -i "error" "$run/compile.log" | head -20 >&2 || true
  fail "$level $stage: compile error, see $run/compile.log"
fi
compiled=$SECONDS

status=0
timeout "$time_limit" vvp -n "$run/scan.vvp" > "$run/shift.log" 2>&1 || status=$?
finished=$SECONDS
grep "^SCAN" "$run/shift.log" || true
echo "scan_shift: $level $stage: netlists $((written - start)) s, trace $((traced - written)) s," \
  "compile $((compiled - traced)) s, shift $((finished - compiled)) s"

[[ $status -ne 124 ]] || fail "$level $stage: simulation timed out after $time_limit s"
[[ $status -eq 0 ]] || fail "$level $stage: vvp exited with status $status, see $run/shift.log"
grep -q "^SCAN PASS" "$run/shift.log" || fail "$level $stage: shift check failed, see $run/shift.log"
[[ $structure -eq 0 ]] || fail "$level $stage: chain structure check failed, see $run/structure.log"
echo "scan_shift: $level $stage: pass"
