#!/usr/bin/env bash
# Restart points of make signoff (scripts/signoff_build.sh), run on stub
# tools in a scratch folder: make writes a fresh database for a stage that is
# missing or named in STUB_REBUILD, signoff writes a report.json listing the
# database it read, and the other tools only log their call. Each case states
# which steps must run and which must be kept.
set -u
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
fails=0

mkdir -p "$work/repo/scripts" "$work/repo/signoff" "$work/bin" \
  "$work/flow/platforms/asap7/lib" "$work/flow/util"
cp "$repo/scripts/signoff_build.sh" "$repo/scripts/preflight.sh" "$work/repo/scripts/"
cp "$repo"/signoff/*.toml "$work/repo/signoff/"
touch "$work/flow/Makefile" "$work/flow/util/generate_klayout_tech.py"
for f in scan_shift.sh flat_timing.sh; do
  printf '#!/bin/sh\necho "%s $*" >> calls.log\n' "$f" > "$work/repo/scripts/$f"
done
for t in openroad yosys sta iverilog vvp verilator; do
  printf '#!/bin/sh\necho "%s $*" >> calls.log\n' "$t" > "$work/bin/$t"
done
cat > "$work/bin/make" <<'EOF'
#!/usr/bin/env bash
echo "make $*" >> calls.log
db() {
  case $1 in
    synth-dupion_pdu) echo build/dupion_pdu/1_synth.v ;;
    finish-pdu_group) echo build/pdu_group/6_final.odb ;;
    finish-kit-pdu_group) echo build/eco/pdu_group/6_final.odb ;;
    finish-spare-pdu_group) echo build/spare/pdu_group/6_final.odb ;;
    finish-dupion_pdu) echo build/dupion_pdu/6_final.odb ;;
    finish-kit-dupion_pdu) echo build/eco/dupion_pdu/6_final.odb ;;
    finish-spare-dupion_pdu) echo build/spare/dupion_pdu/6_final.odb ;;
  esac
}
for t in "$@"; do
  f=$(db "$t")
  [ -n "$f" ] || continue
  if [ ! -f "$f" ] || [[ " ${STUB_REBUILD:-} " == *" $t "* ]]; then
    mkdir -p "$(dirname "$f")"
    date +%s%N > "$f"
  fi
done
EOF
cat > "$work/bin/signoff" <<'EOF'
#!/usr/bin/env bash
echo "signoff $*" >> calls.log
name=$(basename "$2" .toml)
case $name in
  pdu_group_eco) db=build/eco/pdu_group/6_final.odb ;;
  pdu_group_spare) db=build/spare/pdu_group/6_final.odb ;;
  pdu_group) db=build/pdu_group/6_final.odb ;;
  dupion_pdu_eco) db=build/eco/dupion_pdu/6_final.odb ;;
  dupion_pdu_spare) db=build/spare/dupion_pdu/6_final.odb ;;
  dupion_pdu) db=build/dupion_pdu/6_final.odb ;;
esac
mkdir -p "build/signoff/$name"
printf '{"verdict": "PASS", "inputs": {"%s": "%s"}}\n' "$db" "$(sha256sum "$db" | cut -d' ' -f1)" \
  > "build/signoff/$name/report.json"
EOF
chmod +x "$work/bin/"* "$work/repo/scripts/"*

cd "$work/repo"
export PATH="$work/bin:$PATH" FLOW_HOME="$work/flow"
export PYTHON_EXE=${PYTHON_EXE:-python3}

# expect CASE STATUS SIGNOFFS KEPT [+STEP | -STEP ...]: the run's exit
# status, the sign-off configurations that ran (sorted), the number of kept
# steps (or - where background steps make it vary), and steps that must be
# kept (+) or must run (-)
expect() {
  local case=$1 status=$2 want_runs=$3 want_kept=$4 got_status got_runs got_kept problems=
  shift 4
  got_status=$(cat status)
  got_runs=$(grep '^signoff run' calls.log | sed 's|.*signoff/\([a-z_]*\)\.toml.*|\1|' | sort | tr '\n' ' ' | sed 's/ $//')
  got_kept=$(grep -c 'kept from an earlier run' out.log)
  [ "$got_status" = "$status" ] || problems="$problems status $got_status (want $status);"
  [ "$got_runs" = "$want_runs" ] || problems="$problems sign-offs run '$got_runs' (want '$want_runs');"
  [ "$want_kept" = - ] || [ "$got_kept" = "$want_kept" ] || problems="$problems kept $got_kept (want $want_kept);"
  for want in "$@"; do
    local name=${want#?}
    case $want in
      +*) grep -q " $name: kept from an earlier run" out.log || problems="$problems $name not kept;" ;;
      -*) grep -q "^== .* $name: " out.log || problems="$problems $name did not run;" ;;
    esac
  done
  if [ -z "$problems" ]; then
    echo "pass $case"
  else
    echo "FAIL $case:$problems"
    fails=$((fails + 1))
  fi
}
run() {
  : > calls.log
  env "$@" scripts/signoff_build.sh > out.log 2>&1
  echo $? > status
}

all="dupion_pdu dupion_pdu_eco dupion_pdu_spare pdu_group pdu_group_eco pdu_group_spare"
top="dupion_pdu dupion_pdu_eco dupion_pdu_spare"

run SIGNOFF_FROM=last
expect "last with no earlier run refuses" 1 "" 0
run SIGNOFF_FROM=
expect "full run" 0 "$all" 0
run SIGNOFF_FROM=last
expect "last with nothing changed keeps every step but the make stages" 0 "" 33
run SIGNOFF_FROM=top
expect "top keeps the partition's steps" 0 "$top" 14
echo changed >> build/spare/dupion_pdu/6_final.odb
run SIGNOFF_FROM=last
expect "last with a changed 1.1 database runs its sign-off again" 0 "dupion_pdu_spare" - \
  +signoff-dupion_pdu +scan-dupion_pdu -banned-dupion_pdu_spare -flat-timing-spare
run SIGNOFF_FROM=last STUB_REBUILD=finish-kit-dupion_pdu
expect "last after a rebuilt kit stage keeps nothing after it" 0 "dupion_pdu_eco dupion_pdu_spare" - \
  +signoff-pdu_group -banned-dupion_pdu -flat-timing-eco -flat-timing-spare
sed -i '/^pass scan-pdu_group_spare$/d' build/signoff-build/results.txt
run SIGNOFF_FROM=top
expect "top with a partition step missing refuses" 1 "" 0
run SIGNOFF_FROM=bogus
expect "an unknown restart point refuses" 1 "" 0

[ $fails -eq 0 ] && echo "signoff driver: all cases pass" || echo "signoff driver: $fails cases failed"
[ $fails -eq 0 ]
