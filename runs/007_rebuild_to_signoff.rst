007 Rebuild of the base with each fix at its stage, to GDS and sign-off
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
9300e10 (RTL fcd888f) into an empty build folder, on 8 pinned threads. Its
fix stage still held a block of an earlier ECO script, which put a series
clock buffer beside seven flip-flops and started a route, so the
invocation was stopped there. Commit 6ec794c removed that block, and
``make -j2 signoff SIGNOFF_FLAGS=--record ECO_SWAP_ONLY=1`` in the same
checkout and build folder reran the fix stage from the routed database,
then the finish, GDS, views and both sign-off configurations. No stage
before the fix stage ran again, since none of their inputs had changed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Synthesis to scan insertion
     - as run 005 (the same netlist)
     - 4 min
   * - Global placement (``flow/global_place.tcl``)
     - 683 port buffers at the pins, chains stitched by location; setup
       +17.3 ps, hold -13.0 ps at placement with ideal clocks
     - 6.5 min
   * - Tree (``flow/cts.tcl``)
     - 8 registers moved off upper nets or slow leaves, one delay pad
       removed, registers 285.9 to 327.3 ps and all sinks 267.8 to 330.6 ps
       at SS on placement parasitics. Chains stitched again in clock order
       (1,270 leaf changes), 110 idle buffers removed
     - 6.5 min
   * - Repair (``flow/repair.tcl``)
     - setup +23.4 ps, hold +10.1 ps with 2,182 hold cells
     - 3 min
   * - Global route and its repair
     - no overflow; M2 44.9%, M3 45.7%, M4 31.2%, M5 16.1%, M6 23.1%, M7
       1.3%; 846,047 um. From -17.4 ps setup and -25.8 ps hold to +6.4 and
       +10.1 ps; 13 slew misses under the 15% margin (18 buffers), 1,786
       hold cells, then 35 slew misses under the 25% margin (37 buffers,
       15 cells resized)
     - 15 min
   * - Detailed route
     - 40,112, 10,522, 8,916, 363, 14, 5, 5, 1, 1, 1, 1, then 0 violations;
       no antenna violation; 706,173 um, 992,898 vias; peak 34.6 GB
     - 2 h 11 min
   * - Fix (``flow/fix.tcl``)
     - 694 nets renamed (two copied clock buffers' nets, 692 port nets);
       on the extracted wires setup +9.4 ps at SS and hold +5.0 ps at FF,
       no slew or port miss, no clock pin over 58 ps, so nothing to change
       and no route
     - 4.5 min
   * - Finish (``flow/finish.tcl``)
     - fill, extraction; SS setup +9.4 ps, SS hold +30.0 ps, FF hold
       +5.0 ps on the written SPEF read for each corner
     - 5 min

The first two passes of the fix stage were stopped. The first still held
the old block that put a series clock buffer beside every flip-flop over
50 ps at SS, and added seven (50.0 to 54.9 ps, all of which pass the 60 ps
limit at TT), which started a route. The second stopped on its own check
of the log: the SPEF reader warned (STA-1652) that it could not find pins
such as ``clkbuf_leaf_69_vclk_regs_split:8``, because the tree stage had
given each copied clock buffer's net the buffer's name. A first sign-off
run then failed its structure check:

.. code-block:: text

   FAIL  structure    4 of 7 items passed
     fail loop: 8 combinational loops not listed under [[allow]] what = "loop": (_124098_), ...
     fail undriven: 675 undriven nets and pins ...: hold11020.A, hold11022.A, ...
     fail drivers: 683 nets with drivers that can fight ...: cfg_ack, cfg_addr[0], ...

The port buffers that placement adds move each port to a new net, and the
net that kept the port's name was written to the netlist as the port
itself. The fix stage now gives each port's net the port's name and the
other net the new one, before extraction. These two renames are the only
changes after 9300e10 that touch the base's stages.

Both sign-off configurations were then started side by side
(``make -j2 signoff``) and were killed by the kernel's out-of-memory
killer after their first checks. The base's run was started again alone,
by hand, with the same command line as ``make signoff``.

Own checks
----------

.. code-block:: text

   XCHECK PASS
   SCAN PASS chain lengths 1795 1795 1795 1795 1795 1795 1795 1795 75
   slow     insertion  323.9 ps at fill_ready$_DFF_P_/CLK
   slow     skew        64.5 ps, from 259.4 ps at u_descriptor_buffer.g_macro[0].u_macro.u_macro/rclk
   typical  insertion  264.7 ps, skew 60.6 ps;  fast  insertion  232.5 ps, skew 58.5 ps
   clock tree: PASS
   slvt share: 1207 of 78819 cells, 1.53%, limit 35%
   placed instances without taps, endcaps and fill: 78831 (78819 cells, 12 macros)
   planned 83000, placed 0.95 times the plan (-5.0%)
   utilization 45.93% of a 217.728 x 134.460 um core
   check_floorplan: pass
   PIN ORDER PASS 1958 pins on 4 edges

Hold cells
----------

``scripts/hold_buffers.tcl`` on the final database, against run 005's:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 005
     - Run 007
   * - Scan input (SI) only
     - 6,762
     - 1,324
   * - D from a flip-flop, no logic
     - 142
     - 327
   * - D through logic
     - 532
     - 1,382
   * - D from a port or macro, no logic
     - 797
     - 665
   * - Macro input
     - 260
     - 197
   * - Shared by two classes
     - 1,156
     - 73
   * - All hold cells
     - 9,649 (984.3 um2)
     - 3,968 (404.8 um2)
   * - Cells as placed, without taps and fill
     - 84,008
     - 78,819
   * - Wire length in sign-off (um)
     - 708,348
     - 706,174
   * - Power at the workload (mW)
     - 114.8
     - 114.4

The scan class fell by 80%, as the leaf-ordered stitch was meant to do.
The register-to-register classes grew by about 1,000 cells, since the hold
margins rose from 10 to 12 and 15 ps. Power is in the sign-off figures
below.

Sign-off
--------

``signoff run signoff/vlu.toml -j 8 --record`` on the final database, with
``signoff/pending`` empty, took 21.8 minutes. An earlier run with the three
pending rows of run 005 failed electrical only on those rows, since nothing
failed under them. The lock item reads N/A in the clean checkout, which has
no locked folder beside it. Run in the project's own folder,
``signoff run --only lock`` passes.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS vlu-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 007
   * - Setup at SS, func (ps)
     - +12.8
     - +9.4
   * - Hold at FF, both modes (ps)
     - +0.9
     - +2.5
   * - Data slew over 320 ps at SS
     - 32 pins (worst 345.3 ps)
     - 0 (worst 307.8 ps)
   * - Ports meeting logic
     - 21
     - 0
   * - Clock pin slew at TT (ps)
     - 76.5
     - 54.5
   * - Insertion delay and skew at SS (ps)
     - 327.7, 76.1
     - 323.9, 64.5
   * - Static drop, worst rail
     - 1.13%
     - 1.13%
   * - Verdict
     - SIGNOFF OPEN, three pending rows
     - SIGNOFF PASS, nothing pending

Setup at SS fell by 3.4 ps against run 005, where it was to be kept. Its
worst path and the cause were not studied in this run.

ECO round 1
-----------

``make eco`` with ``ECO_SWAP_ONLY=1`` on this base swapped 30 LVT cells to
SLVT in place and took SS setup at 1176 ps from -33.6 ps (TNS -145.8 ps) to
+10.9 ps in the flow's own timing, with FF hold unchanged at +5.0 ps. Its
own checks pass (``eco frozen: PASS``, 0% added or moved, SLVT 1.57%, clock
tree unchanged). Its sign-off run was one of the two killed for memory and
has not been run again. The timing ECO document has the table.
