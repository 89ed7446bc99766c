#!/bin/bash
# four-state simulation in Icarus: no control output may be unknown after reset
set -euo pipefail

cd "$(dirname "$0")/.."

fail() {
  echo "XCHECK FAIL $*"
  exit 1
}

# build/vlu/6_final.odb gives build/xcheck-vlu_6_final
folder_for() {
  local name
  name=$(realpath -ms --relative-base=. "$1")
  name=${name#/}
  name=${name#build/}
  name=${name%.*}
  echo "build/xcheck-${name//\//_}"
}

# arguments
design=
database=
out=
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --design | --database | --out)
      if [ $# -lt 2 ]; then
        fail "$1 needs a path"
      fi
      case $1 in
        --design) design=$2 ;;
        --database) database=$2 ;;
        --out) out=$2 ;;
      esac
      shift 2
      ;;
    +*)
      plusargs+=("$1")
      shift
      ;;
    *)
      fail "unknown argument $1; usage: scripts/xcheck.sh [--design FILE | --database X.odb] [--out DIR] [+plusarg ...]"
      ;;
  esac
done
if [ -n "$design" ] && [ -n "$database" ]; then
  fail "--design and --database exclude each other"
fi

tools=(iverilog vvp timeout)
if [ -n "$database" ]; then
  tools+=(openroad)
fi
for tool in "${tools[@]}"; do
  if ! command -v "$tool" > /dev/null; then
    fail "$tool not found"
  fi
done

# inputs and output folder
if [ -n "$database" ]; then
  if [ ! -f "$database" ]; then
    fail "database $database not found"
  fi
  out=${out:-$(folder_for "$database")}
else
  if [ -z "$design" ]; then
    design=design.json
    out=${out:-build/xcheck}
  fi
  if [ ! -f "$design" ]; then
    fail "design file $design not found"
  fi
  out=${out:-$(folder_for "$design")}
fi
mkdir -p "$out"
rm -f "$out/netlist.v" "$out/xcheck.vvp" "$out/xcheck.log"

sources=(tests/cases/xcheck_tb.sv sim/fakeregfile_128x64.sv sim/fakeregfile_32x46.sv sim/ICGx2_ASAP7_75t_SL.sv)
if [ -n "$database" ]; then
  # netlist without fill and taps, and cell models
  if ! DATABASE=$database NETLIST=$out/netlist.v timeout 600 openroad -exit -no_init scripts/scan_netlist.tcl \
    > "$out/netlist.log" 2>&1 || [ ! -s "$out/netlist.v" ]; then
    fail "no netlist from $database, see $out/netlist.log"
  fi
  if ! scripts/cell_models.sh "$out"; then
    fail "no cell models in $out"
  fi
  sources+=("$out/netlist.v" "$out"/*_L.v "$out"/*_SL.v)
else
  # rtl of the design file
  if ! files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design"); then
    fail "no file list in $design"
  fi
  sources+=($files)
fi

# simulation
if ! timeout 1200 iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb "${sources[@]}"; then
  fail "iverilog did not build $out/xcheck.vvp"
fi
status=0
timeout 1200 vvp -n "$out/xcheck.vvp" "${plusargs[@]}" | tee "$out/xcheck.log" || status=$?
if [ "$status" -eq 124 ]; then
  fail "simulation did not finish within 1200 s"
elif [ "$status" -ne 0 ]; then
  fail "simulation stopped with status $status"
fi

# The bench prints its own fail line for an unknown output, so none is added.
if grep -q "^XCHECK FAIL" "$out/xcheck.log"; then
  exit 1
fi
if ! grep -q "^XCHECK PASS" "$out/xcheck.log"; then
  fail "no XCHECK PASS line in $out/xcheck.log"
fi
