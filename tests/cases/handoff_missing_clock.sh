#!/usr/bin/env bash
# Bad input for flow/handoff_check.sh: a hand-off SDC without one of its clocks
# Every line that names the clock goes, so the rest still reads cleanly.
# Passes only when the check fails on the timing comparison.
set -u
mkdir -p "$CHECK_OUT"
bad=$CHECK_OUT/$LEVEL.$MODE.sdc
grep -vw "$CLOCK" "$HANDOFF_SDC" > "$bad"
if cmp -s "$HANDOFF_SDC" "$bad"; then
  echo "$HANDOFF_SDC does not name $CLOCK, so there is no bad input" >&2
  exit 1
fi

output=$(flow/handoff_check.sh "$MODE" "$bad" "$CHECK_OUT/check" 2>&1)
status=$?
if [[ $status -eq 0 ]]; then
  echo "$output" | tail -20
  echo "the hand-off check passed an SDC without $CLOCK" >&2
  exit 1
fi
if ! grep -q "^FAIL $LEVEL $MODE revision $REVISION: .* times differently" <<<"$output"; then
  echo "$output" | tail -20
  echo "the hand-off check failed, but not on the comparison" >&2
  exit 1
fi
grep '^[<>]' <<<"$output"
echo "hand-off check rejected the SDC without $CLOCK, as it must"
