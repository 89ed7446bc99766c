010 SLVT cells for the global-route setup repair, trial at global route
=======================================================================

The second trial against the base's setup margin at SS, after run 009
showed that the global-route repair stalls because it may only upsize. A
copy of ``flow/route.tcl`` (commit e8adb0e), outside the repository, frees
250 SLVT cells, chosen by name patterns of integral drive that leave out
the fractional drives, around ``repair_timing -setup -setup_margin 15 -repair_tns 100`` only,
and bars them again before hold and slew repair. It stops after the global
route and its repair, on run 008's ``4_2_repair.odb``, at 8 threads. No
detailed route ran.

.. list-table::
   :header-rows: 1

   * - Figure at global route (estimated wires)
     - Run 008, margin 5 ps, LVT only
     - Run 009, margin 15 ps, LVT only
     - Run 010, margin 15 ps, SLVT freed
   * - Setup after the setup repair
     - +7.7 ps, 10 upsized
     - +7.9 ps, 19 upsized, RSZ-0062
     - +17.2 ps, 15 threshold-voltage swaps, 1 buffer removed
   * - Hold cells added
     - 1,786
     - 1,787
     - 1,787
   * - Setup after hold and slew repair
     - +6.4 ps
     - +6.9 ps
     - +17.1 ps
   * - Hold
     - +10.1 ps
     - +10.1 ps
     - +10.1 ps

The tool's own lines of the trial:

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
   [INFO RSZ-0051] Resized 15 instances: 0 up, 0 up match, 0 down, 15 VT
   global route: worst setup 17.1 ps, hold 10.1 ps

On the estimate this is 10.7 ps more than run 008, for 15 more SLVT cells
(1.53% of cells would become about 1.55%). Extraction added about 3 ps to
run 008's estimate, so the change would likely keep run 005's +12.8 ps in
sign-off, but that needs the detailed route, the fix and finish stages and
a full sign-off run (about 2.5 h), which did not fit in this session. The
change is not in ``flow/route.tcl``: the base's recorded figures and release
1.0 come from the flow without it, and a flow change would have to be
routed and signed off before its figures are stated.

Commit 6620a65 later put this repair into ``flow/route.tcl``, with
DFFHQx4 and the clock gates kept barred, and run 011 routed and signed it
off: the same 15 swaps at global route, and +23.8 ps of setup at SS in
sign-off.
