# Gingerbread-VLU vector load unpacker

The vector load unpacker takes segment and strided vector loads from vector
issue, fetches the 64-byte lines that they cover from the L1 data cache, and
writes the fields of each element into the vector register file as masked
512-bit register writes, two a cycle. One copy sits in each big core. It is
hardened flat on ASAP7 as the level `vlu`: about 73,000 placed standard
cells and twelve SRAM macros (eight 128x64 line-buffer slices, four 32x46
descriptor macros), at 1219 ps (820 MHz) for the base and 1176 ps (850 MHz)
after a timing ECO on the routed database.

![Routed block](doc/images/routed.png)

Routed block of run 005 (M1 to M7, macros outlined), drawn by
`scripts/routed_picture.tcl`.

**Status: not signed off.** The full pass to GDS and the sign-off command
in both modes have run on the base at 1219 ps (run 005). Setup and hold are
met in every mode and corner, and three items stay open in
`signoff/pending`: 32 data pins over the slew limit, 21 ports without a
buffer and one clock pin over the clock slew limit. The ECO stage that
fixes them did not complete its route. The RTL is frozen at commit
fcd888f, with the outline. Since then an RTL change needs a reason from a
report, a review or a failing test (the specification's "RTL freeze"
section). The 850 MHz ECO has not started. Figures below come from the runs and commits
named in each row. The block is one level, so its flat timing is its own
timing.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Line rate, mixed workload | at least 90% | 99.8% | sign-off bench, run 005, RTL fcd888f |
| Line rate, short unaligned loads, NF = 1 to 8 | at least 90% each | 97.2% each | sign-off bench, run 005 |
| Back-to-back one-line loads | one line a cycle | 97.7% | sign-off bench, run 005 |
| Fill to first register write | at most 9 cycles | 8 | sign-off bench, run 005 |
| Line rate at QUEUE_DEPTH 4 and 12 | at least 90% | 97.2 to 99.9% | `make rate-by-depth`, fcd888f |
| RTL lines and branches covered | at least 90% | 100% and 100% | sign-off coverage, run 005 |
| Mutants caught | 85% of 30, 70% of 20 | 100% and 90% | sign-off mutants, run 005 |
| Setup at 1219 ps, every mode and corner | not negative | func +12.8 ps (SS), +285.3 (TT), +340.5 (FF); shift +515.3, +663.6, +741.1 | sign-off, run 005 |
| Hold, every mode and corner | not negative | +13.5 ps (SS), +12.1 (TT), +0.9 (FF), both modes | sign-off, run 005 |
| Setup at 1176 ps after the ECO | not negative | not started | |
| Outline, fixed at RTL freeze | 1.6:1, long side north | 222.048 x 138.780 um die (30,815.8 um2) | run 002, fcd888f |
| Starting utilization | 46% | 45.93% | run 002 |
| Routing | no overflow, M1 to M7, no DRC | 0 overflow; 0 router violations, no antenna violation; DRC deck clean in the 65 of 322 windows that the command drew (56,082 markers in the 15 rules that stock blocks also break, not judged); LVS trace clean | run 005 |
| Instances as placed | about 50,000 (plan), 83,000 (corrected plan) | 84,020 without taps and fill (84,008 cells, 12 macros) | `scripts/placed_count.tcl`, run 005 |
| Scan chains | one domain a chain, balanced | 8 x 1,795 on vclk, 75 on cfgclk; shift simulation passes on the final netlist | `scripts/scan_shift.sh`, run 005 |
| Insertion delay, skew from the corner | at most 350 ps, 80 ps | 327.7 ps and 76.1 ps (SS), 268.9 and 67.5 (TT), 236.9 and 62.2 (FF) | `scripts/clock_tree.tcl` on extracted wires, run 005 |
| Clock slew at register pins (TT) | at most 60 ps | 76.5 ps at one pin, 1 of 14,443 (open) | sign-off clocks, run 005 |
| SLVT share | at most 35% | 1.57% (1,316 of 84,008 cells) | `scripts/slvt_share.py`, run 005 |
| Static IR drop | at most 2.5% per rail | 1.13% (7.9 mV) worst rail, SS, ideal supplies on the M9 pins; an estimate, since the macros have no power view | sign-off ir, run 005 |
| Power at the workload | | 114.8 mW (78.7 mW of it the macros, by their stated figures) | sign-off power, run 005 |

Figures of run 005 come from the flow at commit 75248e4.

## Open items

- `signoff/pending`: data slew at SS (32 pins, worst 345.3 ps against
  320), 21 ports that meet logic without a buffer, and one flip-flop's
  clock pin at 76.5 ps at TT. The ECO stage (`make eco`) fixes all three on
  the routed database, but its route stopped on DRT-1231 in run 005, so it
  stands outside the chain.
- The grid's stack fix (`flow/stack_vias.tcl`) runs in the finish stage and
  moves to the power stage at the next full rebuild.
- The placed count is 68% above the requirements' 50,000 instances. The
  specification's "Size" section gives the measured size and its cause.
- The 850 MHz ECO and its views. The base's views are built by `make views`.
- `make signoff` has not run end to end in one invocation. Run 005 ran its
  stages, the sign-off command and the own checks one after another from the
  same build folder.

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
| `make gds` | every stage to the final database and GDS |
| `make views` | hand-off views of the base: Liberty by corner, LEF, netlist, SPEF, SDC, GDS |
| `make eco` | the ECO stage on the routed database (outside the chain, see open items) |
| `make signoff` | every stage to GDS, the views, the sign-off command, then the own checks |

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
