#!/bin/bash
# Each of the project's checks must fail on its own bad input
cd "$(dirname "$0")/.." || exit 1
kit=$1
placed=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# expect NAME PATTERN COMMAND...: the command exits with failure and prints PATTERN
expect() {
  local name=$1
  local pattern=$2
  shift 2
  local output
  if output=$("$@" 2>&1); then
    echo "FAIL $name: passed its bad input"
    failed=$((failed + 1))
  elif grep -q "^$pattern" <<<"$output"; then
    echo "PASS $name: $(grep -m1 "^$pattern" <<<"$output")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: failed without '$pattern': $(tail -n 3 <<<"$output" | tr '\n' ' ')"
    failed=$((failed + 1))
  fi
}

# Floorplan, on broken copies of a placed database
for case in pin_swap:"FAIL pin order" scan_cut:"FAIL scan chains"; do
  name=${case%%:*}
  if [[ -z $placed || ! -f $placed ]]; then
    echo "FAIL floorplan $name: no placed database given (selftest.sh ihp|asap7 PLACED.odb)"
    failed=$((failed + 1))
  elif ! PLACED=$placed BROKEN=$work/$name.odb openroad -exit -no_init "tests/cases/floorplan_$name.tcl" >"$work/$name.log" 2>&1; then
    echo "FAIL floorplan $name: tests/cases/floorplan_$name.tcl did not run: $(tail -n 1 "$work/$name.log")"
    failed=$((failed + 1))
  else
    expect "floorplan $name" "${case#*:}" python3 checks/floorplan.py "$kit" "$work/$name.odb"
  fi
done

# Four-state simulation of a top with unreset outputs
expect "four_state unreset" "FAIL cfg_ack known" python3 checks/four_state.py tests/cases/four_state_unreset.json
expect "four_state unknown data" "FAIL out_data known" python3 checks/four_state.py tests/cases/four_state_unreset.json

# Gating, on a netlist with ungated flops and RTL without isolation
expect "gating share" "FAIL gated flops" python3 checks/gating.py ihp tests/cases/gating_ungated.v --rtl tests/cases/isolation_missing
expect "gating isolation" "FAIL isolation" python3 checks/gating.py ihp tests/cases/gating_ungated.v --rtl tests/cases/isolation_missing

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
