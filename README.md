# Gingerbread-VLU vector load unpacker

The vector load unpacker takes segment and strided vector loads from vector
issue, fetches the 64-byte lines that they cover from the L1 data cache, and
writes the fields of each element into the vector register file as masked
512-bit register writes, two a cycle. One copy sits in each big core. It is
hardened flat on ASAP7 as the level `vlu`: 80,373 standard cells as placed
(run 014) and twelve SRAM macros (eight 128x64 line-buffer slices, four
32x46 descriptor macros), at 1219 ps (820 MHz) for the base and 1176 ps
(850 MHz) after a timing ECO on the routed database.

![Routed block](doc/images/routed.png)

Routed block of run 014 (M1 to M7, macros outlined), drawn by
`scripts/routed_picture.tcl` from its final database.

**Status: release 1.2.** Both configurations gave SIGNOFF PASS on run 014's databases
(commit 5d9bc30 for the flow, RTL 48c28a3): `vlu-base` at 1219 ps, 27
passed, and `vlu-eco850` at 1176 ps, 28 passed, with nothing pending. The
build was one `make signoff` from a clean clone that stopped in the fix
stage and was resumed after commit 5d9bc30 (run 014 record); the 850 MHz
sign-off ran again alone after the out-of-memory killer stopped it beside
the base's. The lock was not compared in that clone (N/A); CI compares it.

Commit 5423fb1 adds a bench check of `scan_out` (below). Run 015 rebuilt
the block from commit c625414 with the same flow figures as run 014, and
`make signoff-base` at commit 5423fb1 gave SIGNOFF PASS vlu-base, 28
passed, with the lock compared and the new bench passing in gate-level
simulation of the synthesized and final netlists (run 015 record). The
850 MHz configuration was not signed off again with the new bench.

Release 1.2 mends two faults of release 1.1 and is a new run of the whole
flow from the mended RTL:

- At power-up the register port's flip-flops could hold a request, and the
  `vclk` side then made an access that the host never asked for (for
  example STRIDED_ENABLE = 0, so that every strided load was refused). The
  request now reaches the `vclk` side only outside the `cfgclk` reset,
  which asserts at once. The `cfgclk_reset` bench run reaches two such
  power-up states from the ports and fails on release 1.1's RTL.
- The view folders held a copy of the flow's SDC, which takes the period
  and mode from the environment, so the 850 MHz bin's file gave 1219 ps
  in no mode. Each view folder now holds one SDC a mode, written from its
  routed database with the bin's period and read back in a plain OpenSTA
  session (the integration notes, "Hand-off views").

The line-rate limit is at least 99% (the specification's "Throughput and
latency"), and the interface document states the acknowledge count, the
power-up order of the clocks and resets, and the other rules that a
verifier needs.

## Targets and results

Figures from run 014 (sign-off command unless named).

| Target | Limit | Measured |
|---|---|---|
| Line rate, sustained workload | at least 99% | 99.8%; per NF 100.0 to 103.4, back-to-back 100.0 (from the first write) |
| Fill to first register write | at most 9 cycles | 8 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% lines and branches; 30 of 30, 18 of 20 (run 015, commit 5423fb1) |
| Setup at 1219 ps, SS / TT / FF | not negative | +24.8 / +244.8 / +308.9 ps func; shift +518.3 ps at SS |
| Hold, every mode, SS / TT / FF | not negative | +27.2 / +17.0 / +7.1 ps |
| Setup at 1176 ps after the ECO | not negative | +6.9 / +201.8 / +265.9 ps (27 threshold-voltage swaps, 0 added or moved) |
| Insertion delay, skew from the corner (SS) | 350 ps, 80 ps | 321.8 ps, 71.8 ps (`scripts/clock_tree.tcl`) |
| SLVT share | at most 35% | 1.51% base, 1.55% after the ECO |
| Outline, utilization | 1.6:1, 46% | 222.048 x 138.780 um, 45.94% |
| Routing, DRC, LVS | clean | 0 router violations, 0 judged DRC (55,016 stock markers not judged), LVS passes |
| Static IR drop | at most 2.5% | 1.13% base, 1.16% ECO (estimate, macros without power views) |
| Power at the workload | | 114.6 mW base, 117.8 mW ECO |
| Instances as placed | 83,000 within 10% | 80,385 (-3.2%) |

## Open items

- No `signoff run --release` and no tag v1.2 were made this session; the
  README figures and `runs/signoff.csv` are from run 014.
- `scripts/check_floorplan.py` failed on the new request gate in run 014
  and now accepts one gate of foreign flip-flops before a synchronizer; the
  widened rule was not yet tried on a bad input.
- Mutant 26 of the draw is caught only because the scan flush moves the
  `vclk_reset` run's random stream; no directed test aims at it
  (*Verification*).
- `vlu-eco850` was not signed off with the bench of commit 5423fb1, and
  `runs/signoff.csv` still holds run 014's rows.
- Open from earlier runs: hold at FF is thin (+7.1 ps); the ECO round stops
  at its 5 ps margin (+6.9 ps); the ECO sizing branch and the fix stage's
  route have not completed a run; no own check holds the clock nets'
  non-default spacing; the counter clear is not delivered.

## Counter clear (not delivered)

The counter clear on write (a register-port write to 0x02 to 0x05 clears
that counter) was made as a functional ECO on release 1.1's two routed
databases, and is not part of release 1.2. Its scripts, patches and
sign-off configurations stay in the tree outside the build and CI:
`eco/clear.mk`, `eco/clear.tcl`, `eco/clear/`, `eco/clear_design.py`,
`eco/trial.tcl`, `signoff/vlu.base-clear.toml` and
`signoff/vlu.eco850-clear.toml`. They run at commit 109c276, where the
Makefile includes `eco/clear.mk` and `make eco-clear` builds both changed
databases (the counter clear document, and run 013). There, `vlu-base-clear`
gave SIGNOFF FAIL on one M2 short between a held clock net and a rerouted
reset net that the ECO's window route did not report, so the clear was
never signed off.

## Earlier releases

Release 1.1 is commit c1fe2d5 (tag `v1.1`): RTL fcd888f and run 011's
databases, both configurations signed off from one `make signoff` and by
`signoff run --release`. Release 1.0 (commit 3877af5, tag `v1.0`) carried
run 008's databases.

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
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset; `scripts/xcheck.sh --database X.odb` runs it on a final netlist |
| `make rate-by-depth` | line rate at QUEUE_DEPTH 4 and 12 |
| `make place` | synthesis and the own stages through detailed placement |
| `make groute` | trial global route with its congestion picture |
| `make ci-place` | the flow through placement, held to the floorplan and scan targets and to the early sign-off |
| `make scan-shift` | scan shift simulation through every chain of the placed database |
| `make gds` | every stage to the final database and GDS |
| `make views` | hand-off views of the base and of the ECO: Liberty by corner, LEF, netlist, SPEF, SDC by mode, GDS |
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
| `eco/` | the timing ECO's round script, its route and make rules; the counter clear's scripts and patches (outside the build) |
| `doc/` | specification, interface, floorplan, timing ECO, integration notes, verification, design review |
| `runs/` | run table and records |
