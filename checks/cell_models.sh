#!/usr/bin/env bash
# Icarus models of the ASAP7 cells in all three threshold voltages, from the platform's
set -euo pipefail

if [[ $# -ne 1 ]]; then
  echo "usage: $0 OUTPUT_DIR" >&2
  exit 2
fi
output=$1
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
groups=(AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020)

# The platform ships RVT models only, and the LVT and SLVT cells have the
# same logic, so their models are the RVT ones renamed. Every flop and latch
# output gets 20 ps of delay. The models are otherwise zero-delay, and a flop
# behind more clock buffers than its neighbour would capture the neighbour's
# new value at the same edge.
mkdir -p "$output"
for vt in R L SL; do
  target=$output/asap7_cells_$vt.v
  : > "$target.tmp"
  for group in "${groups[@]}"; do
    file=$source_dir/asap7sc7p5t_$group.v
    [[ -f $file ]] || { echo "missing cell models $file" >&2; exit 1; }
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' "$file" >> "$target.tmp"
  done
  [[ -f $source_dir/empty.v ]] || { echo "missing cell models $source_dir/empty.v" >&2; exit 1; }
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$source_dir/empty.v" >> "$target.tmp"

  # Every sequential output must have taken the delay
  plain=$(grep -cE '^\s*buf \(QN?, int_fwire_IQN?\);' "$target.tmp" || true)
  delayed=$(grep -cE '^\s*buf #0.02 \(QN?, int_fwire_IQN?\);' "$target.tmp" || true)
  if [[ $plain -ne 0 || $delayed -eq 0 ]]; then
    echo "cell models for $vt: $delayed delayed and $plain plain sequential outputs" >&2
    exit 1
  fi
  mv "$target.tmp" "$target"
done
