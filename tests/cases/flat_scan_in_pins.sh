#!/usr/bin/env bash
# Bad input for checks/flat.tcl: the tracker's scan_in port is renamed, so the
# top's false path to the partition scan_in pins finds 16 of its 20 pins
# Passes only when the flat check fails on that pin count.
set -u
mkdir -p "$CHECK_OUT"
tracker=$CHECK_OUT/cmc_tracker_renamed.v
top=$CHECK_OUT/cmc_top_renamed.v

# Renamed port, in the tracker's module and on the top's instance of it
sed -E 's/\bscan_in\b/scan_data_in/g' "$NETLIST_cmc_tracker" >"$tracker"
awk '/^ cmc_tracker u_tracker /{inside = 1}
  inside {sub(/\.scan_in\(/, ".scan_data_in(")}
  inside && /\);$/ {inside = 0}
  {print}' "$NETLIST_cmc_top" >"$top"
if ! grep -q 'scan_data_in' "$top" || [[ $(grep -c 'scan_data_in' "$tracker") -ne 6 ]]; then
  echo "the renamed netlists were not written as expected" >&2
  exit 1
fi

output=$(env NETLIST_cmc_tracker="$tracker" NETLIST_cmc_top="$top" $STA checks/flat.tcl 2>&1)
status=$?
if [[ $status -eq 0 ]]; then
  echo "$output" | tail -20
  echo "the flat check passed with 16 of the 20 partition scan_in pins" >&2
  exit 1
fi
if ! grep -q "^FAIL (not run): the top's false path needs the 20 partition scan_in pins, found 16 " <<<"$output"; then
  echo "$output" | tail -20
  echo "the flat check failed, but not on the partition scan_in pins" >&2
  exit 1
fi
echo "flat check rejected the missing partition scan_in pins, as it must"
