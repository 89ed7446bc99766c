# Gingerbread-VLU vector load unpacker

The vector load unpacker takes segment and strided vector loads from vector
issue, fetches the 64-byte lines that they cover from the L1 data cache, and
writes the fields of each element into the vector register file as masked
512-bit register writes, two a cycle. One copy sits in each big core. It is
hardened flat on ASAP7 as the level `vlu`: 78,819 standard cells as placed
(run 007) and twelve SRAM macros (eight 128x64 line-buffer slices, four
32x46 descriptor macros), at 1219 ps (820 MHz) for the base and 1176 ps
(850 MHz) after a timing ECO on the routed database.

![Routed block](doc/images/routed.png)

Routed block of run 007 (M1 to M7, macros outlined), drawn by
`scripts/routed_picture.tcl`; drawn again from run 008's database, it is the
same file byte for byte.

**Status: the base is signed off at 1219 ps, and the 850 MHz ECO at
1176 ps.** Run 008 rebuilt the base and the ECO's first round from a clean
checkout into an empty build folder. The sign-off command gave SIGNOFF PASS
for `vlu-eco850` (round 1: 30 threshold-voltage swaps in place, nothing
added or moved) and for `vlu-base`, in both modes, with every own check
passing and nothing pending. The base's sign-off ran in a second invocation
on the same build folder, after a make prerequisite was fixed (Open items).
The RTL is frozen at commit fcd888f, with the outline. Since then an RTL
change needs a reason from a report, a review or a failing test (the
specification's "RTL freeze" section). The block is one level, so its flat
timing is its own timing.

## Targets and results

Figures come from run 008: the flow at commit 15ea2a9 (stages as 61f6ef7,
RTL fcd888f), the ECO's sign-off in the same invocation, and the base's
sign-off at commit f42cdb3, which changed only make prerequisites (run
records, run 008). Run 008 repeated run 007's figures exactly, at the same
8 threads.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Line rate, mixed workload | at least 90% | 99.8% | sign-off bench, run 008 |
| Fill to first register write | at most 9 cycles | 8 | sign-off bench, run 008 |
| Line rate at QUEUE_DEPTH 4 and 12 | at least 90% | 97.2 to 99.8% | `scripts/rate_by_depth.sh`, run 008 |
| RTL lines and branches covered | at least 90% | 100.0% and 100.0% | sign-off coverage, run 008 |
| Mutants caught | 85% of 30, 70% of 20 | 100.0% and 90.0% | sign-off mutants, run 008 |
| Setup at 1219 ps, every mode and corner | not negative | func +9.4 ps (SS), +246.2 (TT), +307.2 (FF); shift +530.2, +666.8, +747.3 | sign-off, run 008 |
| Hold, every mode and corner | not negative | +29.1 ps (SS), +14.2 (TT), +2.5 (FF) func; +29.1, +14.2, +2.5 shift | sign-off, run 008 |
| Setup at 1176 ps after the ECO, every mode and corner | not negative | func +10.9 ps (SS), +203.2 (TT), +264.2 (FF); shift +530.2, +666.8, +747.3; hold as the base's | sign-off of `vlu-eco850`, run 008 |
| ECO changes | at most 4% of instances added or moved; SLVT at most 35% | 30 swapped in place, 0 resized, added or moved (0%); SLVT 1.57% | `scripts/eco_frozen.py`, `scripts/slvt_share.py`, run 008 |
| Outline, fixed at RTL freeze | at most 30,816 um2, 1.6:1 | 222.048 x 138.780 um die (30,815.8 um2) | run 008 |
| Starting utilization | 46% | 45.93% | `scripts/check_floorplan.py`, run 008 |
| Routing | no overflow, M1 to M7, no DRC | 0 overflow; 0 router violations, no antenna violation; DRC deck: 0 violations judged (258 rules, on the 65 of the die's 322 windows that the command draws; 55,798 markers in 15 rules that stock blocks also break are not judged), GDS matches the database; LVS passes | run 008 |
| Synthesized cells | at most 100,000 | 74,553 | sign-off size, run 008 |
| Instances as placed | 83,000 (corrected plan) within 10% | 78,831 without taps and fill (78,819 cells, 12 macros), -5.0% | `scripts/placed_count.tcl`, run 008 |
| Hold cells | no bar | 3,968 (run 005: 9,649) | `scripts/hold_buffers.tcl`, run 008 |
| Scan chains | one domain a chain, balanced | 8 x 1,795 on vclk, 75 on cfgclk; shift simulation passes on the final netlist | `scripts/scan_shift.sh`, run 008 |
| Insertion delay, skew from the corner | at most 350 ps, 80 ps | 323.9 ps and 64.5 ps (SS), 264.7 and 60.6 (TT), 232.5 and 58.5 (FF) | `scripts/clock_tree.tcl` on extracted wires, run 008 |
| Clock slew at register pins (TT) | at most 60 ps | 54.5 ps worst, 0 pins over | sign-off clocks, run 008 |
| Data slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | 0 pins over slew or capacitance in every mode and corner (worst data slew 307.8 ps at SS against 320); every switching port meets a buffer | sign-off electrical, run 008 |
| SLVT share | at most 35% | 1.53% (1,207 of 78,819 cells) base | `scripts/slvt_share.py`, run 008 |
| Static IR drop | at most 2.5% per rail | 1.13% (7.9 mV) worst rail, SS, base; 1.16% (8.1 mV) after the ECO; an estimate, since the macros have no power view | sign-off ir, run 008 |
| Power at the workload | | 114.4 mW base (78.6 mW of it the macros, by their stated figures); 117.6 mW after the ECO at 1176 ps | sign-off power, run 008 |

## Open items

- One invocation of `make signoff` from an empty build folder has not given
  both verdicts. Run 008's invocation (commit 15ea2a9) built every stage,
  the ECO and its sign-off, but stopped before the base's sign-off, since
  make built the ECO's slow Liberty view before copying the ECO's SPEF.
  Commit a9ae9af names that prerequisite and lets the base's sign-off wait
  only for the base's views, and `make signoff-base` then ran the base's
  sign-off and own checks on the same build folder with no stage rebuilt.
  A clean invocation at a9ae9af or later (about 3 h 20 min) has not been
  run.
- Setup margin at SS: +9.4 ps at 1219 ps in sign-off (run 005: +12.8 ps),
  short of keeping run 005's margin. The worst path runs from
  `u_tracker.read_address[0]` to the status counter
  `u_registers.u_head_wait_cycles.count[31]`. The global-route repair in
  `flow/route.tcl` ends at about +7 ps on the estimate, and extraction adds
  about 3 ps. A trial at global route with its setup margin raised from 5
  to 15 ps gained 0.5 ps (+6.9 against +6.4), since the repair then stalls
  (RSZ-0062): it may only upsize, as SLVT cells are kept from every stage
  but the clock tree (run records, run 009). Freeing SLVT cells for that
  repair alone reached +17.1 ps at global route with 15 swaps and the same
  hold (run 010). It is not in the flow yet: it has to be routed and signed
  off first (about 2.5 h), which did not fit in this session. Hold at FF is
  +2.5 ps in both modes (run 005: +0.9 ps).
- The fix stage had nothing to change in runs 007 and 008, so its route
  and its DRT-1231 handling did not run. It stays in the chain because it
  gives the port nets and the copied clock buffers' nets the names that the
  SPEF reader and the netlist writer need (run records, run 007).
- The ECO round's sizing, buffering and rerouting branch
  (`ECO_SWAP_ONLY=0`) has not run: round 1 closed with swaps alone.
- The placed count is 58% above the requirements' 50,000 instances. The
  specification's "Size" section gives the measured size and its cause.
- Two routines are repeated: the route with its DRT-1231 handling in
  `eco/round.tcl` and `flow/fix.tcl`, and fill, extraction and writing in
  `eco/round.tcl` and `flow/finish.tcl`. They were left apart so that the
  recorded runs stay tied to their flow commit.

## Release 1.0

Release 1.0 is commit 3877af5 (tag `v1.0`): RTL fcd888f, the flow's
stages as at 61f6ef7, the make rules of a9ae9af, and the sign-off record of
run 008 in `runs/signoff.csv`. Later commits change only documents and
add the starting-point report of the timing ECO (`make eco-start`).

`signoff run signoff/vlu.toml --release` and `signoff run signoff/vlu.toml
-D variant=eco850 --release` ran at that commit (the working tree differed
only in documents), one after the other, on run 008's build folder, with
`signoff/pending` empty:

```
SIGNOFF PASS vlu-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS vlu-eco850: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

Both release runs passed the record check, so every recorded figure lay
within 2% of the committed record. The release carries two databases: the
base at 1219 ps (`build/vlu/6_final.*`, views in `build/vlu/views/`) and the
850 MHz bin at 1176 ps (`build/eco850/6_final.*`, views in
`build/eco850/views/`), each with GDS, LEF, Liberty for the slow and the
fast corner, netlist, SPEF and SDC, rebuilt by `make views`. The
integration notes say how the top uses them.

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
| `make views` | hand-off views of the base and of the ECO: Liberty by corner, LEF, netlist, SPEF, SDC, GDS |
| `make pin-order` | the committed pin order (`constraints/vlu_pin_order.csv`) from the pin stage |
| `make eco-start` | the ECO's starting point: the base timed at 1176 ps, failing endpoints by register with the hold on their paths |
| `make eco` | the 850 MHz timing ECO rounds on the base's final database |
| `make eco-signoff` | the sign-off command on the ECO (`-D variant=eco850`) and the ECO's own checks |
| `make signoff` | every stage to GDS, the views, both sign-off configurations one after the other, and the own checks |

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
| `eco/` | the timing ECO's round script and make rules |
| `doc/` | specification, interface, floorplan, timing ECO, integration notes, verification, design review |
| `runs/` | run table and records |
