#!/usr/bin/env bash
# make signoff from a clean checkout: a fresh clone of one commit with an
# empty build folder, timed stage by stage
#   runs/scripts/clean_signoff.sh COMMIT FOLDER [THREADS]
set -euo pipefail
commit=$1
folder=$2
threads=${3:-4}
if [[ -e $folder ]]; then
  echo "$folder exists; a clean run needs a new folder" >&2
  exit 1
fi
git clone --quiet "$(git rev-parse --show-toplevel)" "$folder/checkout"
cd "$folder/checkout"
git checkout --quiet "$commit"
mkdir -p "$folder/build"
ln -s "$folder/build" build
start=$(date +%s)
status=0
make -j2 THREADS="$threads" signoff > "$folder/make_signoff.log" 2>&1 || status=$?
echo "commit $commit, THREADS=$threads, make -j2 signoff exit $status after $(( $(date +%s) - start )) s" | tee "$folder/summary.txt"
grep -h "^SIGNOFF" "$folder/make_signoff.log" | tee -a "$folder/summary.txt" || true
