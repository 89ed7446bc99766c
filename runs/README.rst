Run records
===========

Each row is one run of the flow or of the sign-off command that decided
something. WNS and TNS are setup figures at the slow corner (SS, 5% OCV,
10% on the macros, 35 ps uncertainty), hold is the worst hold slack, and
area is the standard-cell area without taps and fill. Figures at placement
and global route use estimated parasitics and ideal clocks unless the row
says otherwise. A record of each run follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - 001 Trial synthesis
     - 2958be7
     - global route
     - -34.9
     - -218.6
     - -14.9 (placement, no repair)
     - 0
     - not routed
     - 11,069
     - 76,495 synthesized, 74,909 placed
   * - 002 Queue depth 4
     - fcd888f
     - global route
     - -7.0
     - -7.0
     - -14.9 (placement, no repair)
     - 0
     - not routed
     - 10,790 (floorplan)
     - 74,565 synthesized, 72,972 placed
   * - 003 Clock tree trial
     - 2958be7
     - global route after the tree and repair
     - +0.7
     - 0
     - +8.8
     - 0
     - not routed
     - not measured
     - 88,143 with 11,075 hold buffers
   * - 004 First route and trial sign-off run
     - fcd888f
     - GDS and a full sign-off run (trial, stale scan outputs)
     - +20.1 (sign-off, func SS)
     - 0
     - +4.1 (sign-off, func FF)
     - 0
     - 0 from the router; 938 M6.W.2 in 65 of 322 windows
     - 12,247
     - 84,017 placed
   * - 005 First full pass to GDS and sign-off
     - fcd888f
     - GDS, full sign-off run (SIGNOFF OPEN)
     - +12.8 (sign-off, func SS)
     - 0
     - +0.9 (sign-off, FF)
     - 0
     - 0 from the router; 0 in 65 of 322 DRC windows
     - 12,247
     - 84,008 placed
   * - 006 Port buffers, scan order, slow clock pins (stopped)
     - fcd888f
     - repair after the tree
     - +8.6 (estimate, after repair)
     - 0
     - +12.0 (estimate), 2,931 hold cells at the repair stage
     - not routed
     - not routed
     - not measured
     - not measured
   * - 007 Rebuild with each fix at its stage, to GDS and sign-off
     - fcd888f
     - GDS, full sign-off run (SIGNOFF PASS vlu-base); ECO round 1 at 1176 ps
     - +9.4 (sign-off, func SS)
     - 0
     - +2.5 (sign-off, FF)
     - 0
     - 0 from the router; 0 judged by the DRC deck
     - 11,683
     - 78,831 placed, 3,968 hold cells
   * - 008 One invocation of make signoff from a clean checkout
     - fcd888f
     - GDS, ECO round 1, full sign-off of both (SIGNOFF PASS vlu-eco850 in
       the invocation, SIGNOFF PASS vlu-base in a second one)
     - +9.4 (base, func SS); +10.9 at 1176 ps (ECO)
     - 0
     - +2.5 (sign-off, FF, both)
     - 0
     - 0 from the router; 0 judged by the DRC deck
     - 11,683
     - 78,831 placed, 3,968 hold cells
   * - 009 Setup margin of the global-route repair, trial
     - fcd888f
     - global route only, on run 008's repaired database
     - +6.9 (estimate, global route; run 008: +6.4)
     - 0
     - +10.1 (estimate)
     - 0
     - not routed
     - not measured
     - 1,787 hold cells added at global route (run 008: 1,786)
   * - 010 SLVT cells for the global-route setup repair, trial
     - fcd888f
     - global route only, on run 008's repaired database
     - +17.1 (estimate, global route; run 008: +6.4)
     - 0
     - +10.1 (estimate)
     - 0
     - not routed
     - not measured
     - 15 threshold-voltage swaps, 1,787 hold cells added at global route
   * - 011 SLVT setup repair at global route, one clean make signoff
     - fcd888f
     - GDS, ECO round 1, full sign-off of both in one invocation (SIGNOFF
       PASS vlu-base and vlu-eco850)
     - +23.8 (base, func SS); +6.6 at 1176 ps (ECO)
     - 0
     - +1.7 (sign-off, FF, both)
     - 0
     - 0 from the router; 0 judged by the DRC deck
     - 11,683
     - 78,831 placed, 3,968 hold cells, 15 swaps at global route
   * - 012 Rebuild on a new machine, trial of the ECO route
     - fcd888f
     - GDS and ECO round 1 (flow figures equal run 011's); the trial ECO
       route stopped on 242 spacing markers on clock nets
     - +23.8 (flow, SS); +6.6 at 1176 ps (ECO)
     - 0
     - +4.2 (flow, FF)
     - 0
     - 0 from the router (base); 242 in the trial route
     - not measured
     - trial: 1 buffer added, 3 fillers taken out

   * - 013 Counter clear on both databases, held ECO route
     - fcd888f, clear patch
     - GDS and views of the base, round 1 and both clear databases;
       sign-off of the clear configurations
     - +23.8 (base, flow); +6.7 at 1176 ps (clear, flow)
     - 0
     - +4.1 (flow, FF, clear)
     - 0
     - 0 from the router in every route
     - not measured
     - clear: 15 added, 0 moved, 32 nets rerouted, 61 fillers taken out
   * - 015 Scan flush check in the bench, rebuild
     - 48c28a3
     - GDS, views and ECO round 1 (flow figures equal run 014's); base
       sign-off with the bench of 5423fb1
     - +24.8 (base, SS); +6.9 at 1176 ps (ECO, flow)
     - 0
     - +7.1 (flow, FF)
     - 0
     - 0 from the router; 0 judged by the DRC deck
     - not measured
     - 27 swaps in ECO round 1, 0 added or moved
