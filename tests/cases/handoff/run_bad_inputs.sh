#!/usr/bin/env bash
# A hand-off folder with a view missing, empty or unexpected must fail scripts/handoff_manifest.sh; a whole one must pass.
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
script=$repo/scripts/handoff_manifest.sh
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0
level=pdu_group

# Folder of small stand-in views
make_folder() {
  local folder=$scratch/$1
  mkdir -p "$folder/logs"
  for name in $level.gds $level.lef $level.v $level.func.sdc $level.shift.sdc; do
    echo "$name" > "$folder/$name"
  done
  for corner in SS TT FF; do
    echo lib > "$folder/${level}_$corner.lib"
    echo spef > "$folder/${level}_$corner.spef"
  done
  echo "$folder"
}

expect() {
  local want=$1 label=$2 folder=$3
  if "$script" "$folder" $level frozen rules > "$scratch/out.txt" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ "$got" = "$want" ]; then
    echo "PASS $label ($got)"
    passed=$((passed + 1))
  else
    echo "FAIL $label: expected $want, got $got"
    sed 's/^/    /' "$scratch/out.txt"
    failed=$((failed + 1))
  fi
}

expect pass "whole folder" "$(make_folder whole)"

folder=$(make_folder missing_lef)
rm "$folder/$level.lef"
expect fail "missing LEF" "$folder"

folder=$(make_folder empty_liberty)
: > "$folder/${level}_TT.lib"
expect fail "empty TT Liberty" "$folder"

folder=$(make_folder missing_sdc)
rm "$folder/$level.shift.sdc"
expect fail "missing shift SDC" "$folder"

folder=$(make_folder extra_file)
echo stray > "$folder/${level}_model.sdc"
expect fail "unexpected file" "$folder"

expect fail "no folder" "$scratch/none"

echo "handoff manifest bad inputs: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
