# Gingerbread-VLU vector load unpacker

The vector load unpacker takes segment and strided vector loads from vector
issue, fetches the 64-byte lines that they cover from the L1 data cache, and
writes the fields of each element into the vector register file as masked
512-bit register writes, two a cycle. One copy sits in each big core. It is
hardened flat on ASAP7 as the level `vlu`: about 73,000 placed standard
cells and twelve SRAM macros (eight 128x64 line-buffer slices, four 32x46
descriptor macros), at 1219 ps (820 MHz) for the base and 1176 ps (850 MHz)
after a timing ECO on the routed database.

![Placed block](doc/images/placed.png)

Placed block of run 002 (macros blue; registers of pipe 0 orange, pipe 1
yellow, tracker magenta, queue and address generator green, load table
cyan, request slice light blue, registers white; other cells grey), drawn by
`scripts/layout_picture.py`.

**Status: not signed off.** The RTL, testbench, constraints and the flow
through placement and a trial global route are in place, and the back-end
stages (clock tree, repair, routing, finish, GDS) have run through global
route on a trial database. Detailed routing, GDS and the full sign-off run
have not completed, the RTL is not frozen, and the 850 MHz ECO has not
started. Figures below come from the commits named in
each row.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Line rate, mixed workload | at least 90% | 99.8% | bench `+test=workload`, fcd888f |
| Line rate, short unaligned loads, NF = 1 to 8 | at least 90% each | 97.2% each | bench `+test=workload`, fcd888f |
| Back-to-back one-line loads | one line a cycle | 97.7% | bench `+test=back_to_back`, fcd888f |
| Fill to first register write | at most 9 cycles | 8 | bench `+test=latency`, fcd888f |
| Line rate at QUEUE_DEPTH 4 and 12 | at least 90% | 97.2 to 99.9% | `make rate-by-depth`, fcd888f |
| RTL lines and branches covered | at least 90% | 100% and 100% | `signoff --only coverage`, fcd888f |
| Mutants caught | 85% of 30, 70% of 20 | pass (3 survivors, none showable by legal input) | `signoff --only mutants`, fcd888f |
| Setup at 1219 ps, placement | no worse than -61 ps | +30.3 ps | run 002, 135768b |
| Setup at 1219 ps, trial global route | clean after repair | -7.0 ps before repair | run 002, 135768b |
| Setup at 1219 ps and hold, sign-off | clean, every mode and corner | not run | |
| Setup at 1176 ps after the ECO | clean | not started | |
| Outline | 1.6:1, long side north | 222.048 x 138.780 um die | run 002, 135768b |
| Starting utilization | 46% | 45.93% | run 002, 135768b |
| Routing congestion | no overflow | 0 overflow, M2 to M7 | run 002, 135768b |
| Instances as placed | about 50,000 (plan) | 72,972 without taps | run 002, 135768b |
| Scan chains | one domain a chain, balanced | 8 x 1,795 on vclk, 75 on cfgclk; shift simulation passes | run 002, 3e9888a |
| Insertion delay, skew | at most 350 ps, 80 ps | 340.3 ps, 56.8 ps (slow, placement parasitics, depth-8 trial) | run 003 |
| SLVT share | at most 35% | 0.09% at placement (clock gates); 1,759 SLVT tree cells of 88,143 (2.0%) after the tree | runs 002, 003 |
| Static IR drop | at most 2.5% per rail | VDD 1.11%, VSS 1.52% (the flow's own analysis at default activity, an estimate; not yet judged by sign-off) | placed database of run 002 |

The block is one level, so its flat timing is its own timing.

## Open items

- Clock tree, post-tree repair, routing, fill and GDS stages, and the full
  sign-off run with its pending list.
- The placed count is 46% above the planned 50,000 instances. The
  specification's "Size" section gives the measured size and its cause.
- Power grid drop has only the flow's own estimate, not the sign-off command's figure at the workload's power.
- The 850 MHz ECO and the hand-off views.

## Use

The test command is `.ci/run`, which installs the Debian packages it needs
and runs `make ci`: the reference model's self-test, the sign-off command's
design, bench, mutant and coverage checks, the four-state simulation, and
the flow through placement with its floorplan checks and the early sign-off
of the constraints.

| Command | What it does |
|---|---|
| `make bench` | testbench runs on the RTL (`signoff --only lock,design,bench`) |
| `make function` | bench, mutants and coverage |
| `make model` | reference model self-test |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset |
| `make rate-by-depth` | line rate at QUEUE_DEPTH 4 and 12 |
| `make place` | synthesis and the own stages through detailed placement |
| `make groute` | trial global route with its congestion picture |
| `make ci-place` | the flow through placement, held to the floorplan and scan targets and to the early sign-off |
| `make scan-shift` | scan shift simulation through every chain of the placed database |
| `make signoff` | every stage to GDS, the sign-off command, then the own checks (not yet run end to end) |

Build products go to `build/`, which may be a link to a cache folder. A
stage reruns when the content of its inputs changes.

Tools needed, all on the machine's PATH: `signoff` (the project's sign-off
command; only its SIGNOFF PASS signs the block off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7 platform, Yosys,
Verilator, Icarus Verilog, and Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `sim/` | behavioural models of the kit's macros and clock gate |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model |
| `constraints/` | SDC by clock and interface, for the func and shift modes |
| `flow/` | synthesis configuration and the own OpenROAD stages |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | own checks and the layout picture |
| `tests/cases/` | inputs of the own checks |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | run table and records |
