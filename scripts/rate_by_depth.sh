#!/bin/bash
# line rate at QUEUE_DEPTH 4 and 12, the ends of the accepted range, or at the depths given
set -euo pipefail

cd "$(dirname "$0")/.."
limit=90
depths=${*:-4 12}
figures="line_rate_pct line_rate_nf1_pct line_rate_nf2_pct line_rate_nf3_pct line_rate_nf4_pct
  line_rate_nf5_pct line_rate_nf6_pct line_rate_nf7_pct line_rate_nf8_pct back_to_back_rate_pct"

for tool in verilator make python3; do
  command -v "$tool" >/dev/null || { echo "RATE FAIL missing tool: $tool"; exit 1; }
done

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
failed=0

for depth in $depths; do
  out=build/rate_by_depth/depth$depth
  rm -rf "$out"
  mkdir -p "$out/rtl"
  cp $files "$out/rtl/"

  # the copy's own default, since the bench does not override the design's parameters
  sed -i "s/parameter int QUEUE_DEPTH = [0-9]*/parameter int QUEUE_DEPTH = $depth/" "$out/rtl/vlu.sv"
  grep -q "parameter int QUEUE_DEPTH = $depth\$" "$out/rtl/vlu.sv" || { echo "RATE FAIL no QUEUE_DEPTH in vlu.sv"; exit 1; }

  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module vlu_tb -GQUEUE_DEPTH="$depth" -Mdir "$out/obj" -o tb \
    sim/fakeregfile_128x64.sv sim/fakeregfile_32x46.sv sim/ICGx2_ASAP7_75t_SL.sv \
    "$out"/rtl/*.sv tb/vlu_tb.sv > "$out/build.log" 2>&1 || { echo "RATE FAIL depth $depth: build, see $out/build.log"; exit 1; }

  for test in workload back_to_back; do
    "$out/obj/tb" +test=$test +period_ns=1.219 > "$out/$test.log" 2>&1 || true
    if [ "$(grep -E '^BENCH (PASS|FAIL)' "$out/$test.log" | tail -1)" != "BENCH PASS" ]; then
      echo "RATE FAIL depth $depth: $test run, see $out/$test.log"
      failed=1
    fi
  done

  for name in $figures; do
    values=$(cat "$out/workload.log" "$out/back_to_back.log" | awk -v name="$name" '$1 == "FIGURE" && $2 == name { print $3 }')
    if [ -z "$values" ]; then
      echo "RATE FAIL depth $depth: no figure $name"
      failed=1
    fi
    for value in $values; do
      if awk -v value="$value" -v limit="$limit" 'BEGIN { exit !(value + 0 >= limit) }'; then
        echo "depth $depth $name $value"
      else
        echo "RATE FAIL depth $depth: $name $value, below $limit"
        failed=1
      fi
    done
  done
done

if [ "$failed" != 0 ]; then
  echo "RATE FAIL"
  exit 1
fi
echo "RATE PASS"
