#!/usr/bin/env bash
# List of a hand-off folder: every expected view with its size and sha256
set -u -o pipefail

folder=$1
level=$2
build=$3
rules=$4

fail() {
  echo "handoff manifest: FAIL: $*" >&2
  exit 1
}

[ -d "$folder" ] || fail "no folder $folder"

echo "# Hand-off views of $level, $build build"
echo "# Written by scripts/handoff_manifest.sh (make handoff-$build)"
echo "# Commit $(git -C "$(dirname "$0")" rev-parse --short HEAD 2>/dev/null || echo unknown)"
echo "# SPEF extracted with $(basename "$rules"); the kit's rules have one corner, so the three files are one extraction"
echo "#"
echo "# view  file  bytes  sha256"

entry() {
  local view=$1 name=$2
  local path=$folder/$name
  [ -s "$path" ] || fail "$name is missing or empty"
  printf '%s  %s  %s  %s\n' "$view" "$name" "$(stat -c %s "$path")" "$(sha256sum "$path" | cut -d' ' -f1)"
}

entry gds "$level.gds"
entry lef "$level.lef"
for corner in SS TT FF; do
  entry liberty "${level}_$corner.lib"
done
entry netlist "$level.v"
for corner in SS TT FF; do
  entry spef "${level}_$corner.spef"
done
for mode in func shift; do
  entry sdc "$level.$mode.sdc"
done

# Nothing else may sit beside the views.
extra=$(cd "$folder" && ls -1 | grep -v -x -e logs -e "$level.gds" -e "$level.lef" -e "$level.v" \
  -e "${level}_SS.lib" -e "${level}_TT.lib" -e "${level}_FF.lib" \
  -e "${level}_SS.spef" -e "${level}_TT.spef" -e "${level}_FF.spef" \
  -e "$level.func.sdc" -e "$level.shift.sdc" -e MANIFEST.tmp)
[ -z "$extra" ] || fail "unexpected files: $extra"
