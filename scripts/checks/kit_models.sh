#!/usr/bin/env bash
# Usage: kit_models.sh OUTPUT_DIR
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
output=$1
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$output"

# Flop and latch outputs get 10 ps in the copies. Clock buffers and gates stay at zero
# delay, so a clock that reaches its flops in different delta cycles would otherwise let
# data race through two flops in one edge.
#
# The kit ships its behavioural models for RVT only. The LVT and SLVT cells share their
# function, so run-time copies are renamed to those flavours. Cells that the project
# models itself are left out of the copies to avoid a second definition.
own=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$root/sim/kwb_cells.v" | paste -sd'|')
for flavour in L SL; do
  for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
    [ -f "$file" ] || { echo "kit model $file missing"; exit 1; }
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #(0.01) (\2, int_fwire_\3);/' "$file" |
      awk -v own="^($own)\$" '
        /^module / { name = $2; sub(/\(.*/, "", name); skip = (name ~ own) }
        !skip { print }
        /^endmodule/ { skip = 0 }' \
      >"$output/$(basename "$file" .v)_$flavour.v"
  done
done

# UDPs are defined once, in a file of their own.
for file in "$output"/*_L.v "$output"/*_SL.v; do
  awk '/^primitive /{keep=1} keep{print} /^endprimitive/{keep=0}' "$file"
done | awk '/^primitive /{name=$2; sub(/\(.*/, "", name); skip=(name in seen); seen[name]=1} !skip{print} /^endprimitive/{skip=0}' \
  >"$output/primitives.v"
for file in "$output"/*_L.v "$output"/*_SL.v; do
  awk '/^primitive /{skip=1} !skip{print} /^endprimitive/{skip=0}' "$file" >"$file.tmp"
  mv "$file.tmp" "$file"
done
grep -q '^primitive altos_dff ' "$output/primitives.v" || { echo "no UDPs found in the kit models"; exit 1; }

# Fill, decap and tap cells have no pins and only need an empty module.
for flavour in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$models/empty.v" >"$output/physical_$flavour.v"
done
