#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/.."
database=${1:-build/vlu/3_2_placed.odb}
out=${2:-build/scan_shift}

for tool in openroad iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "SCAN FAIL $tool not found"
    exit 1
  fi
done
if [ ! -f "$database" ]; then
  echo "SCAN FAIL $database not found"
  exit 1
fi
trap 'echo "SCAN FAIL at line $LINENO of $0"' ERR
mkdir -p "$out"
rm -f "$out/netlist.v" "$out/scan_shift.vvp" "$out/scan_shift.log"

# netlist without power pins
DATABASE=$database NETLIST=$out/netlist.v timeout 600 openroad -exit -no_init scripts/scan_netlist.tcl > "$out/netlist.log"

# cell models
scripts/cell_models.sh "$out"

# scan flip-flops in the netlist
flops=$(grep -c '^ SDFH' "$out/netlist.v" || true)
if [ "$flops" -eq 0 ]; then
  echo "SCAN FAIL no scan flip-flops in $database"
  exit 1
fi

# simulation
timeout 1200 iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  tests/cases/scan_shift_tb.sv "$out/netlist.v" sim/fakeregfile_128x64.sv sim/fakeregfile_32x46.sv \
  sim/ICGx2_ASAP7_75t_SL.sv "$out"/*_L.v "$out"/*_SL.v
# a larger stack for vvp on a netlist of this size; an early run that crashed
# was not proven to need it
ulimit -s unlimited
if ! timeout 3600 vvp -n "$out/scan_shift.vvp" "+flops=$flops" | tee "$out/scan_shift.log"; then
  echo "SCAN FAIL simulation did not finish"
  exit 1
fi
grep -q "^SCAN PASS" "$out/scan_shift.log"
