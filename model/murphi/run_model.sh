#!/bin/sh
# Builds one variant of a model, runs its verifier and judges the result.
# usage: run_model.sh BUILD NAME SOURCE EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or a line that the verifier must report as its error.
# BOUND=n among the settings limits the search to n slots from the start state.
set -eu

build=$1
name=$2
source=$3
expect=$4
shift 4
threads=${THREADS:-2}
limit=${TIME_LIMIT:-300}

mkdir -p "$build"
model="$build/$name.m"
log="$build/$name.log"
cp "$source" "$model"
bound=0

# constants of the variant
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  if [ "$key" = BOUND ]; then
    bound=$value
    continue
  fi
  if ! grep -q "^  $key: .*;" "$model"; then
    echo "FAIL $name: $source has no constant $key" >&2
    exit 1
  fi
  sed -i "s/^  $key: .*;/  $key: $value;/" "$model"
done

rumur --threads "$threads" --deadlock-detection stuttering --pack-state off --bound "$bound" \
  --output "$build/$name.c" "$model"
cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"

start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" \
  | sed -E 's/^[[:space:]]*([0-9]+ states), ([0-9]+) rules fired.*/\1, \2 rules/' || true)

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: ran past $limit s (log $log)" >&2
  exit 1
fi
if [ -z "$states" ]; then
  echo "FAIL $name: no state count in $log (exit $status)" >&2
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "FAIL $name: error found (log $log)" >&2
    grep -A3 'error trace for the error' "$log" | tail -1 >&2 || true
    exit 1
  fi
  echo "pass $name: $states, ${seconds} s"
else
  if [ "$status" -ne 1 ] || ! grep -qF "$expect" "$log"; then
    echo "FAIL $name: expected the error \"$expect\" (exit $status, log $log)" >&2
    exit 1
  fi
  echo "pass $name: reproduces \"$expect\", $states, ${seconds} s"
fi
