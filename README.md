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
`scripts/routed_picture.tcl`.

**Status: the base is signed off at 1219 ps; the 850 MHz ECO is not.** The
base was rebuilt from a clean checkout to GDS with every fix in the stage
that owns it (run 007), and its full sign-off run in both modes gave
SIGNOFF PASS for `vlu-base`, with every own check passing and nothing
pending. The ECO's first round closes 1176 ps in the flow's own timing
with 30 threshold-voltage swaps and nothing added or moved, but its
sign-off run has not completed. The RTL is frozen at commit fcd888f, with
the outline. Since then an RTL change needs a reason from a report, a
review or a failing test (the specification's "RTL freeze" section). The
block is one level, so its flat timing is its own timing.

## Targets and results

Figures of run 007 come from the flow at commit 61f6ef7 (RTL fcd888f), and
its sign-off run from commit aaf4b90, which only emptied `signoff/pending`.
The run was `make signoff` from a clean checkout into an empty build folder; it
was stopped twice in its fix stage and resumed from the routed database in
the same folder (run records, run 007).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Line rate, mixed workload | at least 90% | 99.8% | sign-off bench, run 007 |
| Fill to first register write | at most 9 cycles | 8 | sign-off bench, run 007 |
| Line rate at QUEUE_DEPTH 4 and 12 | at least 90% | 97.2 to 99.8% | `scripts/rate_by_depth.sh`, run 007 |
| RTL lines and branches covered | at least 90% | 100.0% and 100.0% | sign-off coverage, run 007 |
| Mutants caught | 85% of 30, 70% of 20 | 100.0% and 90.0% | sign-off mutants, run 007 |
| Setup at 1219 ps, every mode and corner | not negative | func +9.4 ps (SS), +246.2 (TT), +307.2 (FF); shift +530.2, +666.8, +747.3 | sign-off, run 007 |
| Hold, every mode and corner | not negative | +29.1 ps (SS), +14.2 (TT), +2.5 (FF) func; +29.1, +14.2, +2.5 shift | sign-off, run 007 |
| Setup at 1176 ps after the ECO | not negative | +10.9 ps at SS in the flow's own timing after 30 threshold-voltage swaps; the sign-off run of the ECO has not completed | `make eco`, run 007 |
| Outline, fixed at RTL freeze | at most 30,816 um2, 1.6:1 | 222.048 x 138.780 um die (30,815.8 um2) | run 007 |
| Starting utilization | 46% | 45.93% | `scripts/check_floorplan.py`, run 007 |
| Routing | no overflow, M1 to M7, no DRC | 0 overflow; 0 router violations, no antenna violation; DRC deck: 0 violations judged (258 rules), GDS matches the database; LVS passes | run 007 |
| Synthesized cells | at most 100,000 | 74,553 | sign-off size, run 007 |
| Instances as placed | 83,000 (corrected plan) within 10% | 78,831 without taps and fill (78,819 cells, 12 macros), -5.0% | `scripts/placed_count.tcl`, run 007 |
| Hold cells | no bar | 3,968 (run 005: 9,649) | `scripts/hold_buffers.tcl`, run 007 |
| Scan chains | one domain a chain, balanced | 8 x 1,795 on vclk, 75 on cfgclk; shift simulation passes on the final netlist | `scripts/scan_shift.sh`, run 007 |
| Insertion delay, skew from the corner | at most 350 ps, 80 ps | 323.9 ps and 64.5 ps (SS), 264.7 and 60.6 (TT), 232.5 and 58.5 (FF) | `scripts/clock_tree.tcl` on extracted wires, run 007 |
| Clock slew at register pins (TT) | at most 60 ps | 54.5 ps worst, 0 pins over | sign-off clocks, run 007 |
| Data slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | 0 pins over slew or capacitance in every mode and corner (worst data slew 307.8 ps at SS against 320); every switching port meets a buffer | sign-off electrical, run 007 |
| SLVT share | at most 35% | 1.53% (1,207 of 78,819 cells) base | `scripts/slvt_share.py`, run 007 |
| Static IR drop | at most 2.5% per rail | 1.13% (7.9 mV) worst rail, SS; an estimate, since the macros have no power view | sign-off ir, run 007 |
| Power at the workload | | 114.4 mW (78.6 mW of it the macros, by their stated figures) | sign-off power, run 007 |

## Open items

- The ECO's sign-off. Run alone on run 007's round 1 (commit 275066e), the
  configuration passed 26 checks, slack among them (+10.9 ps setup at SS,
  +2.5 ps hold at FF, at 1176 ps), and failed power and ir, since the
  workload ran vclk at 1.219 ns. Commit e693334 runs the ECO's workload at
  1.176 ns, and a partial run of power and ir then passed (117.6 mW, 1.16%
  drop). No full run at that commit has passed yet, so the ECO is not
  signed off and Release 1.0 waits (the timing ECO's "Sign-off of round 1").
- `make signoff` did not run in one invocation. Run 007 stopped twice in
  its fix stage (a stale block of the old ECO script, then net names that
  the SPEF reader and the netlist writer misread), and the two sign-off
  configurations ran out of memory side by side. Each was fixed in the fix
  stage and the run resumed in the same build folder from the routed
  database (run records, run 007). The two configurations side by side need
  more than the machine's 47 GB, so `make signoff` now runs them one after
  the other.
- Setup margin at SS: +9.4 ps in sign-off (run 005: +12.8 ps), short of keeping run 005's margin. Global-route repair ended at +6.4 ps on the estimate after its second slew pass and the larger hold margin. Hold at FF is +2.5 ps in both modes (run 005: +0.9 ps). The 850 MHz rounds start from this base.
- The fix stage had nothing to change in run 007, so its route and its
  DRT-1231 handling did not run. It stays in the chain as a check that
  passes the database through.
- The placed count is 58% above the requirements' 50,000 instances. The
  specification's "Size" section gives the measured size and its cause.

## Release 1.0

Release 1.0 has not been made. `signoff run --release` waits for the
ECO's sign-off, and nothing of the ECO is pending or passed yet. The base
that it would carry is the one signed off above (flow 61f6ef7, sign-off
aaf4b90).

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
