Timing ECO at 850 MHz
=====================

The 850 MHz bin (``vclk`` at 1176 ps) is reached from the routed base at
1219 ps by timing ECO rounds on its final database, after netlist freeze.
The base stays as it is, so that ``make`` still rebuilds it, and it is
delivered beside the ECO. ``make eco`` builds every round from the base's
final database into ``build/eco850``, and ``make eco-signoff`` runs the
sign-off command on the ECO's configuration (``-D variant=eco850``) and the
own checks that the frozen table cannot hold.

Rules
-----

============================= ==========================================================
Item                          Rule
============================= ==========================================================
Logic                         Equal to the frozen netlist. Only sizes, threshold
                              voltages and buffers change
Outline, pins, pin order      Unchanged (``[frozen]`` keeps outline, pins, pin_order, ports)
Macros and the power grid     Unchanged places and shapes (``scripts/eco_frozen.py``)
Clock tree                    Same structure. No clock cell is changed by the rounds
Added and moved instances     At most 4% of the base's, over all rounds together
                              (``scripts/eco_frozen.py``)
SLVT share                    At most 35% after every round (``scripts/slvt_share.py``)
Insertion delay, skew         At most 350 ps and 80 ps from the corner
                              (``scripts/clock_tree.tcl``)
============================= ==========================================================

Resizing and threshold-voltage swaps in place are neither additions nor
moves, and each round counts them in its ``counts.rpt``.

Round
-----

Each round is ``eco/round.tcl`` with ``ROUND=N``. It copies the database
and SPEF that it starts from into its own folder, reads the SPEF for each
corner and times the design at 1176 ps in the layout flow's mode, in which
``scan_en`` is free so that hold covers the shift paths as well.

1. On every path under 5 ps of setup at the slow corner, the LVT cells with
   the longest stage delays are swapped to their SLVT twins until a fifth of
   their delay covers what the path lacks. A twin is used only where its
   LEF has the same size, pins and metal obstructions, so that no wire
   moves. Flip-flops, clock gates, clock-tree cells and macros are never
   touched.
2. A swap that leaves a path through the cell with less than 5 ps of hold at
   the fast corner, and less than before, is undone.
3. Where swaps fall short, cells on the path are sized up in place, and a
   buffer is added only where a net needs one. Unchanged cells are locked
   while the changed ones are legalized.
4. Nets whose pins changed or moved lose their wires and are routed again
   incrementally. A detailed route that stops on DRT-1231 at a pin that the
   round did not touch takes up that cell's wires too and runs again.
5. The round fills, extracts, and writes its database, DEF, netlist, SPEF
   and GDS.

A round with nothing left to fix only extracts and writes its database
again. A swap-only round needs no route, because the twins share every
shape that the router sees.

Starting point
--------------

``make eco-start`` runs ``scripts/eco_start.tcl`` on the base's final
database and SPEF: it times them at 1176 ps in the layout flow's mode, as
the round does, lists the failing setup endpoints at the slow corner by
register, and gives the worst hold slack at the fast corner through any
cell on those paths, since a swap there eats that hold. It is a report, not
a check; given a missing database it stops with an error. On run 011's base
(commit 6620a65, whose global-route repair may use SLVT cells):

.. code-block:: text

   start: setup at the slow corner -19.2 ps, tns -65.3 ps
   start: hold at the fast corner 4.2 ps
   start: 7 failing setup endpoints at the slow corner
   register                                      ends  worst ps   hold ps  worst path from
   u_registers.u_head_wait_cycles.count             1     -19.2      19.5  u_tracker.read_address[2]$_SDFF_PN0_/QN
   u_tracker.current_plan                           5     -11.3      19.5  u_descriptor_buffer.g_macro[2].u_macro.u_macro/rdata_out[1]
   u_tracker.skid_plan                              1      -4.7      84.6  u_descriptor_buffer.g_macro[1].u_macro.u_macro/rdata_out[0]

On run 008's base (the same as run 007's) it read -33.6 ps, TNS -145.8 ps
and 12 failing endpoints in the same three registers, with at least 20.6 ps
of hold at FF on their paths.

Three classes fail: the status counter's increment behind the tracker's
read address (its long OR chain), and the descriptor macros' read data into
the tracker's current and skid plans, whose macro paths carry the 10%
derate. The cells on those paths have at least 19.5 ps of hold at FF, so
swaps there leave hold well above the 5 ps floor that the round keeps.
The round plan follows from it: swaps on those paths first, sizing only
where swaps fall short.

Rounds
------

Round 1 started from the base of run 007. At 1176 ps the base missed setup
at SS by 33.6 ps (TNS -145.8 ps) on its extracted wires, in the flow's own
timing. In two passes the round swapped 30 LVT cells on the 16 paths under
its margin to their SLVT twins (6 OA211x2, 5 BUFx3, 4 OR4x1, 4 BUFx2, 3
OR5x1 and 8 others), and none of those swaps was undone for hold. Setup
then read +10.9 ps, and nothing was left for sizing or buffers, so the round
was built with ``ECO_SWAP_ONLY=1`` and needed no route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 1176 ps
     - After round 1
   * - Setup at SS, flow's timing (ps)
     - -33.6
     - +10.9
   * - Setup TNS at SS (ps)
     - -145.8
     - 0
   * - Failing setup endpoints at SS (``scripts/eco_start.tcl``, the round's log)
     - 12
     - 0
   * - Hold at FF, flow's timing (ps)
     - +5.0
     - +5.0
   * - Cells swapped, resized, added, moved
     - 
     - 30, 0, 0, 0
   * - SLVT share
     - 1.53% (1,207 of 78,819 cells)
     - 1.57% (1,237)
   * - Insertion delay and skew at SS, extracted (ps)
     - 323.9, 64.5
     - 323.9, 64.5
   * - Macros, grid shapes, added and moved cells (``scripts/eco_frozen.py``)
     - 
     - 12 macros and 174,021 grid shapes unchanged, 0% added or moved

Sign-off of round 1 (run 007)
-----------------------------

The first sign-off run of the ECO's configuration was started beside the
base's and was killed with it by the out-of-memory killer. Run alone
(``make eco-signoff SIGNOFF_FLAGS=--record`` at commit 275066e, which
rebuilt round 1 with the same 30 swaps), it passed 26 checks, slack among
them: setup +10.9 ps at SS and hold +2.5 ps at FF at 1176 ps, in both
modes, with equivalence to the frozen netlist and the ``[frozen]`` table
holding. It failed power, and ir with it, because the workload ran vclk at
the base's 1.219 ns:

.. code-block:: text

   FAIL  power        3 of 4 items passed, 778 s
     fail period/vclk: the workload test=workload runs vclk at 1.219 ns, and the mode func signs it off at 1.176 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 778 s
   SIGNOFF FAIL vlu-eco850 (not signed off): 26 passed; failed: power, ir

Commit e693334 gives the ECO's configuration a ``[power]`` workload with
``+period_ns=1.176``. ``signoff run --only power,ir`` on the same database
then passed both: 117.6 mW at the workload, 1.16% (8.1 mV) of static drop
on the worst rail. That was a partial run, so it signs nothing off: round 1 needs a full run
of the configuration at that commit.

The ECO's own checks passed in the same invocation: ``scripts/eco_frozen.py``
(12 macros and the grid's shapes unchanged, 0 instances added or moved),
the SLVT share (1,237 of 78,819 cells, 1.57%) and ``scripts/clock_tree.tcl``
(insertion delay and skew as the base's).

Sign-off of round 1 (run 008)
-----------------------------

Run 008 rebuilt the base and round 1 from a clean checkout at commit
15ea2a9, which runs the ECO's workload at 1.176 ns, and repeated run 007's
base and the same 30 swaps exactly. The ECO's configuration, run in full in
that invocation, gave SIGNOFF PASS for ``vlu-eco850`` at 1176 ps: 28 checks
passed and six had nothing to judge (lock, antenna, rebuilt, levels, faults,
record).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, run 008)
     - Base at 1219 ps
     - Round 1 at 1176 ps
   * - Setup func, SS / TT / FF (ps)
     - +9.4 / +246.2 / +307.2
     - +10.9 / +203.2 / +264.2
   * - Setup TNS and failing endpoints
     - 0, 0
     - 0, 0
   * - Hold, SS / TT / FF, both modes (ps)
     - +29.1 / +14.2 / +2.5
     - +29.1 / +14.2 / +2.5
   * - SLVT share
     - 1.53%
     - 1.57%
   * - Cells swapped, resized, added, moved
     -
     - 30, 0, 0, 0
   * - Insertion delay and skew at SS (ps, ``scripts/clock_tree.tcl``)
     - 323.9, 64.5
     - 323.9, 64.5
   * - Power at the workload, static drop
     - 114.4 mW, 1.13%
     - 117.6 mW, 1.16%

The command counts the 30 swaps as resized cells in its ``[frozen]``
figures, since a swap changes the master; ``scripts/eco_frozen.py`` counts
them apart. The ECO's own checks passed in the same invocation.

With the record committed, ``signoff run signoff/vlu.toml -D variant=eco850
--release`` on the same database gave ``SIGNOFF PASS vlu-eco850: 30 passed;
not applicable: antenna, rebuilt, levels, faults``, lock and the record
check among the passes (run records, run 008).

Sign-off of round 1 (run 011)
-----------------------------

Run 011 rebuilt the base at commit 6620a65, whose global-route setup repair
may use SLVT cells of integral drive, and round 1 on it, from a clean
checkout into an empty build folder in one ``make signoff``. The base
started 14.4 ps closer at 1176 ps, and round 1 swapped 13 cells in three
passes (3 BUFx2, 2 OR5x1, 2 OR4x1, 2 OR3x1, 2 OA211x2, 1 BUFx3, 1
AO221x1), none undone for hold. It stops when no path is under its 5 ps
margin, so it ends with less setup than run 008's round, which had further
to go. The ECO's configuration gave ``SIGNOFF PASS vlu-eco850: 29 passed;
not applicable: antenna, rebuilt, levels, faults, record``, lock among the
passes.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, run 011)
     - Base at 1219 ps
     - Round 1 at 1176 ps
   * - Setup func, SS / TT / FF (ps)
     - +23.8 / +245.1 / +306.2
     - +6.6 / +202.1 / +263.2
   * - Setup TNS and failing endpoints
     - 0, 0
     - 0, 0
   * - Hold, SS / TT / FF, both modes (ps)
     - +29.0 / +13.6 / +1.7
     - +29.0 / +13.6 / +1.7
   * - SLVT share (``scripts/slvt_share.py``)
     - 1.55% (1,222 of 78,819 cells)
     - 1.57% (1,235)
   * - Cells swapped, resized, added, moved (``scripts/eco_frozen.py``)
     -
     - 13, 0, 0, 0
   * - Insertion delay and skew at SS (ps, ``scripts/clock_tree.tcl``)
     - 324.1, 65.1
     - 324.1, 65.1
   * - Power at the workload, static drop
     - 114.4 mW, 1.13%
     - 117.6 mW, 1.16%

The ECO's own checks passed in the same invocation: 12 macros and 174,021
grid shapes unchanged, 0 instances added or moved (run records, run 011).
