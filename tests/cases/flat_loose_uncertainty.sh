#!/usr/bin/env bash
# Runs checks/flat.tcl with flat_loose_uncertainty.sdc read after the top's SDC
# Passes only when the flat check fails on the core_clk uncertainty.
set -u
mkdir -p "$CHECK_OUT"

output=$(env FLAT_EXTRA_SDC=tests/cases/flat_loose_uncertainty.sdc $STA checks/flat.tcl 2>&1)
status=$?
if [[ $status -eq 0 ]]; then
  echo "$output" | tail -20
  echo "the flat check passed a setup uncertainty of 20 ps" >&2
  exit 1
fi
if ! grep -q '^FAIL core_clk uncertainty: 20.00 ps in the worst setup path' <<<"$output"; then
  echo "$output" | tail -20
  echo "the flat check failed, but not on the core_clk uncertainty" >&2
  exit 1
fi
echo "flat check rejected the loose uncertainty, as it must"
