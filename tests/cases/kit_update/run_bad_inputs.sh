#!/usr/bin/env bash
# Every bad kit input must stop scripts/kit_update.py; the installed kit must pass.
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
script=$repo/scripts/kit_update.py
kit=${KIT_PLATFORM:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}
nldm=$kit/lib/NLDM
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# Platform of links to the installed kit
make_platform() {
  local platform=$scratch/$1/platform
  mkdir -p "$platform/lib/NLDM"
  ln -s "$kit/lef" "$platform/lef"
  ln -s "$kit/setRC.tcl" "$platform/setRC.tcl"
  ln -s "$kit/rcx_patterns.rules" "$platform/rcx_patterns.rules"
  for file in "$nldm"/asap7sc7p5t_*_SLVT_*; do
    ln -s "$file" "$platform/lib/NLDM/"
  done
  echo "$platform"
}

# Replace one file of the platform by another
replace() {
  local platform=$1 old=$2 new=$3 name=${4:-$2}
  rm -f "$platform/$old"
  ln -s "$new" "$platform/$name"
}

result() {
  if [ "$1" = pass ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2: $3"
    failed=$((failed + 1))
  fi
}

expect_failure() {
  local name=$1 platform=$2
  shift 2
  local out=$scratch/$name/out
  python3 "$script" --platform "$platform" --out "$out" "$@" >"$scratch/$name.log" 2>&1
  local status=$?
  local message
  message=$(grep -m1 '^kit_update: error:' "$scratch/$name.log")
  if [ $status -eq 0 ]; then
    result fail "$name" "the script accepted it"
  elif [ -z "$message" ] || grep -q '^Traceback' "$scratch/$name.log"; then
    result fail "$name" "exit $status without a clear message: $(tail -n 1 "$scratch/$name.log")"
  elif [ -e "$out" ]; then
    result fail "$name" "failed but wrote $out"
  else
    result pass "$name (${message#kit_update: error: })"
  fi
}

simple_ss=asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
simple_tt=asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz
seq_ss=asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
for file in "$simple_ss" "$simple_tt" "$seq_ss" setRC.tcl rcx_patterns.rules; do
  if [ ! -e "$nldm/$file" ] && [ ! -e "$kit/$file" ]; then
    echo "FAIL kit: no $file in $kit"
    exit 1
  fi
done

# Liberty
platform=$(make_platform truncated_liberty)
replace "$platform" "lib/NLDM/$simple_ss" "$here/truncated.lib" "lib/NLDM/${simple_ss%.gz}"
expect_failure truncated_liberty "$platform"

platform=$(make_platform bad_function)
replace "$platform" "lib/NLDM/$simple_ss" "$here/bad_function.lib" "lib/NLDM/${simple_ss%.gz}"
expect_failure bad_function "$platform"

platform=$(make_platform broken_gzip)
head -c 4096 "$nldm/$simple_ss" >"$scratch/broken.lib.gz"
replace "$platform" "lib/NLDM/$simple_ss" "$scratch/broken.lib.gz"
expect_failure broken_gzip "$platform"

platform=$(make_platform missing_liberty)
rm "$platform/lib/NLDM/$seq_ss"
expect_failure missing_liberty "$platform"

platform=$(make_platform corner_mismatch)
replace "$platform" "lib/NLDM/$simple_tt" "$here/corner_mismatch.lib" "lib/NLDM/${simple_tt%.gz}"
expect_failure corner_mismatch "$platform"

# Estimation RC
platform=$(make_platform setrc_unknown_layer)
replace "$platform" setRC.tcl "$here/setRC_unknown_layer.tcl"
expect_failure setrc_unknown_layer "$platform"

platform=$(make_platform setrc_unparsed)
replace "$platform" setRC.tcl "$here/setRC_unparsed.tcl"
expect_failure setrc_unparsed "$platform"

platform=$(make_platform layer_not_in_kit)
expect_failure layer_not_in_kit "$platform" --layers M1,M2,M3,M4,M5,M6,M7,M12

# Extraction rules
for case in bad_row unknown_section shifted_metal; do
  platform=$(make_platform "rules_$case")
  replace "$platform" rcx_patterns.rules "$here/rules_$case.rules"
  expect_failure "rules_$case" "$platform"
done

platform=$(make_platform rules_truncated)
head -n 100 "$kit/rcx_patterns.rules" >"$scratch/truncated.rules"
replace "$platform" rcx_patterns.rules "$scratch/truncated.rules"
expect_failure rules_truncated "$platform"

# Output folder
python3 "$script" --platform "$kit" --out "$repo/scripts" >"$scratch/work_tree.log" 2>&1
if [ $? -ne 0 ] && grep -q "^kit_update: error:.*outside build/" "$scratch/work_tree.log"; then
  result pass "out_in_work_tree"
else
  result fail "out_in_work_tree" "an --out inside the work tree was accepted"
fi

# Installed kit
out=$scratch/good/out
if python3 "$script" --platform "$kit" --out "$out" >"$scratch/good.log" 2>&1 \
    && grep -q '^set_dont_use {' "$out/dont_use.tcl" \
    && [ -s "$out/banned_cells.txt" ] && [ -s "$out/setRC.tcl" ] \
    && [ -s "$out/rcx_patterns.rules" ] && [ -s "$out/rcx_scaling.txt" ]; then
  result pass "installed_kit ($(grep '^Banned:' "$scratch/good.log"))"
else
  result fail "installed_kit" "$(tail -n 1 "$scratch/good.log")"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
