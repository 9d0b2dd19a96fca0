#!/bin/bash
# Each of the project's checks must fail on its own bad input
cd "$(dirname "$0")/.." || exit 1
kit=$1
placed=$2
placed_asap7=$3
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0
no_placed="no placed database given (selftest.sh ihp|asap7 PLACED.odb)"
no_placed_asap7="no placed ASAP7 database given (selftest.sh KIT PLACED.odb ASAP7_PLACED.odb)"

# fail NAME DETAIL
fail() {
  echo "FAIL $1: $2"
  failed=$((failed + 1))
}

# expect NAME PATTERN COMMAND...: the command exits with failure and prints PATTERN
expect() {
  local name=$1
  local pattern=$2
  shift 2
  local output
  if output=$("$@" 2>&1); then
    fail "$name" "passed its bad input"
  elif grep -q "^$pattern" <<<"$output"; then
    echo "PASS $name: $(grep -m1 "^$pattern" <<<"$output")"
    passed=$((passed + 1))
  else
    fail "$name" "failed without '$pattern': $(tail -n 3 <<<"$output" | tr '\n' ' ')"
  fi
}

# break_copy NAME PLACED MISSING SCRIPT COPY: SCRIPT writes COPY, a broken copy of PLACED, or NAME fails
break_copy() {
  local name=$1
  local placed=$2
  local missing=$3
  local script=$4
  local copy=$5
  local log=${copy%.*}.log
  if [[ -z $placed || ! -f $placed ]]; then
    fail "$name" "$missing"
    return 1
  fi
  if ! PLACED=$placed BROKEN=$copy openroad -exit -no_init "$script" >"$log" 2>&1; then
    fail "$name" "$script did not run: $(tail -n 1 "$log")"
    return 1
  fi
}

# Floorplan, on broken copies of a placed database
for case in pin_swap:"FAIL pin order" scan_cut:"FAIL scan chains"; do
  name=${case%%:*}
  if break_copy "floorplan $name" "$placed" "$no_placed" "tests/cases/floorplan_$name.tcl" "$work/$name.odb"; then
    expect "floorplan $name" "${case#*:}" python3 checks/floorplan.py "$kit" "$work/$name.odb"
  fi
done

# Scan shift, on the netlist of a placed database with two chains broken
replay() {
  cat "$2"
  return "$1"
}
if break_copy scan_shift "$placed" "$no_placed" tests/cases/scan_shift_faults.tcl "$work/scan_faults.v"; then
  python3 checks/scan_shift.py "$kit" "$work/scan_faults.v" >"$work/scan_shift.out" 2>&1
  status=$?
  expect "scan_shift cut" "FAIL chain 2: breaks" replay $status "$work/scan_shift.out"
  expect "scan_shift gate shut" "FAIL chain 5: the walking one never" replay $status "$work/scan_shift.out"
fi

# Power, on a copy of a placed database with flops toggling on the free clock
if break_copy power "$placed" "$no_placed" tests/cases/power_free_toggles.tcl "$work/toggles.odb"; then
  expect "power idle share" "FAIL idle / workload" python3 checks/power.py "$kit" "$work/toggles.odb" --work "$work/power"
fi

# Four-state simulation of a top with unreset outputs
expect "four_state unreset" "FAIL cfg_ack known" python3 checks/four_state.py tests/cases/four_state_unreset.json
expect "four_state unknown data" "FAIL out_data known" python3 checks/four_state.py tests/cases/four_state_unreset.json

# Reset race, on release 1.1's register port
expect "reset_race release 1.1" "FAIL accesses" python3 checks/reset_race.py ihp tests/cases/reset_race_release_1_1.sv

# Gating, on a netlist with ungated flops and RTL without isolation
expect "gating share" "FAIL gated flops" python3 checks/gating.py ihp tests/cases/gating_ungated.v --rtl tests/cases/isolation_missing
expect "gating isolation" "FAIL isolation" python3 checks/gating.py ihp tests/cases/gating_ungated.v --rtl tests/cases/isolation_missing

# SLVT share, on a copy of a placed ASAP7 database with every RVT cell made SLVT
if break_copy slvt "$placed_asap7" "$no_placed_asap7" tests/cases/slvt_all.tcl "$work/slvt.odb"; then
  expect "slvt share" "FAIL slvt share" python3 checks/slvt.py "$work/slvt.odb"
fi

# Integration notes with one figure of the outline table changed: the first
# Size row (IHP's) gets a height 1 um larger than it gives
awk '!done && /^Size  +[0-9.]+ x [0-9.]+ um/ {
  split($0, part, " x "); split(part[2], rest, " "); sub(/^[0-9.]+/, rest[1] + 1, part[2])
  $0 = part[1] " x " part[2]; done = 1 }
  { print }' doc/integration.rst >"$work/integration.rst"
if cmp -s doc/integration.rst "$work/integration.rst"; then
  fail "doc tables" "no Size row of the outline table found in doc/integration.rst to change"
else
  expect "doc tables" "FAIL python3 doc/pin_tables.py ihp outline" python3 doc/pin_tables.py ihp --check --document "$work/integration.rst"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
