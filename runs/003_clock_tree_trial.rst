003 Clock tree, repair and global route, trial on the depth-8 database
======================================================================

A trial of the back-end stages (``flow/cts.tcl``, ``flow/repair.tcl``, the
global-route part of ``flow/route.tcl``) on the placed database of run 001
(QUEUE_DEPTH 8), in a scratch build folder on 8 pinned cores. It settled the
tree's buffers and the handling of the macros' clock pins. Figures are on
placement or global-route parasitics, not extracted ones.

Sink arrivals of ``vclk`` at every register and macro clock pin, midway
between early and late, in ps:

.. list-table::
   :header-rows: 1

   * - Tree
     - Slow min to max
     - Slow skew
     - Fast min to max
     - SLVT cells
   * - Stock options, BUFx4 to BUFx12 SLVT, macros on the nearest leaf net
     - 304 to 447
     - 118
     - 192 to 290
     - 3,365
   * - Each macro on its own BUFx12 from a net above the leaves
     - 304 to 378
     - 74
     - 192 to 250
     - 3,365
   * - BUFx4 to BUFx24 SLVT, BUFx24 root
     - 284 to 368
     - 84
     - 192 to 258
     - 1,760
   * - Macros on BUFx24, one padding buffer removed by measure
     - 284 to 344
     - 61
     - 192 to 246
     - 1,759
   * - Macro buffers fed two levels above the leaves (kept)
     - 284 to 340
     - 57
     - 192 to 242
     - 1,759

The first tree broke both limits because a macro leaf net had a 166 ps slew
and because the tree builder pads the ungated register branch (three delay
buffers of 25 ps on its root) to its own estimate of the deepest gated
branch, about 25 ps too long. The macros now hang on their own buffers from
the register tree, and ``flow/cts.tcl`` removes a padding buffer when the
timer shows it late. ``scripts/clock_tree.tcl`` failed on the first tree
(447 ps, 118 ps) and passed on the last:

.. code-block:: text

   slow insertion 340.3 ps, skew 56.8 ps; typical 275.3 / 51.8 ps; fast 242.3 / 50.2 ps

Repair after the tree: setup went from -32.7 ps (the tracker's per-line plan
from the descriptor macro) to +10.7 ps with 19 resized cells and 2 buffers.
Hold went from -78.7 ps to +8.3 ps with 9,526 hold buffers (+6.7% area),
7,443 of the endpoints being scan inputs and about 600 macro inputs. The
global route had no overflow (M2 46.0%, M6 19.9%, M7 1.4%), and repair on
its parasitics ended at +0.7 ps setup and +8.8 ps hold with 1,549 more hold
buffers (88,143 cells).

Not judged here: extracted timing, detailed routing, and the sign-off
command. ``flow/cts.tcl`` as committed is a later revision, being tuned on
the depth-4 database (macros hung by measured tap arrival, BUFx12 pads); it
has not been rerun on this database. A detailed route of this database was
stopped after 57 minutes, in its second iteration with 29,716 violations
left (38,776 after the first) and 34 GB of memory in use, to free the machine
for the depth-4 run.
