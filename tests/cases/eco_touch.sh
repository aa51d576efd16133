#!/usr/bin/env bash
# Good and bad inputs for checks/eco_touch.py, each with its exit status and verdict line
set -u
cases=tests/cases/eco_touch
failed=0

expect() {
  local label=$1 status=$2 line=$3
  shift 3
  local output actual
  output=$(python3 checks/eco_touch.py "$@" 2>&1)
  actual=$?
  if [[ $actual -ne $status ]] || ! grep -qxF -- "$line" <<<"$output"; then
    echo "$output"
    echo "FAIL $label: exit $actual, expected $status with '$line'" >&2
    failed=1
    return
  fi
  echo "pass $label: exit $actual, $line"
}

# Within the cap: a Vt swap, an added buffer resized in the next round, a flop resized
expect "three of 100 cells" 0 "pass cells touched: 3 of 100 (3.00%), at most 3%" \
  $cases/base.def $cases/pass/7_eco_1.def $cases/pass/7_eco_2.def

# Over the cap: the second round swaps _1004_ back, so only a count by round sees four cells
expect "four of 100 cells" 1 "FAIL cells touched: 4 of 100 (4.00%), at most 3%" \
  $cases/base.def $cases/over/7_eco_1.def $cases/over/7_eco_2.def
expect "four of 100 cells with a cap of 4%" 0 "pass cells touched: 4 of 100 (4.00%), at most 4%" \
  --cap 4 $cases/base.def $cases/over/7_eco_1.def $cases/over/7_eco_2.def

# Inputs that cannot be judged
expect "missing round" 2 "FAIL (not run): cannot read $cases/over/7_eco_3.def: No such file or directory" \
  $cases/base.def $cases/over/7_eco_1.def $cases/over/7_eco_2.def $cases/over/7_eco_3.def
expect "no COMPONENTS" 2 "FAIL (not run): $cases/bad/no_components.def: no COMPONENTS section" \
  $cases/bad/no_components.def $cases/pass/7_eco_1.def
expect "garbled placement" 2 "FAIL (not run): $cases/bad/7_eco_1.def:16: cannot parse + PLACED ( 34320) N" \
  $cases/base.def $cases/bad/7_eco_1.def
expect "rounds out of order" 2 "FAIL (not run): ECO rounds are [2, 1], expected 1 to 2 in order" \
  $cases/base.def $cases/pass/7_eco_2.def $cases/pass/7_eco_1.def

exit $failed
