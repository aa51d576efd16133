#!/usr/bin/env bash
# Bad input for flow/handoff_check.sh: a timing exception without its reason
# The comment block above the first exception goes, the rest stays as written.
# Passes only when the check fails on that exception.
set -u
mkdir -p "$CHECK_OUT"
bad=$CHECK_OUT/$LEVEL.$MODE.sdc
kinds='set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_case_analysis|set_disable_timing|set_clock_groups|set_clock_sense|set_sense|set_logic_zero|set_logic_one|set_logic_dc|set_data_check'
first=$(grep -nE "^($kinds)([[:space:]\\]|$)" "$HANDOFF_SDC" | head -n 1 | cut -d: -f1)
if [[ -z $first ]]; then
  echo "$HANDOFF_SDC has no timing exception, so there is no bad input" >&2
  exit 1
fi
awk -v first="$first" '
  NR < first { lines[NR] = $0; next }
  NR == first {
    keep = first - 1
    while (keep > 0 && lines[keep] ~ /^[[:space:]]*#/) keep--
    for (i = 1; i <= keep; i++) print lines[i]
  }
  { print }
' "$HANDOFF_SDC" > "$bad"
if cmp -s "$HANDOFF_SDC" "$bad"; then
  echo "the exception at line $first of $HANDOFF_SDC has no comment above it, so there is no bad input" >&2
  exit 1
fi
exception=$(grep -m 1 -E "^($kinds)([[:space:]\\]|$)" "$bad")

output=$(flow/handoff_check.sh "$MODE" "$bad" "$CHECK_OUT/check" 2>&1)
status=$?
if [[ $status -eq 0 ]]; then
  echo "$output" | tail -20
  echo "the hand-off check passed an SDC with an exception without a reason" >&2
  exit 1
fi
if ! grep -q "^FAIL $LEVEL $MODE revision $REVISION: timing exceptions in .* without a written reason" <<<"$output" \
    || ! grep -qF ": $exception" <<<"$output"; then
  echo "$output" | tail -20
  echo "the hand-off check failed, but not on the exception without a reason" >&2
  exit 1
fi
grep '^  line ' <<<"$output"
echo "hand-off check rejected the exception without a reason, as it must"
