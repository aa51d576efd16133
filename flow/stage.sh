#!/usr/bin/env bash
# Runs a flow stage unless its inputs have the content of its last good run
#
#   flow/stage.sh LOG OUTPUT... -- INPUT... -- COMMAND [ARGUMENT...]
#
# An INPUT is a file, or NAME=VALUE for a setting that changes the result.
# The inputs with their sha256 are listed in FIRST_OUTPUT.inputs once COMMAND
# has succeeded and written every OUTPUT, so file dates never decide a rerun.
set -euo pipefail

usage="usage: $0 LOG OUTPUT... -- INPUT... -- COMMAND [ARGUMENT...]"
if [[ $# -lt 5 ]]; then
  echo "$usage" >&2
  exit 2
fi

log=$1
shift

outputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  outputs+=("$1")
  shift
done
[[ $# -gt 0 ]] && shift
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
[[ $# -gt 0 ]] && shift
if [[ ${#outputs[@]} -eq 0 || ${#inputs[@]} -eq 0 || $# -eq 0 ]]; then
  echo "$usage" >&2
  exit 2
fi

output=${outputs[0]}
stamp=$output.inputs
listing=$(mktemp)
trap 'rm -f "$listing"' EXIT

# Input list
for input in "${inputs[@]}"; do
  if [[ $input == *=* ]]; then
    printf '%s\n' "$input"
  elif [[ -f $input ]]; then
    printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
  else
    echo "stage: missing input $input for $output" >&2
    exit 1
  fi
done | LC_ALL=C sort > "$listing"

written=1
for file in "${outputs[@]}"; do
  [[ -f $file ]] || written=0
done
if [[ $written -eq 1 && -f $stamp ]] && cmp -s "$listing" "$stamp"; then
  echo "stage: $output is up to date"
  exit 0
fi

if [[ -f $stamp ]] && cmp -s "$listing" "$stamp"; then
  echo "stage: rebuilding $output, a result is missing"
elif [[ -f $stamp ]]; then
  echo "stage: rebuilding $output, changed:"
  diff "$stamp" "$listing" | sed -n 's/^> /  /p' || true
else
  echo "stage: building $output"
fi

# Run
# Old results go first, so that a failed run leaves nothing to build on.
rm -f "$stamp" "${outputs[@]}"
mkdir -p "$(dirname "$output")" "$(dirname "$log")"
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "stage: failed, see $log" >&2
  exit 1
fi

# A tool that exits cleanly without writing its results is a failure too.
for file in "${outputs[@]}"; do
  if [[ ! -f $file ]]; then
    echo "stage: $file was not written, see $log" >&2
    exit 1
  fi
done

mv "$listing" "$stamp"
echo "stage: wrote $output"
