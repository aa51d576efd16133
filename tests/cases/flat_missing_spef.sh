#!/usr/bin/env bash
# Bad input for checks/flat.tcl: the bank's SPEF is missing
# Passes only when the flat check fails and names the missing SPEF.
set -u
mkdir -p "$CHECK_OUT"
missing=$CHECK_OUT/missing_cmc_bank.spef
rm -f "$missing"

output=$(env SPEF_cmc_bank="$missing" $STA checks/flat.tcl 2>&1)
status=$?
if [[ $status -eq 0 ]]; then
  echo "$output" | tail -20
  echo "the flat check passed without the bank's SPEF" >&2
  exit 1
fi
if ! grep -q "^FAIL (not run): no SPEF of cmc_bank: $missing\$" <<<"$output"; then
  echo "$output" | tail -20
  echo "the flat check failed, but not on the missing SPEF" >&2
  exit 1
fi
echo "flat check rejected the missing SPEF, as it must"
