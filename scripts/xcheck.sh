#!/usr/bin/env bash
# Four-state reset check in Icarus: scripts/xcheck.sh rtl|netlist [top|group ...]
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "xcheck: FAIL: $*" >&2
  exit 1
}

mode=${1:-}
[[ $mode == rtl || $mode == netlist ]] || fail "usage: scripts/xcheck.sh rtl|netlist [top|group ...]"
shift
levels=("$@")
[[ ${#levels[@]} -gt 0 ]] || levels=(top group)

source_root=${XCHECK_SOURCE_ROOT:-.}
top_netlist=${XCHECK_TOP_NETLIST:-build/dupion_pdu/1_synth.v}
group_netlist=${XCHECK_GROUP_NETLIST:-build/pdu_group/1_synth.v}
build=${XCHECK_BUILD:-build/xcheck}
time_limit=${XCHECK_TIMEOUT:-900}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
bench=tests/xcheck/xcheck_tb.sv

# Tools and inputs
for tool in iverilog vvp python3 timeout sed; do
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

require "$bench" sim/fakeram7_64x256.v sim/fakeregfile_128x64.v designs/dupion_pdu.json designs/pdu_group.json
mkdir -p "$build"

# RTL file list of a level, taken from its design file
rtl_files() {
  python3 - "$1" "$source_root" << 'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
print("\n".join(os.path.join(sys.argv[2], name) for name in design["files"]))
EOF
}

# ASAP7 cell models
# The netlists use LVT and SLVT cells, whose models differ from the RVT ones
# only in the name suffix, so we make renamed copies of the RVT files. dff.v
# is left out because it redefines three DFFHQN cells of the SEQ file.
cell_dir=$flow_home/platforms/asap7/verilog/stdcell
cell_sources=("$cell_dir"/asap7sc7p5t_*_RVT_*.v "$cell_dir"/empty.v)
require "${cell_sources[@]}"
[[ ${#cell_sources[@]} -eq 6 ]] || fail "expected five RVT model files in $cell_dir"
cat "${cell_sources[@]}" > "$build/asap7_rvt.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$build/asap7_rvt.v" > "$build/asap7_lvt.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$build/asap7_rvt.v" > "$build/asap7_slvt.v"
cells=("$build/asap7_rvt.v" "$build/asap7_lvt.v" "$build/asap7_slvt.v")
memories=(sim/fakeram7_64x256.v sim/fakeregfile_128x64.v)

# One level: compile, run under a time limit, read the verdict
run_level() {
  local level=$1
  local root files name
  case $level in
    top) root=xcheck_tb ;;
    group) root=xcheck_group_tb ;;
    *) fail "unknown level: $level" ;;
  esac
  name=${level}_$mode

  if [[ $mode == rtl ]]; then
    if [[ $level == top ]]; then
      mapfile -t files < <(rtl_files designs/dupion_pdu.json)
    else
      mapfile -t files < <(rtl_files designs/pdu_group.json)
    fi
  else
    files=("$group_netlist")
    [[ $level == top ]] && files=("$top_netlist" "$group_netlist")
  fi
  require "${files[@]}"

  # Icarus 13 has no concurrent assertions, so the RTL's assert property
  # checks are left out. Immediate assertions stay in.
  local start=$SECONDS
  if ! iverilog -g2012 -gsupported-assertions -s "$root" -o "$build/$name.vvp" \
      "$bench" "${files[@]}" "${memories[@]}" "${cells[@]}" > "$build/$name.compile.log" 2>&1; then
    grep -i "error" "$build/$name.compile.log" | head -20 >&2 || true
    fail "$level $mode: compile error, see $build/$name.compile.log"
  fi
  local compiled=$SECONDS

  local status=0
  timeout "$time_limit" vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1 || status=$?
  local finished=$SECONDS
  grep "^XCHECK" "$build/$name.log" || true
  echo "xcheck: $level $mode: compile $((compiled - start)) s, run $((finished - compiled)) s"

  [[ $status -ne 124 ]] || fail "$level $mode: simulation timed out after $time_limit s"
  [[ $status -eq 0 ]] || fail "$level $mode: vvp exited with status $status, see $build/$name.log"
  if grep -q "^XCHECK FAIL\|^XCHECK ERROR" "$build/$name.log"; then
    fail "$level $mode: unknown control output or incomplete traffic, see $build/$name.log"
  fi
  grep -q "^XCHECK PASS" "$build/$name.log" || fail "$level $mode: run ended without a verdict, see $build/$name.log"
  # A failed immediate assertion prints ERROR and lets the run go on
  if grep -q "^ERROR\|^FATAL" "$build/$name.log"; then
    grep "^ERROR\|^FATAL" "$build/$name.log" | head -5 >&2
    fail "$level $mode: assertion failed, see $build/$name.log"
  fi
  echo "xcheck: $level $mode: pass"
}

for level in "${levels[@]}"; do
  run_level "$level"
done
