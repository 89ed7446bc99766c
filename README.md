# Gingerbread-VLU vector load unpacker

The vector load unpacker takes segment and strided vector loads from vector
issue, fetches the 64-byte lines that they cover from the L1 data cache, and
writes the fields of each element into the vector register file as masked
512-bit register writes, two a cycle. One copy sits in each big core. It is
hardened flat on ASAP7 as the level `vlu`: 78,819 standard cells as placed
(run 011) and twelve SRAM macros (eight 128x64 line-buffer slices, four
32x46 descriptor macros), at 1219 ps (820 MHz) for the base and 1176 ps
(850 MHz) after a timing ECO on the routed database.

![Routed block](doc/images/routed.png)

Routed block of run 011 (M1 to M7, macros outlined), drawn by
`scripts/routed_picture.tcl` from its final database.

**Status: the base is signed off at 1219 ps, and the 850 MHz ECO at
1176 ps, from one `make signoff`.** Run 011 built every stage, the views,
ECO round 1 and both sign-off configurations from a clean checkout of
commit 6620a65 into an empty build folder, in one invocation of 3 h 46 min.
The sign-off command gave SIGNOFF PASS for `vlu-base` and for `vlu-eco850`
(round 1: 13 threshold-voltage swaps in place, nothing added or moved), in
both modes, with the lock compared, every own check passing and nothing
pending. The RTL is frozen at commit fcd888f, with the outline. Since then
an RTL change needs a reason from a report, a review or a failing test (the
specification's "RTL freeze" section). The block is one level, so its flat
timing is its own timing.

**Release 1.2 (counter clear on write) is applied to both databases but
not released**: see "Release 1.2" below for what run 013 signed off and
what is open.

## Targets and results

Figures come from run 011: one `make signoff SIGNOFF_FLAGS=--record` at
commit 6620a65 (RTL fcd888f), whose record is in `runs/signoff.csv` from
commit 795cc89 (run records, run 011).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Line rate, mixed workload | at least 90% | 99.8% | sign-off bench, run 011 |
| Fill to first register write | at most 9 cycles | 8 | sign-off bench, run 011 |
| Line rate at QUEUE_DEPTH 4 and 12 | at least 90% | 97.2 to 99.8% | `scripts/rate_by_depth.sh`, run 011 |
| RTL lines and branches covered | at least 90% | 100.0% and 100.0% | sign-off coverage, run 011 |
| Mutants caught | 85% of 30, 70% of 20 | 100.0% and 90.0% | sign-off mutants, run 011 |
| Setup at 1219 ps, every mode and corner | not negative | func +23.8 ps (SS), +245.1 (TT), +306.2 (FF); shift +534.8, +670.6, +750.4 | sign-off, run 011 |
| Hold, every mode and corner | not negative | +29.0 ps (SS), +13.6 (TT), +1.7 (FF) func; +29.0, +13.6, +1.7 shift | sign-off, run 011 |
| Setup at 1176 ps after the ECO, every mode and corner | not negative | func +6.6 ps (SS), +202.1 (TT), +263.2 (FF); shift +534.8, +670.6, +750.4; hold as the base's | sign-off of `vlu-eco850`, run 011 |
| ECO changes | at most 4% of instances added or moved; SLVT at most 35% | 13 swapped in place, 0 resized, added or moved (0%); SLVT 1.57% | `scripts/eco_frozen.py`, `scripts/slvt_share.py`, run 011 |
| Outline, fixed at RTL freeze | at most 30,816 um2, 1.6:1 | 222.048 x 138.780 um die (30,815.8 um2) | run 011 |
| Starting utilization | 46% | 45.93% | `scripts/check_floorplan.py`, run 011 |
| Routing | no overflow, M1 to M7, no DRC | 0 overflow; 0 router violations, no antenna violation; DRC deck: 0 violations judged (258 rules, on the 65 of the die's 322 windows that the command draws; 55,558 markers in 15 rules that stock blocks also break are not judged), GDS matches the database; LVS passes | run 011 |
| Synthesized cells | at most 100,000 | 74,553 | sign-off size, run 011 |
| Instances as placed | 83,000 (corrected plan) within 10% | 78,831 without taps and fill (78,819 cells, 12 macros), -5.0% | `scripts/placed_count.tcl`, run 011 |
| Hold cells | no bar | 3,968 (run 005: 9,649) | `scripts/hold_buffers.tcl`, run 011 |
| Scan chains | one domain a chain, balanced | 8 x 1,795 on vclk, 75 on cfgclk; shift simulation passes on the final netlist | `scripts/scan_shift.sh`, run 011 |
| Insertion delay, skew from the corner | at most 350 ps, 80 ps | 324.1 ps and 65.1 ps (SS), 264.9 and 61.2 (TT), 232.7 and 59.1 (FF) | `scripts/clock_tree.tcl` on extracted wires, run 011 |
| Clock slew at register pins (TT) | at most 60 ps | 54.4 ps worst, 0 pins over | sign-off clocks, run 011 |
| Data slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | 0 pins over slew or capacitance in every mode and corner (worst data slew 308 ps at SS against 320); every switching port meets a buffer | sign-off electrical, run 011 |
| SLVT share | at most 35% | 1.55% (1,222 of 78,819 cells) base; 1.57% (1,235) after the ECO | `scripts/slvt_share.py`, run 011 |
| Static IR drop | at most 2.5% per rail | 1.13% (7.9 mV) worst rail, SS, base; 1.16% (8.1 mV) after the ECO; an estimate, since the macros have no power view | sign-off ir, run 011 |
| Power at the workload | | 114.4 mW base (78.6 mW of it the macros, by their stated figures); 117.6 mW after the ECO at 1176 ps | sign-off power, run 011 |

## Closed in run 011

- One invocation of `make signoff` from an empty build folder gives both
  verdicts (run 008's invocation had stopped before the base's sign-off on
  a missing make prerequisite, fixed in a9ae9af).
- Setup at SS at 1219 ps is +23.8 ps, above run 005's +12.8 ps. The
  global-route setup repair in `flow/route.tcl` may now use SLVT cells of
  integral drive, since with LVT alone it could only upsize and stalled
  (RSZ-0062): raising its margin alone gained 0.5 ps at global route (run
  009), freeing SLVT for that repair gained 10.7 ps there (run 010), and
  the routed and extracted result gained 14.4 ps in sign-off (run 011).
  The SLVT share rose from 1.53% to 1.55%.

## Open items

- Hold at FF is +1.7 ps in both modes (run 008: +2.5 ps, run 005:
  +0.9 ps), on the input path from `l1_fill_data[20]` to `fill_line[20]`.
  Run 012 traced it: the path stood at +16.3 ps when the global-route hold
  repair ran, above its 15 ps margin, so it got no hold cell; legalization
  then moved its port buffer (-6.2 ps), extraction read its wires faster
  than the estimate (-6.9 ps), and the input budget's reference register
  differs between the flow and sign-off (-2.5 ps). No rebuild was made for
  it.
- The ECO's round stops once no path is under its 5 ps margin in the
  flow's timing, so the 850 MHz bin signs off with +6.6 ps of setup at SS
  (run 008: +10.9 ps, from 30 swaps on a base that started 14.4 ps
  further away).
- The fix stage had nothing to change in runs 007, 008 and 011, so its route
  and its DRT-1231 handling did not run. It stays in the chain because it
  gives the port nets and the copied clock buffers' nets the names that the
  SPEF reader and the netlist writer need (run records, run 007).
- The ECO round's sizing, buffering and rerouting branch
  (`ECO_SWAP_ONLY=0`) has not run: round 1 closed with swaps alone.
- The placed count is 58% above the requirements' 50,000 instances. The
  specification's "Size" section gives the measured size and its cause.
- The ECO scripts share one file for route, fill and finish
  (`eco/route.tcl`), but `flow/fix.tcl` and `flow/finish.tcl` keep their own
  copies of the route with its DRT-1231 handling and of fill, extraction
  and writing, so that the base's stages stay as recorded.

## Release 1.2: counter clear on write

Release 1.2 adds the counter clear on write (a register-port write to
0x02 to 0x05 clears that counter; *Interface*, "Counter clear") as a
functional ECO on both released databases, which `make` still rebuilds.
Figures below come from run 013 (`runs/013_counter_clear.rst`): the
databases at commit dc8de46, the clear sign-off runs at a201495 (which
only drops a goal), on a build folder that started empty on this machine.

| Configuration | Database | Sign-off (run 013) |
|---|---|---|
| `vlu-base` | base at 1219 ps, `build/vlu` | SIGNOFF PASS, 29 passed (`build/signoff-early`, commit cafb9fa, same database) |
| `vlu-eco850` | 850 MHz bin at 1176 ps, `build/eco850` | not signed off again in run 013 (its run was killed for memory); round 1 rebuilt with the same 13 swaps and +6.6 ps |
| `vlu-base-clear` | base with the clear, `build/clear/base` | **SIGNOFF FAIL**, 26 passed; failed: routing and lvs (one M2 short, see below) and frozen (an unused exception, since removed) |
| `vlu-eco850-clear` | 850 MHz bin with the clear, `build/clear/eco850` | not finished when this was written (run killed once for memory, then started again at 19:57) |

| Target of the change | Limit | Base | 850 MHz bin | Check, run 013 |
|---|---|---|---|---|
| Instances added or moved | at most 0.5% of the start's | 15 added, 0 moved, 0 resized | 15 added, 0 moved, 0 resized | `scripts/eco_frozen.py` |
| Nets routed again | at most 200 | 32 of 80,067 | 32 of 80,067 | `scripts/nets_rerouted.py` against the start's DEF |
| Hold at FF | at least +1.7 ps, both modes | +1.72 ps | not measured | sign-off slack |
| Setup at SS | not negative | +23.8 ps at 1219 ps | not measured at 1176 ps | sign-off slack |
| Enable slack at the four clock gates, SS setup, before and after | none (a report) | 426.5 to 383.5 ps at worst (head-wait) became 376.0 to 333.0 | see run record | `scripts/enable_slack.tcl` |
| Frozen ports, pins, pin order, outline, clock tree, placement | unchanged but fill | 6 of 7 items passed; the one failure is the unused fill exception | not measured | sign-off frozen |

What the change is: the RTL, bench and model changes are patches
(`eco/clear/`) that `make clear-src` applies to copies; `eco/clear.tcl`
finds the counters' reset-side pins, the synchronized reset and the
register port's hold registers by query, adds a decode and one
reset-or-clear gate per counter (15 cells) in fill next to their loads, and
hands the 32 touched nets to the held route. The held route
(`eco/run.sh`) routes only those nets, in a window of the block, with every
other net's wiring FIXED, and splices them back; fill, extraction, GDS and
views follow. The counter clear document gives the details.

**The change is not signed off.** The sign-off run of `vlu-base-clear`
found one short on M2 at (18.590, 22.869) um between the held clock net
`clknet_2_2__leaf_u_registers.u_vrf_writes.count_clk` and `net9908`, a
reset net that the ECO routed again; the held route's router had reported
0 violations in its window, so its view of that clock wire differed from
the layout's. The cause was not found before landing. The same route made
the 850 MHz bin's database, which likely carries the same short.

Closed in run 013:

- The ECO route runs: run 012's route, with every net routable, left 242
  spacing markers on untouched clock wiring after 40 minutes. The held
  route in a window routed the trial's 2 nets in 56 s and each clear's 32
  nets in 25 min (two side by side) with 0 router violations, and left
  every other net's DEF text unchanged; but see the short above.
- The counter clear on both databases, its enable slacks, and the
  sign-off notes with what each leaves open (*Verification*, "Notes of the
  sign-off command"), including why the rtl check leaves 20 queue points
  to random cycles.

Open:

- The M2 short in the clear databases (above), and with it the sign-off
  of both clear configurations.
- Release runs (`signoff run --release`) of the four configurations and
  the tag v1.2 were not made in this session, for lack of time after
  run 013's sign-off; release 1.2 is not released.
- No clean `make signoff` of all four: the databases came from one build
  folder that started empty, but in several make invocations (base; ECO
  jobs, rerun after each fix), and `make signoff` with four runs side by
  side lost three of them to the out-of-memory killer (benches compiling
  at once). `vlu-eco850` was not signed off again on this machine, and no
  wall time of a whole `make signoff` was measured.
- No own check holds the clock nets' non-default spacing (a sign-off
  note); run 012's 242 markers were not settled.

## Release 1.1

Release 1.1 is commit c1fe2d5 (tag `v1.1`): RTL fcd888f, the flow of
6620a65, whose global-route setup repair may use SLVT cells, and the
sign-off record of run 011 in `runs/signoff.csv` (commit 795cc89). Later
commits change only documents.

`signoff run signoff/vlu.toml --release` (at 795cc89, the working tree
differing only in the documents that c1fe2d5 commits) and `signoff run
signoff/vlu.toml -D variant=eco850 --release` (at c1fe2d5) ran one after
the other on run 011's build folder, with `signoff/pending` empty:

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

Release 1.0 (commit 3877af5, tag `v1.0`) carried run 008's databases, with
+9.4 ps of setup at SS for the base and 30 swaps in the ECO; both of its
release runs passed.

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
| `make function-clear` | the same on the patched copies of release 1.2 (`make clear-src` writes them) |
| `make model` | reference model self-test |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset |
| `make xcheck-clear` | the same on the patched RTL; `scripts/xcheck.sh --database X.odb` runs it on a final netlist |
| `make rate-by-depth` | line rate at QUEUE_DEPTH 4 and 12 |
| `make place` | synthesis and the own stages through detailed placement |
| `make groute` | trial global route with its congestion picture |
| `make ci-place` | the flow through placement, held to the floorplan and scan targets and to the early sign-off |
| `make scan-shift` | scan shift simulation through every chain of the placed database |
| `make gds` | every stage to the final database and GDS |
| `make views` | hand-off views of the base and of the ECO: Liberty by corner, LEF, netlist, SPEF, SDC, GDS |
| `make clear-trial` | the ECO route's trial on a copy of the base (run 012) |
| `make eco-clear` | release 1.2: the counter clear on both final databases, with views and enable slacks (not yet run through) |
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
