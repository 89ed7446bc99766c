004 First route and trial sign-off run, depth 4
===============================================

The back-end stages ran on the depth-4 placed database of run 002 in a
scratch build folder on 8 pinned cores: the tree, repair, global and
detailed route, fill and GDS, then ``signoff run`` in full on the result.
That placed database was built before the scan stitcher removed the tie
cell on each scan output (commit 83bd5fd), so its netlist still drives each
``scan_out`` from a tie cell as well as from its chain. The run is kept as a
trial, and its findings shaped the ECO stage and the grid fix.

Tree and repair, on placement parasitics: sinks from 264.0 to 331.5 ps at
the slow corner, 7,618 hold buffers after the tree and 2,031 more at global
route. Global route had no overflow (M2 46.1%, M3 44.3%, M6 21.1%). Detailed
route took 2 h 3 min with a peak of 36.8 GB and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 40943.     (iteration 0, 26 min)
   [INFO DRT-0199]   Number of violations = 11865.     (iteration 1, 36 min)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The sign-off command's verdict and its failures:

.. code-block:: text

   FAIL  structure    fail drivers: 9 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
   FAIL  electrical   fail slew/func/SS: 34 pins over; worst place10463/A 0.3453 ns (at most 0.32)
                      fail port_buffers: 21 ports meet logic with no buffer or pad between: cfg_ack, cfg_req, cfgrst_n, ...
   FAIL  clocks       fail slew/func/TT: 72.03 ps (at most 60), u_tracker.arriving_valid$_SDFF_PN0_/CLK; 1 of 14443 pins over
   FAIL  drc          fail rule/M6.W.2: 938 of 'Max. vertical width of M6 : 640nm' ... stock blocks have none
   ERROR record       runs/signoff.csv has no row for vlu-base
   SIGNOFF FAIL vlu-base (not signed off): 24 passed; failed: structure, drc, clocks, electrical, record

Every mode and corner met setup and hold. The worst figures were setup
+20.1 ps (func, SS, ``u_tracker.read_address[1]`` to a wait counter) and hold
+4.1 ps (func, FF). Static drop was 0.84% on VDD and 0.71% on VSS.

Causes and fixes:

- The tie cells on the scan outputs were already removed from the flow.
  The shift simulation failed on this netlist, each chain returning nothing,
  and passed once the tie cells were deleted from it by hand.
- The flow never buffers its ports. Most ports meet an inverter, a delay
  cell or a buffer by chance, and 21 meet logic. The ECO stage
  (``flow/eco.tcl``) buffers them on the routed database.
- ``repair_design`` at global route saw 5 slew misses and the extracted
  wires show 34. The ECO stage raises the drivers of those nets one drive
  strength, and puts a buffer after a delay cell, which has no stronger
  size.
- Four flip-flops stand far from their leaf buffer (50 to 76 ps of clock
  slew at SS). The ECO stage gives each a clock buffer beside it.
- Each M5-M8 stack of the grid left an M6 pad 1.146 um tall.
  ``flow/stack_vias.tcl`` cuts the M5-M6 and M6-M7 arrays to 0.6 um before
  fill.

Not judged here: the DRC deck ran on 65 of the 322 windows that the command
drew. The timing report straight after extraction in the finish stage read
-28.5 ps of hold at a macro input where the written SPEF, read for each
corner, gives +32.5 ps. The finish stage now reads the SPEF back.
