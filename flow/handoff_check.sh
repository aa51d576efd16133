#!/usr/bin/env bash
# Compares a hand-off SDC with the project's SDC of its mode on the final netlist
#
#   flow/handoff_check.sh MODE HANDOFF_SDC OUT_DIR
#
# LEVEL, BUILD, REVISION, CORE_PERIOD and THREADS (and VIEWS_cmc_bank and
# VIEWS_cmc_tracker for the top) come from the environment. Passes when the
# hand-off SDC reads no script and gives the same clocks, constrained
# endpoints and worst slack at every corner.
set -uo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: $0 MODE HANDOFF_SDC OUT_DIR" >&2
  exit 2
fi
mode=$1
handoff=$2
out=$3
project=constraints/$LEVEL.$mode.sdc
mkdir -p "$out"

fail() {
  echo "FAIL $LEVEL $mode revision $REVISION: $*" >&2
  exit 1
}

[[ -s $handoff ]] || fail "no hand-off SDC $handoff"
[[ -f $project ]] || fail "no project SDC $project"

# Standalone
sourced=$(grep -nE '^[[:space:]]*source[[:space:]]' "$handoff")
[[ -z $sourced ]] || fail "$handoff reads another script: $sourced"

# Timing with each SDC
for side in project handoff; do
  sdc=$project
  [[ $side == handoff ]] && sdc=$handoff
  if ! env SDC="$sdc" FIGURES="$out/$side.txt" \
      openroad -exit -no_init -threads "$THREADS" flow/handoff_timing.tcl > "$out/$side.log" 2>&1; then
    tail -n 20 "$out/$side.log" >&2
    fail "the timing session with $sdc failed, see $out/$side.log"
  fi
  [[ -s $out/$side.txt ]] || fail "the timing session with $sdc wrote no figures"
done

if ! diff "$out/project.txt" "$out/handoff.txt" > "$out/difference.txt"; then
  cat "$out/difference.txt" >&2
  fail "$handoff times differently from $project (< project, > hand-off)"
fi
echo "pass $LEVEL $mode revision $REVISION: $handoff times as $project"
sed 's/^/  /' "$out/handoff.txt"
