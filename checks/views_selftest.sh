#!/bin/bash
# The views check must fail on broken copies of the views
cd "$(dirname "$0")/.." || exit 1
kit=$1
views=$2
final=$3
target=${4:-views-$kit}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# expect NAME PATTERN STEP: the check fails on the copy in $work/views and prints PATTERN
expect() {
  local output
  if output=$(python3 checks/views.py "$kit" "$work/views" "$final" --only "$3" --target "$target" 2>&1); then
    echo "FAIL $1: passed its bad input"
    failed=$((failed + 1))
  elif grep -q "^$2" <<<"$output"; then
    echo "PASS $1: $(grep -m1 "^$2" <<<"$output")"
    passed=$((passed + 1))
  else
    echo "FAIL $1: failed without '$2': $(tail -n 3 <<<"$output" | tr '\n' ' ')"
    failed=$((failed + 1))
  fi
}

fresh_copy() {
  rm -rf "$work/views"
  mkdir "$work/views"
  for file in "$views"/*; do
    ln -s "$(realpath "$file")" "$work/views/"
  done
}

# LEF without one pin
fresh_copy
rm "$work/views/landfall_mpl.lef"
python3 tests/cases/views_drop_pin.py "$views/landfall_mpl.lef" "adc_i[3]" > "$work/views/landfall_mpl.lef"
expect "views dropped pin" "FAIL lef pins" lef

# Hand-off SDC that sources a file outside the views
fresh_copy
rm "$work/views/landfall_mpl_func.sdc"
{ cat "$views/landfall_mpl_func.sdc"; echo "source constraints/$kit/landfall_clocks.sdc"; } > "$work/views/landfall_mpl_func.sdc"
expect "views outside source" "FAIL handoff sdc func" handoff

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
