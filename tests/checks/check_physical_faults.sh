#!/bin/bash
# Physical check fault test
set -uo pipefail

results=build/flow/results/asap7/rma_engine/base
db=${CHECK_DB:-$results/6_final.odb}
floorplan_db=${CHECK_FLOORPLAN_DB:-$results/2_floorplan.odb}
placed_db=${CHECK_PLACED_DB:-$results/3_place.odb}
work=${CHECK_OUT:-build/checks}/faults
threads=${CHECK_THREADS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"
rm -rf "$work"/*/results

# Every miss must fail here, so no open item is read. The damaged copies
# get parasitics of their own.
export CHECK_PENDING=/dev/null
unset CHECK_SPEF
failures=0

# Run one stage of the check into its own folder
check() {
  local name=$1
  shift
  mkdir -p "$work/$name"
  env CHECK_OUT="$work/$name" "$@" timeout 3600 openroad -exit -no_init -threads "$threads" \
    scripts/check_physical.tcl > "$work/$name/check.log" 2>&1
  echo "fault test: $name checked (status $?)"
}

damage() {
  local fault=$1 input=$2
  echo "fault test: damaging a copy of $input ($fault)"
  if ! FAULT=$fault FAULT_INPUT=$input FAULT_OUTPUT=$work/$fault.odb FAULT_MARKS=$work/$fault.marks \
      openroad -exit -no_init -threads "$threads" tests/checks/damage_physical.tcl > "$work/$fault.damage.log" 2>&1 ||
      [ ! -f "$work/$fault.odb" ]; then
    echo "fault test: damage $fault failed, see $work/$fault.damage.log"
    failures=$((failures + 1))
    return 1
  fi
}

# The MISS row of a key in a results file, with the text given
miss_row() {
  local file=$1 key=$2 text=${3:-}
  grep "^MISS $key " "$file" 2>/dev/null | grep -F -- "$text" | head -1
}

# figure of a key's first row
figure() {
  grep "^[A-Za-z]* $1 " "$2" 2>/dev/null | head -1 | awk '{print $5}'
}

caught() {
  echo "fault test: $1 caught: $2"
}

missed() {
  echo "fault test: $1 NOT caught: $2"
  failures=$((failures + 1))
}

# Expect a miss whose figure lies further from the target than the clean one
expect_worse() {
  local fault=$1 key=$2 target=$3
  local file=$work/$fault/results/cells.txt
  local row clean damaged
  row=$(miss_row "$file" "$key")
  clean=$(figure "$key" "$work/clean/results/cells.txt")
  damaged=$(figure "$key" "$file")
  if [ -n "$row" ] && [ -n "$clean" ] &&
      awk -v c="$clean" -v d="$damaged" -v t="$target" \
        'function abs(x) { return x < 0 ? -x : x } BEGIN { exit !(abs(d - t) > abs(c - t)) }'; then
    caught "$fault" "$key $clean -> $damaged"
  else
    missed "$fault" "$key clean ${clean:-none}, damaged ${damaged:-none}, see $work/$fault/check.log"
  fi
}

# Expect a miss that names one of the given instances
expect_named() {
  local fault=$1 file=$2 key=$3
  shift 3
  local name row
  for name in "$@"; do
    row=$(miss_row "$file" "$key" "$name")
    if [ -n "$row" ]; then
      caught "$fault" "$key names $name"
      return
    fi
  done
  missed "$fault" "$key names none of $*, see $(dirname "$(dirname "$file")")/check.log"
}

# clean cells and outline
check clean CHECK_STAGE=cells CHECK_DB="$db" CHECK_FLOORPLAN_DB="$floorplan_db"
if ! grep -q "^complete" "$work/clean/results/cells.txt" 2>/dev/null; then
  echo "fault test: the clean check did not finish, see $work/clean/check.log"
  exit 1
fi

# SLVT share
if damage slvt "$db"; then
  check slvt CHECK_STAGE=cells CHECK_DB="$work/slvt.odb" CHECK_FLOORPLAN_DB="$floorplan_db"
  expect_worse slvt physical_slvt_share 0
fi

# hold buffer area, flow and ECO hold buffers
for fault in hold_area eco_hold_area; do
  if damage $fault "$db"; then
    check $fault CHECK_STAGE=cells CHECK_DB="$work/$fault.odb" CHECK_FLOORPLAN_DB="$floorplan_db"
    expect_worse $fault physical_hold_area 0
  fi
done

# utilization and aspect
if damage outline "$floorplan_db"; then
  check outline CHECK_STAGE=cells CHECK_DB="$db" CHECK_FLOORPLAN_DB="$work/outline.odb"
  expect_worse outline physical_utilization 54
  expect_worse outline physical_aspect 4
fi

# clock tree and hold
if damage clock "$db"; then
  read -r _ crossing < <(grep "^crossing " "$work/clock.marks")
  read -r _ plain < <(grep "^plain " "$work/clock.marks")
  read -r _ macro < <(grep "^macro " "$work/clock.marks")
  check clock_func CHECK_STAGE=timing CHECK_CORNER=SS CHECK_MODE=func CHECK_DB="$work/clock.odb"
  file=$work/clock_func/results/timing_SS_func.txt
  expect_named clock "$file" physical_insertion "$crossing" "$plain" "$macro"
  expect_named clock "$file" physical_skew "$crossing" "$plain" "$macro"
  expect_named clock "$file" physical_crossing_skew "$crossing"
  expect_named clock "$file" physical_hold_cross "$crossing"
  expect_named clock "$file" physical_hold_sram "$macro"
  expect_named clock "$file" physical_hold_other "$plain"
  check clock_shift CHECK_STAGE=timing CHECK_CORNER=SS CHECK_MODE=shift CHECK_DB="$work/clock.odb"
  expect_named clock "$work/clock_shift/results/timing_SS_shift.txt" physical_hold_scan "$crossing" "$plain"
fi

# clock gate enable tied high
# The gate's registers lose their clock in the timer, so the count of clocked
# registers and the scan-input hold class must both miss.
if damage gate_enable "$db"; then
  read -r _ gated < <(grep "^gated " "$work/gate_enable.marks")
  check gate_enable CHECK_STAGE=timing CHECK_CORNER=SS CHECK_MODE=shift CHECK_DB="$work/gate_enable.odb"
  file=$work/gate_enable/results/timing_SS_shift.txt
  expect_named gate_enable "$file" physical_clocked_registers $gated
  row=$(miss_row "$file" physical_hold_scan "SI pins with a hold check")
  if [[ $row =~ ([0-9]+)\ of\ ([0-9]+)\ SI\ pins ]] && [ "${BASH_REMATCH[1]}" -lt "${BASH_REMATCH[2]}" ]; then
    caught gate_enable "physical_hold_scan times ${BASH_REMATCH[1]} of ${BASH_REMATCH[2]} SI pins"
  else
    missed gate_enable "physical_hold_scan does not miss on untimed SI pins, see $work/gate_enable/check.log"
  fi
fi

# placed database without a tree
check no_tree CHECK_STAGE=timing CHECK_CORNER=SS CHECK_MODE=func CHECK_DB="$placed_db"
expect_named no_tree "$work/no_tree/results/timing_SS_func.txt" physical_insertion "no clock tree"

# stale and open items
# A listed key that passes must fail the verdict, and a listed miss must
# leave it open.
passing=$(awk '$1 == "ok" { print $2; exit }' "$work/clean/results/cells.txt")
echo "$passing  listed although it passes" > "$work/stale.pending"
if [ -n "$passing" ] && ! CHECK_STAGE=verdict CHECK_RUNS=cells CHECK_OUT="$work/clean" CHECK_PENDING="$work/stale.pending" \
    openroad -exit -no_init scripts/check_physical.tcl > "$work/stale.log" 2>&1 &&
    grep -q "lists $passing, but nothing misses" "$work/stale.log"; then
  caught stale "$passing listed while it passes"
else
  missed stale "no passing key to list, or the verdict passed, see $work/stale.log"
fi
grep "^MISS " "$work/slvt/results/cells.txt" 2>/dev/null | awk '{ print $2 "  listed" }' | sort -u > "$work/open.pending"
if [ -s "$work/open.pending" ] && CHECK_STAGE=verdict CHECK_RUNS=cells CHECK_OUT="$work/slvt" CHECK_PENDING="$work/open.pending" \
    openroad -exit -no_init scripts/check_physical.tcl > "$work/open.log" 2>&1 &&
    grep -q "^OPEN physical_slvt_share" "$work/open.log"; then
  echo "fault test: a listed SLVT miss is open and does not fail"
else
  missed open "the listed SLVT miss failed the verdict, see $work/open.log"
fi

# session error and time-out
# A session that stops without its result file must fail the verdict.
echo "not a database" > "$work/garbage.odb"
for fault in error timeout; do
  if [ $fault = error ]; then
    settings=(CHECK_DB="$work/garbage.odb")
  else
    settings=(CHECK_DB="$db" CHECK_TIME_LIMIT=5)
  fi
  if env "${settings[@]}" CHECK_FLOORPLAN_DB="$floorplan_db" CHECK_OUT="$work/$fault" CHECK_CORNERS=SS CHECK_MODES=shift \
      scripts/check_physical.sh > "$work/$fault.log" 2>&1; then
    missed $fault "the check passed, see $work/$fault.log"
  elif grep -q "^FAIL check timing_SS_shift did not finish" "$work/$fault.log"; then
    caught $fault "timing_SS_shift did not finish"
  else
    missed $fault "no failure for the stopped session, see $work/$fault.log"
  fi
done

if [ $failures -ne 0 ]; then
  echo "fault test: FAIL, $failures faults not caught"
  exit 1
fi
echo "fault test: PASS"
