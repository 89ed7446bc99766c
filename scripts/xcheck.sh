#!/bin/bash
# four-state simulation in Icarus: no control output may be unknown after reset
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/xcheck
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  tests/cases/xcheck_tb.sv sim/fakeregfile_128x64.sv sim/fakeregfile_32x46.sv sim/ICGx2_ASAP7_75t_SL.sv $files
vvp -n "$out/xcheck.vvp" "$@" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
