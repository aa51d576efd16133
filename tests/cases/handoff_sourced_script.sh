#!/usr/bin/env bash
# Bad input for flow/handoff_check.sh: a hand-off SDC that sources a script
# Passes only when the check fails on the source line.
set -u
mkdir -p "$CHECK_OUT"
bad=$CHECK_OUT/$LEVEL.$MODE.sdc
{ echo "source /opt/signoff/sdc.tcl"; cat "$HANDOFF_SDC"; } > "$bad"

output=$(flow/handoff_check.sh "$MODE" "$bad" "$CHECK_OUT/check" 2>&1)
status=$?
if [[ $status -eq 0 ]]; then
  echo "$output" | tail -20
  echo "the hand-off check passed an SDC with a source line" >&2
  exit 1
fi
if ! grep -q "^FAIL $LEVEL $MODE revision $REVISION: .* reads another script: 1:source /opt/signoff/sdc.tcl" <<<"$output"; then
  echo "$output" | tail -20
  echo "the hand-off check failed, but not on the source line" >&2
  exit 1
fi
echo "hand-off check rejected the SDC with a source line, as it must"
