#!/bin/bash
# Four-state reset simulation

set -euo pipefail

work=${FOUR_STATE_WORK:-build/scan/four_state}
netlist=${FOUR_STATE_NETLIST:?FOUR_STATE_NETLIST must be set}
seconds=${FOUR_STATE_SECONDS:-900}
extra=${FOUR_STATE_EXTRA:-}
name=${FOUR_STATE_NAME:-four_state}
mkdir -p "$work"
start=$(date +%s)
test -s "$netlist"

# Build cell models
cells=${SCAN_CELLS:-build/scan/cells}
if [[ ! -s $cells/cells.v ]]; then
  scripts/scan_cells.sh "$cells"
fi

# Compile with Icarus
echo "four state: compiling $netlist ${extra:+with $extra}"
timeout "$seconds" iverilog -g2005 -o "$work/$name.vvp" -s four_state_tb ${extra:+-s four_state_fault} \
  tests/scan/four_state_tb.v $extra "$netlist" "$cells/cells.v" tb/models/*.v \
  > "$work/$name.compile.log" 2>&1 || { tail -20 "$work/$name.compile.log"; echo "FOUR STATE FAIL compile failed"; exit 1; }
echo "four state: compiled in $(( $(date +%s) - start )) s"

# Run reset and idle cycles
status=0
timeout "$seconds" vvp -n "$work/$name.vvp" | tee "$work/$name.log" || status=$?
echo "four state: finished in $(( $(date +%s) - start )) s"
if [[ $status -ne 0 ]] || ! grep -q '^FOUR STATE PASS' "$work/$name.log"; then
  grep -q '^FOUR STATE FAIL' "$work/$name.log" || echo "FOUR STATE FAIL simulation ended with status $status"
  exit 1
fi
