002 Queue depth 4, placement and trial global route
===================================================

The same flow at QUEUE_DEPTH 4 (RTL of commit fcd888f, flow of commit
135768b), ``make groute NUM_CORES=8``.

.. code-block:: text

       74565 1.23E+04 cells
       14439 4.21E+03   DFFHQNx1_ASAP7_75t_L
   floorplan: cells 10790.2 um2, macros 2655.7 um2
   floorplan: core 217.728 x 134.460 um, die 222.048 x 138.780 um
   utilization 45.93% of a 217.728 x 134.460 um core
   scan chains: {0: 1795, 1: 1795, 2: 1795, 3: 1795, 4: 1795, 5: 1795, 6: 1795, 7: 1795, 8: 75}
   density where the pipes meet: 0.405 (cap 0.45)

Four fewer queue entries removed 1,930 synthesized cells (2.5%), as the plan
expected of the depth. Placement ended at +30.3 ps worst setup and no
negative slack. The trial global route had no overflow and ended at -7.0 ps
worst setup (TNS -7.0 ps), before any repair after routing. The line rate at
this depth is in the bench figures (99.8%, back-to-back one-line loads
97.7%), and ``make rate-by-depth`` passes at 4 and 12.

The congestion map (``congestion.png``, from the global-route stage) shows
two hot areas under the north pins, where each pipe's rotator fans its bytes
across the slices, and a band above the macro row between them, at 80 to
100% of a tile's capacity and without overflow. M4 and M6 carry the long
horizontal rotate stages, as the review asked (R7).

.. image:: congestion.png

Not run here: clock tree, routing, sign-off timing. Hold figures are before
any hold repair and with ideal clocks.
