006 Port buffers, scan order and the tree's slow pins, stopped at repair
=======================================================================

``make signoff`` from a clean checkout of commit 0b53b4e, RTL fcd888f, on 8
pinned threads. The run was stopped after the repair stage, because the
tree stage's fix of its slow clock pins had widened the arrival window at
the registers. The build folder of this run was not kept, so the figures
below are the lines read from its logs while it ran.

What changed against run 005
----------------------------

- Every port that meets logic gets a buffer at its pin before global
  placement (683 on the synthesized netlist), and each ``scan_in`` port one
  at stitching.
- After the tree, each ``vclk`` chain is stitched again with the same
  flip-flops, leaf by leaf from the latest clock arrival to the earliest
  (``flow/scan_order.tcl``).
- Register clock pins over 45 ps on the tree's estimate leave their net for
  a copy of its buffer.
- Global-route repair holds slew 15% and 25% under the limit, and the hold
  margins rise to 12 and 15 ps.

Results
-------

Global placement took 6.5 minutes. The placed database had +17.3 ps of
setup at SS with ideal clocks (run 005: +30.3 ps). The scan stitch after the
tree gave 137 to 193 leaf changes a chain, 1,270 in all, and removed 110
buffers that repair had put on the old links.

.. code-block:: text

   clock tree: registers from 271.7 to 363.6 ps at the slow corner
   clock tree: macros hung, sinks from 271.7 to 363.6 ps
   clock slew: 2 pins of clknet_3_7_0_vclk_regs moved to clkbuf_3_7_0_vclk_regs_split
   clock slew: 1 pins of clknet_3_2_0_vclk_regs moved to clkbuf_3_2_0_vclk_regs_split
   clock tree: sinks from 255.8 to 345.8 ps
   [INFO RSZ-0032] Inserted 2931 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
   * - Register arrivals after the tree, SS estimate (ps)
     - 263.4 to 329.4
     - 255.8 to 345.8
   * - Setup after the tree, before repair (ps)
     - -4.7
     - -38.3
   * - Hold cells added by the repair stage
     - 7,618
     - 2,931
   * - Setup and hold after repair, estimate (ps)
     - +14.7, +9.8
     - +8.6, +12.0

The latest register (363.6 ps) hung on an upper net of the tree behind a
long wire, where no delay pad could be taken out, so the pad step stopped
at once. The copies of upper buffers then drove their registers a stage
ahead of the leaves (255.8 ps), which widened the window to 90 ps against
the 80 ps skew limit.

Fix
---

``flow/clock_slew.tcl`` now moves every register on an upper net of the
tree to the nearest leaf net within 25 um below it or the nets above it,
and copies a leaf buffer only for registers on a slow leaf or without a
leaf near them. It runs before the delay pads are judged. The tree's dummy
loads no longer make a leaf net look like an upper one. On this run's
placed database, the tree stage then moved eight registers and gave:

.. code-block:: text

   clock tree: 8 slow clock pins moved
   clock tree: registers from 285.9 to 338.9 ps at the slow corner
   clock tree: delaybuf_14_vclk removed
   clock tree: registers from 285.9 to 327.3 ps at the slow corner
   clock tree: macros hung, sinks from 267.8 to 330.6 ps
   worst slack max 24.2
   worst slack min -44.1

That stage ran in a scratch folder, from the placed database of this run.
Run 007 is the clean run with the fix.
