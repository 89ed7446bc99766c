#!/bin/bash
# eco/run.sh SCRIPT LOG
# Runs an ECO script on its own copy of a routed database (BUILD_DIR,
# ECO_START and the rest in the environment), its log in BUILD_DIR/LOG. Where
# the script handed its database over for routing (eco_hand_over in
# eco/route.tcl), the touched nets are routed with every other net held
# in a window of the block (eco/held_def.py, eco/held_route.tcl), their
# wiring is spliced into the whole block's DEF, which becomes a database again
# (eco/def_to_odb.tcl), and eco/finish.tcl fills and writes the final
# database, netlist, parasitics and change table. A route that stops on a pin
# without access releases that cell's nets and runs again, four times at
# most.
set -u
script=$1
log=$2
build=${BUILD_DIR:?}
openroad=${OPENROAD:-openroad}
python=${PYTHON:-python3}

fail() {
  echo "eco/run.sh: $1" >&2
  [ -n "${2:-}" ] && [ -f "$2" ] && tail -20 "$2" >&2
  exit 1
}

rm -f "$build"/{eco_edit.def,eco.guide,touched.txt,lefs.txt,fillers.txt,snapshot.tcl,route_nets.txt,released.txt} \
  "$build"/{held.def,held.guide,held.txt,routed.def,spliced.def,routed.odb,route_drc.rpt}
"$openroad" -exit -no_init "$script" > "$build/$log" 2>&1 || fail "$script failed" "$build/$log"
if [ ! -f "$build/eco_edit.def" ]; then
  exit 0
fi

cp "$build/touched.txt" "$build/route_nets.txt"
for attempt in 1 2 3 4 5; do
  "$python" eco/held_def.py hold "$build/eco_edit.def" "$build/route_nets.txt" "$build/eco.guide" \
    "$build/held.def" "$build/held.guide" "$build/held.txt" || fail "the hold failed"
  rm -f "$build/released.txt"
  ECO_LOG="$build/route_$attempt.log" "$openroad" -exit -no_init eco/held_route.tcl > "$build/route_$attempt.log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    break
  fi
  if [ $status -ne 3 ] || [ $attempt -eq 5 ] || [ ! -s "$build/released.txt" ]; then
    fail "the held route failed" "$build/route_$attempt.log"
  fi
  sort -u "$build/route_nets.txt" "$build/released.txt" > "$build/route_nets.new"
  mv "$build/route_nets.new" "$build/route_nets.txt"
done
cp "$build/route_$attempt.log" "$build/route.log"

"$python" eco/held_def.py splice "$build/eco_edit.def" "$build/routed.def" "$build/route_nets.txt" \
  "$build/spliced.def" || fail "the splice failed"
"$openroad" -exit -no_init eco/def_to_odb.tcl > "$build/def_to_odb.log" 2>&1 || fail "the DEF did not read back" "$build/def_to_odb.log"
"$openroad" -exit -no_init eco/finish.tcl > "$build/finish.log" 2>&1 || fail "the finish failed" "$build/finish.log"
