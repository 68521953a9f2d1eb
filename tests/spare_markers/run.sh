#!/usr/bin/env bash
# The top spare stage's router-report reader on good and bad reports
set -eu
here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
: "${FLOW_HOME:?FLOW_HOME is not set}"
WORK=$work openroad -exit -no_init -no_splash "$here/markers.tcl" 2>&1 | tee "$work/log"
grep -q '^spare-markers: 0 failed$' "$work/log"
