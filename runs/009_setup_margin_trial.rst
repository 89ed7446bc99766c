009 Setup margin of the global-route repair, trial at global route
==================================================================

A trial of one change against the base's setup margin at SS (+9.4 ps in
sign-off, against +12.8 ps in run 005): the global-route repair's
``repair_timing -setup -setup_margin`` raised from 5 to 15 ps, all else as
``flow/route.tcl`` at commit b48c174. The trial ran a copy of the script,
outside the repository, that stops after the global route and its repair,
on run 008's ``4_2_repair.odb``, at 8 threads. It was judged at global
route, as the estimate there decides whether a full route is worth its
2 hours; no detailed route ran.

.. list-table::
   :header-rows: 1

   * - Figure at global route (estimated wires)
     - Run 008, margin 5 ps
     - Trial, margin 15 ps
   * - Setup before repair
     - -17.4 ps (18 endpoints under the margin, 14 failing)
     - -17.4 ps
   * - Setup after the setup repair
     - +7.7 ps, 10 cells upsized
     - +7.9 ps, 19 cells upsized, 1 buffer removed, then RSZ-0062
       "Unable to repair all setup violations"
   * - Hold cells added
     - 1,786
     - 1,787
   * - Setup after hold and slew repair
     - +6.4 ps
     - +6.9 ps
   * - Hold
     - +10.1 ps
     - +10.1 ps

The tool's own lines of the trial:

.. code-block:: text

   [INFO RSZ-0051] Resized 19 instances: 19 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   global route: worst setup 6.9 ps, hold 10.1 ps

Result: the margin is not what holds setup at about +7 ps there. With
5 ps the repair stopped at +7.7 ps because it had passed its margin, and
with 15 ps it stalled at +7.9 ps. It only upsizes cells: SLVT cells are
``set_dont_use`` in ``flow/open.tcl`` for every stage (they are kept for
the clock tree), so it has no threshold-voltage swap, which is what closed
the same paths at 1176 ps in the ECO. The change gains 0.5 ps on the
estimate and was not taken into the flow. The next attempt lets the
global-route setup repair use SLVT cells, as the ECO does (run 010).
