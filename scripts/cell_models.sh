#!/bin/bash
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: scripts/cell_models.sh FOLDER" >&2
  exit 1
fi
out=$1
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
if [ ! -d "$models" ]; then
  echo "cell_models: $models not found" >&2
  exit 1
fi
mkdir -p "$out"

# The kit has models of its RVT cells only, so the L and SL names are made
# from them. The kit's clock gate is replaced by the project's own model.
# Flip-flop and latch outputs get a 50 ps delay, because with zero delay a
# flip-flop behind a clock gate sees its clock a delta later than its
# neighbour and would take the neighbour's new value.
for file in "$models"/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$file" .v)
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e 's/^\tbuf (Q/\tbuf #0.05 (Q/' "$file" > "$out/${name}_L.v"
  sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e 's/^\tbuf (Q/\tbuf #0.05 (Q/' \
    -e '/^module ICGx2_ASAP7_75t_SL\b/,/^endmodule/d' "$file" > "$out/${name}_SL.v"
done
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$models/empty.v" > "$out/empty_L.v"
