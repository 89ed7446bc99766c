011 SLVT setup repair at global route, one clean make signoff
=============================================================

``/usr/bin/time -v make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of commit 6620a65 into an empty build folder, on 8 pinned threads, with
nothing else large on the machine. The clone stood beside the locked limits,
so the sign-off command compared the lock in both configurations. Commit
6620a65 differs from run 008's flow in one place: the global-route setup
repair in ``flow/route.tcl`` may use SLVT cells of integral drive, with a
15 ps margin, and they are barred again before hold and slew repair. Run
010 had tried the same repair at global route alone.

The one invocation built every stage to GDS, the base's views, the base's
sign-off and own checks, ECO round 1 with its GDS and views, and the ECO's
sign-off and own checks. Wall time 3 h 46 min 23 s, peak resident 36.4 GB
(in detailed route), exit status 0.

.. code-block:: text

   SIGNOFF PASS vlu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vlu-eco850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   Elapsed (wall clock) time (h:mm:ss or m:ss): 3:46:23
   Maximum resident set size (kbytes): 36388636
   Exit status: 0

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - Synthesis
     - 74,553 cells, as run 008
     - 3 min
   * - Floorplan, macros, pins, grid, taps, scan
     - as run 008
     - 1.5 min
   * - Global and detailed placement
     - as run 008
     - 6 min
   * - Tree and repair
     - as run 008
     - 8 min
   * - Global route and its repair
     - no overflow; from -17.4 ps setup and -25.8 ps hold on the estimate;
       15 threshold-voltage swaps and 1 buffer removed by the setup repair,
       1,787 hold cells; +17.1 ps setup and +10.1 ps hold after repair, as
       run 010
     - 2 h 17 min with the detailed route (run 008: 1 h 58 min)
   * - Detailed route
     - 40,004, 11,014, 8,809, ... 7, 1, then 0 violations; 707,489 um of
       wire in the router's count
     - (with the global route)
   * - Fix
     - 694 nets renamed, nothing else to change
     - 2 min
   * - Finish, GDS, base views
     - 
     - 4 min
   * - Base sign-off and own checks
     - SIGNOFF PASS vlu-base; scan shift, four-state simulation, tree,
       SLVT share, placed count, hold cells, floorplan, line rate by depth
       and pin order pass
     - 32 min
   * - ECO round 1, GDS, views, sign-off and own checks
     - 13 swaps; SIGNOFF PASS vlu-eco850; frozen, SLVT share and tree pass
     - 34 min

Wall times are read from the dates of the stage logs. A copy of the route
stage's global-route part, outside the repository, ran beside the
invocation's placement and tree stages on run 008's repaired database (8
threads each for about 16 minutes), to check the committed change against
run 010 before the detailed route; it printed run 010's lines.

The global-route figures came out as run 010's: the same 15 swaps and the
same estimate, so the trial at global route predicted this route's start.

Figures by class
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Run 008, commit 15ea2a9
     - Run 011, commit 6620a65
   * - Setup func, SS / TT / FF, at 1219 ps (ps)
     - +9.4 / +246.2 / +307.2
     - +23.8 / +245.1 / +306.2
   * - Setup shift, SS / TT / FF (ps)
     - +530.2 / +666.8 / +747.3
     - +534.8 / +670.6 / +750.4
   * - Hold, SS / TT / FF, both modes (ps)
     - +29.1 / +14.2 / +2.5
     - +29.0 / +13.6 / +1.7
   * - Worst hold path at FF
     - ``l1_fill_data[20]`` to ``fill_line[20]``
     - the same, 0.8 ps less
   * - Worst setup path at SS
     - ``u_tracker.read_address[0]`` to ``u_head_wait_cycles.count[31]``
     - ``u_tracker.read_address[2]`` to ``u_head_wait_cycles.count[31]``
   * - Data slew, capacitance
     - 0 pins over; worst 307.8 ps at SS against 320
     - 0 pins over; worst 308 ps at SS at ``portbuf_l1_fill_data_359/A``
   * - Clock slew at register pins, TT (ps)
     - 54.5
     - 54.4
   * - Insertion delay and skew at SS (``scripts/clock_tree.tcl``, ps)
     - 323.9, 64.5
     - 324.1, 65.1
   * - Cells as placed, hold cells
     - 78,819, 3,968
     - 78,819, 3,968
   * - SLVT share
     - 1.53% (1,207)
     - 1.55% (1,222)
   * - Wire length, vias
     - 706,174 um, 992,898
     - 706,210 um, 992,959
   * - Router violations; DRC deck judged; stock markers not judged
     - 0; 0; 55,798
     - 0; 0; 55,558
   * - Power at the workload, static drop on the worst rail
     - 114.4 mW, 1.13%
     - 114.4 mW, 1.13% (7.9 mV)
   * - ECO start at 1176 ps (``make eco-start``)
     - -33.6 ps, TNS -145.8, 12 failing endpoints
     - -19.2 ps, TNS -65.3, 7 failing endpoints
   * - ECO round 1
     - 30 swaps; setup +10.9 / +203.2 / +264.2
     - 13 swaps; setup +6.6 / +202.1 / +263.2
   * - ECO SLVT share, power, static drop
     - 1.57%, 117.6 mW, 1.16%
     - 1.57% (1,235), 117.6 mW, 1.16% (8.1 mV)

The base's setup margin at SS is now above run 005's +12.8 ps. Hold at FF
fell from +2.5 to +1.7 ps on the same port path, whose wire the new route
changed. The ECO's round needs fewer swaps, since the base starts closer,
and it stops once no path is under its 5 ps margin, so its sign-off margin
at SS (+6.6 ps) is smaller than run 008's (+10.9 ps).

The ECO's start, from ``make eco-start`` on this run's base:

.. code-block:: text

   start: setup at the slow corner -19.2 ps, tns -65.3 ps
   start: hold at the fast corner 4.2 ps
   start: 7 failing setup endpoints at the slow corner
   register                                      ends  worst ps   hold ps  worst path from
   u_registers.u_head_wait_cycles.count             1     -19.2      19.5  u_tracker.read_address[2]$_SDFF_PN0_/QN
   u_tracker.current_plan                           5     -11.3      19.5  u_descriptor_buffer.g_macro[2].u_macro.u_macro/rdata_out[1]
   u_tracker.skid_plan                              1      -4.7      84.6  u_descriptor_buffer.g_macro[1].u_macro.u_macro/rdata_out[0]

Round 1's own lines:

.. code-block:: text

   eco: slow setup -19.2 ps, tns -65.3 ps, hold 31.7 ps
   eco: fast setup 258.7 ps, tns 0.0 ps, hold 4.2 ps
   eco: pass 1, 8 paths under 5.0 ps, 10 cells swapped, 0 undone
   eco: pass 2, 2 paths under 5.0 ps, 2 cells swapped, 0 undone
   eco: pass 3, 1 paths under 5.0 ps, 1 cells swapped, 0 undone
   eco: after 13 threshold-voltage swaps
   eco: slow setup 6.6 ps, tns 0.0 ps, hold 31.7 ps
   eco: 13 swapped, 0 resized, 0 added, 0 moved

The 13 swaps, by cell (from the two final databases): 3 BUFx2, 2 OR5x1,
2 OR4x1, 2 OR3x1, 2 OA211x2, 1 BUFx3, 1 AO221x1.

Release runs
------------

With the record committed (795cc89), ``signoff run signoff/vlu.toml
--release`` and ``signoff run signoff/vlu.toml -D variant=eco850
--release`` ran one after the other on this run's build folder, each with
its own output folder:

.. code-block:: text

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS vlu-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS vlu-eco850: 30 passed; not applicable: antenna, rebuilt, levels, faults

Records
-------

``runs/signoff.csv`` holds both configurations' figures from this run. The
routed picture ``doc/images/routed.png`` was drawn again from this run's
database by ``scripts/routed_picture.tcl``. The fix stage had nothing to
change, so its route and its DRT-1231 handling did not run, and round 1
closed with swaps alone, so the ECO's sizing and buffering branch did not
run either.
