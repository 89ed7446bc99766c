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
   * - :doc:`001_trial_synthesis`
     - 2958be7
     - global route
     - -34.9
     - -218.6
     - -14.9 (placement, no repair)
     - 0
     - not routed
     - 11,069
     - 76,495 synthesized, 74,909 placed
   * - :doc:`002_queue_depth_4`
     - fcd888f
     - global route
     - -7.0
     - -7.0
     - -14.9 (placement, no repair)
     - 0
     - not routed
     - 10,790 (floorplan)
     - 74,565 synthesized, 72,972 placed
