#!/bin/bash
# Scan shift simulation

set -euo pipefail

work=${SCAN_WORK:-build/scan}
netlist=${SCAN_NETLIST:-}
seconds=${SCAN_SECONDS:-1800}
simulator=${SCAN_SIMULATOR:-verilator}
segment=${SCAN_SEGMENT:-1536}
threads=${SCAN_THREADS:-2}
mkdir -p "$work"
start=$(date +%s)

# Write the netlist unless one is given
if [[ -z $netlist ]]; then
  netlist=$work/scan_netlist.v
  db=${SCAN_DB:?SCAN_DB or SCAN_NETLIST must be set}
  echo "scan shift: writing the netlist of $db"
  test -f "$db"
  rm -f "$netlist"
  SCAN_DB=$db SCAN_NETLIST=$netlist timeout "$seconds" \
    openroad -exit -no_init -threads "$threads" -log "$work/scan_netlist.log" scripts/scan_netlist.tcl > /dev/null
fi
test -s "$netlist"

# Count scan flops
flops=$(grep -cE '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$netlist" || true)
echo "scan shift: $netlist has $flops scan flops"
grep -E '^ *(DFF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$netlist" | awk '{print "scan shift: outside scan " $1 " " $2}' || true
if [[ $flops -eq 0 ]]; then
  echo "SCAN FAIL no scan flops in $netlist"
  exit 1
fi

# Build cell models
if [[ ! -s $work/cells/cells.v ]]; then
  scripts/scan_cells.sh "$work/cells"
fi

# Build the simulator
model=$work/$simulator/$(basename "$netlist" .v)
rm -rf "$model"
mkdir -p "$model"
sources=(tests/scan/scan_shift_tb.sv "$netlist" "$work/cells/cells.v" tb/models/*.v)
echo "scan shift: building with $simulator"
case $simulator in
  icarus)
    timeout "$seconds" iverilog -g2012 -s scan_shift_tb -o "$model/scan_shift.vvp" "${sources[@]}" \
      > "$model/build.log" 2>&1 || build_status=$?
    run=(vvp -n "$model/scan_shift.vvp")
    ;;
  verilator)
    # Compile the model without optimization. At -O1 the C++ of the whole
    # netlist builds for far longer than the few seconds that the run saves.
    timeout "$seconds" verilator --binary --timing -j "$threads" --build-jobs "$threads" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
      --top-module scan_shift_tb --Mdir "$model" -o scan_shift_sim -CFLAGS -O0 "${sources[@]}" \
      > "$model/build.log" 2>&1 || build_status=$?
    run=("$model/scan_shift_sim")
    ;;
  *)
    echo "SCAN FAIL unknown simulator $simulator"
    exit 1
    ;;
esac
if [[ ${build_status:-0} -ne 0 ]]; then
  tail -20 "$model/build.log"
  echo "SCAN FAIL build failed (log $model/build.log)"
  exit 1
fi
echo "scan shift: built in $(( $(date +%s) - start )) s"

# Run the shift
status=0
timeout "$seconds" "${run[@]}" +flops="$flops" +segment="$segment" +seed="${SCAN_SEED:-1}" | tee "$model/run.log" || status=$?
echo "scan shift: finished in $(( $(date +%s) - start )) s"
if [[ $status -ne 0 ]] || ! grep -q '^SCAN PASS' "$model/run.log"; then
  grep -q '^SCAN FAIL' "$model/run.log" || echo "SCAN FAIL simulation ended with status $status"
  exit 1
fi
