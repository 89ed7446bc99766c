008 One invocation of make signoff from a clean checkout
=========================================================

``/usr/bin/time -v make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of commit 15ea2a9 (flow as 61f6ef7, RTL fcd888f) into an empty build
folder, on 8 pinned threads, with nothing else large on the machine. The
machine had been replaced since run 007, so no build product of earlier runs
was there. The invocation built every stage to GDS, the base's views, ECO
round 1 with its GDS and views, and ran the ECO's sign-off and own checks,
in 2 h 47 min of wall time (peak resident 35.9 GB, in detailed route). It
did not run the base's sign-off: make built the ECO's slow Liberty view
before it had copied the ECO's SPEF beside the database (a missing
prerequisite in ``eco/eco.mk``), and since ``make signoff-base`` depended
on every view, that failure stopped the base's part before its sign-off
run. The ECO's part then rebuilt its views in the right order and passed.

Commit a9ae9af names the SPEF as a prerequisite of the ECO's views and lets
the base's sign-off wait only for the base's views. ``make signoff-base
SIGNOFF_FLAGS=--record`` at commit f42cdb3, on the same build folder, then
ran the base's sign-off and own checks; make's content stamps showed no
stage to rebuild. So the base's SIGNOFF PASS below comes from a second
invocation on the first one's database, not from one invocation.

Every figure that run 007's record gives came out the same: the
global-route figures, the router's violation counts by iteration, wire
length and vias, cells, and the slack at each stage. Run 007's logs were
not on the machine to compare line by line, but the routed picture drawn
from run 008's database by ``scripts/routed_picture.tcl`` is the same file,
byte for byte, as the committed one of run 007.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - Synthesis
     - 74,553 cells
     - 2 min
   * - Floorplan, macros, pins, grid, taps, scan
     - as run 007
     - 1 min
   * - Global and detailed placement
     - as run 007
     - 4 min
   * - Tree and repair
     - setup +23.4 ps, hold +10.1 ps at repair
     - 6 min
   * - Global route and its repair
     - no overflow; from -17.4 ps setup and -25.8 ps hold on the estimate;
       13 then 35 slew misses repaired, 1,889 hold endpoints
     - 12 min
   * - Detailed route
     - 40,112, 10,522, ... 5, 1, then 0 violations; 706,174 um of wire,
       992,898 vias; peak 35.1 GB
     - 1 h 46 min (run 007: 2 h 11 min)
   * - Fix
     - setup +9.4 ps (SS), hold +5.0 ps (FF) on the extracted wires; 0 port
       buffers, 0 clock pins moved, nothing to change and no route
     - 2 min
   * - Finish, GDS, base views
     - fill, extraction, GDS, Liberty slow and fast, LEF; pin order passes
     - 4 min
   * - ECO round 1 at 1176 ps
     - from -33.6 ps (TNS -145.8 ps) to +10.9 ps at SS in the flow's
       timing, 30 swaps, 0 resized, added or moved; hold +5.0 ps at FF
     - 6 min
   * - ECO views, then its sign-off
     - the slow view stopped on the missing SPEF; in the ECO's part, GDS,
       views, then SIGNOFF PASS vlu-eco850
     - 24 min
   * - ECO's own checks
     - ``eco frozen: PASS``, SLVT 1.57%, clock tree PASS
     - 1 min

The failing step, in the invocation's own log:

.. code-block:: text

   Error: views.tcl, 21 cannot read file .../build/eco850/6_final.spef.
   make[1]: *** [.../eco/eco.mk:49: .../build/eco850/views/vlu_slow.lib] Error 1

Sign-off of the ECO at 1176 ps
------------------------------

``signoff run signoff/vlu.toml -D variant=eco850 -j 8 --record``, in the
invocation, in 18.3 minutes:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS vlu-eco850: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Lock reads N/A in the clean clone, which has no locked folder beside it.
Its figures: setup at 1176 ps +10.9 ps (SS), +203.2 (TT), +264.2 (FF) in
func and +530.2, +666.8, +747.3 in shift; hold +29.1, +14.2, +2.5 ps in
both modes; clock slew 54.5 ps; power 117.6 mW at the workload run at
1.176 ns; static drop 1.16% (8.1 mV); 0 router violations and 0 DRC
violations judged; frozen: 30 cells resized (the swaps, which the command
counts as resizing), 0 added, moved or removed.

Sign-off of the base at 1219 ps
-------------------------------

``signoff run signoff/vlu.toml -j 8 --record``, from ``make signoff-base``
in the project's own folder (so lock was compared and passed), in 20.5
minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS vlu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that ``runs/signoff.csv`` keeps for ``vlu-base`` came out as
in run 007, so the record's base rows did not change: setup at 1219 ps
+9.4 ps (SS), +246.2 (TT), +307.2 (FF) in func, +530.2, +666.8, +747.3 in
shift; hold +29.1, +14.2, +2.5 ps; clock slew 54.5 ps; power 114.4 mW;
static drop 1.13% (7.9 mV); 78,819 cells as placed; 706,174 um of wire.

Own checks
----------

The base's own checks in the same ``make signoff-base`` all passed, with
run 007's figures:

.. code-block:: text

   XCHECK PASS
   SCAN PASS chain lengths 1795 1795 1795 1795 1795 1795 1795 1795 75
   slow     insertion  323.9 ps at fill_ready$_DFF_P_/CLK
   slow     skew        64.5 ps, from 259.4 ps at u_descriptor_buffer.g_macro[0].u_macro.u_macro/rclk
   clock tree: PASS
   slvt share: 1207 of 78819 cells, 1.53%, limit 35%
   planned 83000, placed 0.95 times the plan (-5.0%)
   total                                                        3968    404.80    15627.9
   utilization 45.93% of a 217.728 x 134.460 um core
   check_floorplan: pass

and the ECO's, in the first invocation:

.. code-block:: text

   cells: 78831 in the base, 30 swapped, 0 resized, 0 added, 0 removed, 0 moved
   added and moved: 0, 0.00% of the base, limit 4%
   eco frozen: PASS
   slvt share: 1237 of 78819 cells, 1.57%, limit 35%
   slow     insertion  323.9 ps at fill_ready$_DFF_P_/CLK
   slow     skew        64.5 ps, from 259.4 ps at u_descriptor_buffer.g_macro[0].u_macro.u_macro/rclk
   clock tree: PASS

Release runs
------------

With the record committed (commit 3877af5), ``signoff run
signoff/vlu.toml -j 8 --release`` and then ``signoff run signoff/vlu.toml
-D variant=eco850 -j 8 --release`` ran in the project's own folder on this
build folder, each to its own output folder, in 25.0 and 23.3 minutes. A
release run refuses ``--record`` ("CI and releases compare figures with the
record"), so the record came from the runs above.

.. code-block:: text

   PASS  record       26 of 26 items passed
   SIGNOFF PASS vlu-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       26 of 26 items passed
   SIGNOFF PASS vlu-eco850: 30 passed; not applicable: antenna, rebuilt, levels, faults


What stays open
---------------

- ``make signoff`` has not yet given both verdicts in one invocation from
  an empty build folder: run 008 stopped before the base's sign-off on the
  view prerequisite, fixed in commit a9ae9af, and the base's sign-off ran
  in a second invocation. One clean invocation at a9ae9af or later takes
  about 3 h 20 min on this machine (2 h 47 min here, plus the base's
  sign-off and own checks) and was not run.
- Setup at SS is +9.4 ps, below run 005's +12.8 ps. The global-route
  repair in ``flow/route.tcl`` ends at about +7 ps on the estimate, and
  extraction adds about 3 ps. Run 009 tried a larger setup margin there at
  global route; it gained 0.5 ps, since the repair can only upsize. Run 010
  freed SLVT cells for that repair and reached +17.1 ps at global route.
