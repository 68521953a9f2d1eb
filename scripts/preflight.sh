#!/usr/bin/env bash
# Tools and variables that make signoff needs, checked before its first stage
set -u
problems=()

for tool in make openroad yosys sta signoff iverilog vvp verilator python3 sha256sum timeout sed; do
  command -v "$tool" > /dev/null || problems+=("missing tool: $tool")
done

if [ -z "${FLOW_HOME:-}" ]; then
  problems+=("FLOW_HOME is not set")
elif [ ! -f "$FLOW_HOME/Makefile" ] || [ ! -d "$FLOW_HOME/platforms/asap7/lib" ]; then
  problems+=("FLOW_HOME=$FLOW_HOME holds no flow Makefile or ASAP7 platform")
elif [ ! -f "$FLOW_HOME/util/generate_klayout_tech.py" ]; then
  problems+=("FLOW_HOME=$FLOW_HOME has no util/generate_klayout_tech.py")
fi

# The finishing scripts run this Python with the klayout module.
if [ -z "${PYTHON_EXE:-}" ]; then
  problems+=("PYTHON_EXE is not set, and no python3 that imports klayout was found")
elif ! "$PYTHON_EXE" -c 'import klayout.db' 2> /dev/null; then
  problems+=("PYTHON_EXE=$PYTHON_EXE cannot import klayout.db")
fi

for config in pdu_group dupion_pdu pdu_group_eco dupion_pdu_eco pdu_group_spare dupion_pdu_spare; do
  [ -f "signoff/$config.toml" ] || problems+=("missing sign-off configuration signoff/$config.toml")
done

if [ ${#problems[@]} -gt 0 ]; then
  printf 'preflight: %s\n' "${problems[@]}"
  exit 1
fi
echo "preflight: tools, FLOW_HOME=$FLOW_HOME and PYTHON_EXE=$PYTHON_EXE in place"
