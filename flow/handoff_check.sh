#!/usr/bin/env bash
# Compares a hand-off SDC with the project's SDC of its mode on the final netlist
#
#   flow/handoff_check.sh MODE HANDOFF_SDC OUT_DIR
#
# LEVEL, BUILD, REVISION, CORE_PERIOD and THREADS (and VIEWS_cmc_bank and
# VIEWS_cmc_tracker for the top) come from the environment. Passes when the
# hand-off SDC reads no script, has a written reason above every timing
# exception, and gives the same clocks, constrained endpoints and worst slack
# at every corner.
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

# Reasons
# The comment block right above an exception command must hold a sentence.
# The kinds are those that flow/handoff_sdc.tcl gives a reason.
kinds="set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis set_disable_timing \
  set_clock_groups set_clock_sense set_sense set_logic_zero set_logic_one set_logic_dc set_data_check"
reasons=$(awk -v kinds="$kinds" '
  BEGIN { split(kinds, list, /[[:space:]]+/); for (i in list) kind[list[i]] = 1 }
  /^[[:space:]]*#/ { if ($0 ~ /\.[[:space:]]*$/) reasoned = 1; next }
  /^[a-z]/ {
    name = $1
    sub(/\\$/, "", name)
    if (name in kind) {
      count++
      if (!reasoned) printf "missing %d: %s\n", NR, $0
    }
  }
  { reasoned = 0 }
  END { printf "count %d\n", count }
' "$handoff") || fail "could not read the exceptions of $handoff"
missing=$(grep '^missing ' <<<"$reasons" | sed 's/^missing /  line /')
[[ -z $missing ]] || fail "timing exceptions in $handoff without a written reason:
$missing"
exceptions=$(sed -n 's/^count //p' <<<"$reasons")
[[ -n $exceptions ]] || fail "no exception count for $handoff"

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
echo "pass $LEVEL $mode revision $REVISION: $handoff times as $project, $exceptions timing exceptions each with a reason"
sed 's/^/  /' "$out/handoff.txt"
