Floorplan
=========

The block is placed by the project's own OpenROAD stages after synthesis
(``flow/``), each of which saves a database. This section derives the
outline, the macro row, the pin plan, the power grid, the placement density
and the scan chains, and gives the figures of the current synthesis.

Outline
-------

The utilization of the specification counts the synthesized cells, each
flip-flop at the size of its scan twin, and the macros by their LEF size.
The core area is that sum over 0.46. The die is 1.6:1 with its long side
north, and keeps a margin of 2.16 um (eight rows) on every side between the
core and the pins, so the die height ``H`` solves

.. code-block:: text

   (1.6 H - 4.32) (H - 4.32) = (cells + macros) / 0.46

The height is rounded to two rows (0.54 um) so that both rails end alike,
and the width to 0.432 um, where the 0.054 um site and the 0.048 um M5 track
pitch meet.

========================================== ===================
Figure                                     Value
========================================== ===================
Synthesized cells                          74,565 (14,443 flip-flops)
Cell area with scan flip-flops             10,790 um2
Macro area (LEF)                           2,656 um2
Die                                        222.048 x 138.780 um
Core                                       217.728 x 134.460 um
Utilization at the floorplan               45.9%
========================================== ===================

The outline was fixed at RTL freeze (commit fcd888f) at the die above, and
``scripts/check_floorplan.py`` fails on any other.

Macro row
---------

The twelve macros stand in one row flush with the south core edge, in the
order of the specification: line buffer slices 0 to 3, the four descriptor
macros, then slices 4 to 7. Each keeps its kit orientation (R0), so its pins
face west into a channel of its own, and the next macro's pinless east side
closes that channel. A channel is 6.48 um wide, which is the first multiple
of 0.432 um above the specification's 6 um, and the x of each macro is
rounded up to 0.432 um, so every macro sits on the site grid and its M4
pins on the M4 tracks (the core edge is a multiple of 0.048 um).

The row with its channels is 168.96 um wide and is centred in the core. The
core's 217.73 um leave 49 um, half at the south-west for the queue, the
address generator and the register port, and half at the south-east for
the fill register, whose pins come in above the row. Rows stop 1.08 um short
of each macro's sides and 0.54 um short of its top.

Pins
----

All signal pins are placed by the project's own order on the tracks of their
layer, 0.192 um long.

====== ================================ ========== ==================================================
Edge   Ports                            Layers     Order
====== ================================ ========== ==================================================
North  ``vrf0_*``, ``vrf1_*``           M5, M7     Each port over its own half (port 0 west), spread
                                                   evenly. Bytes 0 to 63 from west to east, each as
                                                   its eight data bits and its byte enable, then
                                                   ``reg`` and ``valid``
East   ``l1_fill_*``, ``l1_req_*``      M4, M6     From 2 um above the macro row northwards: fill
                                                   data in byte order, valid, tag, ready, then the
                                                   request's valid, ready, tag and address
West   ``cfg*``, ``vi_*``               M4, M6     Register port and ``cfgclk``, ``cfgrst_n`` from
                                                   8 um up, at 0.256 um. Load request and
                                                   completion from 4 um above the macro row
South  ``vclk``, ``vrst_n``, ``scan_*`` M5         ``vclk`` 3 um from the south-west corner, then
                                                   ``vrst_n``, ``scan_en`` and chain 8 at 0.48 um.
                                                   The pins of vclk chain k in the channel nearest
                                                   the middle of strip k
====== ================================ ========== ==================================================

Layers alternate pin by pin on each edge, so each layer carries every second
pin. No signal pin is above M7.

Power grid
----------

========= ======= ========= ========= =====================================================
Layer     Dir.    Width um  Pitch um  Use
========= ======= ========= ========= =====================================================
M1, M2    H       0.018     0.54      Rails along the rows
M5        V       0.120     2.7       Lower straps
M5        V       0.120     1.08      Over each macro, across its M4 rails
M6        H       0.288     21.6      Lower straps, a quarter of the stock density, so that
                                      the pipes keep the horizontal M6 tracks
M8        H       1.2       5.4       Upper straps, reached from M5 by stacked vias
M9        V       1.2       5.4       Upper straps and the block's supply pins
========= ======= ========= ========= =====================================================

M7 carries no strap. The stacked vias from M5 to M8 use a cut pitch of
0.078 um and those from M8 to M9 one of 0.114 um, because pdngen's default
arrays break the cut spacing of V6 to V8. Each M6 pair lies in the gap
between the straps of an M8 pair, its VDD strap under the M8 VDD strap, so
the stacks from M5 never cross an M6 strap of the other net.

pdngen makes each M5-M8 stack as tall as the M8 strap, which leaves M6 pads
of 1.146 um across M6's direction, where the kit allows 0.64 um (M6.W.2).
The power stage cuts the M5-M6 and M6-M7 arrays of every stack to eight
rows (0.6 um) about their centre, and the M7-M8 array to seven, whose cuts
rely on the M7 pad of the array below for their enclosure
(``flow/stack_vias.tcl``). The grid is then legal before placement, and the
router sees the shapes that the GDS holds.

The flow's own static analysis at the slow corner (0.63 V), with the line
buffer macros at 2.5 mW, the descriptor macros at 1 mW and the cells at the
default activity, fed over the whole of the M9 straps, gave these worst drops
on VDD for the grids that were tried (the first four on an earlier netlist).

================================================== ============
Grid                                               Worst drop
================================================== ============
M5 at 5.4, M8 and M9 at 10.8                       5.9%
M5 at 2.7, M8 and M9 at 10.8                       3.0%
M5 at 5.4 and 1.08 over macros, M8 and M9 at 10.8  2.4%
As above, M8 and M9 at 5.4                         1.8%
The same on the current netlist                    2.1%
M5 at 2.7 and 1.08 over macros, M8 and M9 at 5.4   1.1%
================================================== ============

The first grid lost most of its drop in the descriptor macros, which had one
strap pair each. The next worst cells lie above the descriptor macros, where
the tracker and the read registers are densest. The last grid is the one
built. These figures are estimates, because the macros' power is the
specification's and the cells' activity is a default.

Placement
---------

Global placement aims at a density of 0.62, timing and routability driven.
The rotate and gather networks of the two pipes meet at the middle of the
block, so the middle quarter of the core width above the macro row is held
to about 0.465. One row in every four is blocked there while the placer
runs, and the blockages are removed before legalization. Taps
(``TAPCELL``, which also ends every row) stand 25 um apart in each row.

Before placement the synthesis buffers are removed and every tie cell is
split into one for each load. Repair then buffers the nets that placement
has made long and caps fanout at 32 in the flow alone, so that the scan
enable and the synchronized resets get buffer trees.

Scan chains
-----------

Every ``DFFHQN`` flip-flop becomes the ``SDFH`` of the same drive and
flavour, except the stages of ``vlu_sync``. The reset synchronizers use
``DFFASRHQN`` and stay out of scan. After global placement the ``vclk``
flip-flops are sorted by x into eight strips of equal count, and each strip
is chained as a snake over four columns, north in the first and south in
the next, so that chain k starts and ends at the south edge under strip k.
The ``cfgclk`` flip-flops form chain 8 in the same way over two columns.
``SDFH`` has only ``QN``, so every stage of a chain inverts.
