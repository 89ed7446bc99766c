Run 013: the counter clear on both databases, and sign-off of all four
=====================================================================

The machine had been replaced again, so the build folder started empty.
On 8 threads a job: ``make gds base-views`` (2 h 0 min, flow unchanged
since run 011), then the ECO targets in one make (``make -k -j3
clear-trial eco eco-views eco-clear``, run again after each fix below),
then ``make signoff`` for the four configurations. So the databases were
built in this build folder from empty, but not by the one ``make signoff``
that the release asks for.

Base
----

The flow's figures on the final database equal runs 011 and 012's: global
route +17.1 ps setup and +10.1 ps hold on the estimate, detailed route
40,004, 11,014, ... 1, 0 violations, final +23.8 ps setup at SS and
+4.2 ps hold at FF in the flow's timing. ECO round 1 again made 13 swaps
and closed 1176 ps at +6.6 ps. A sign-off run of ``vlu-base`` beside the
ECO jobs (``build/signoff-early``, commit cafb9fa) gave ``SIGNOFF PASS
vlu-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`` in 26 min 18 s at 10.6 GB peak, with the record check passing
against run 011's figures (setup 23.757 ps, hold 1.73 ps).

The ECO route, held
-------------------

Run 012's route ran in the ECO's own session with every net routable and
left 242 markers on untouched clock wiring. The route now holds every
untouched net (``eco/run.sh``, ``eco/held_def.py``, ``eco/held_route.tcl``):

1. First try, whole block held (commit 93052e3). On the flow's gcd example
   it routed 2 nets in 6 s and left the other 430 nets' DEF text
   unchanged. On the base's trial it took 3 min 12 s for the first tenth of
   its first pass at 15 GB, since the router still walked and checked the
   whole die; it was stopped.
2. Window (commit 266e801). The router reads only the box of the touched
   nets' cells and guides, widened by 10 um, with the macros, the held
   nets that reach it (FIXED), their block pins and the supply paths that
   cross it. The routed nets are spliced into the whole block's DEF, and
   fill and the antenna check of every net run on the whole block.
3. A held-net marker left by the route releases that net (commit a56cbc1);
   it was not needed in this run.

A script edited while its session ran broke one route (the session reads
the file as it goes): that run was thrown away and run again.

Trial
-----

``make clear-trial``: one BUFx2 in front of the register-port request
synchronizer's first stage, on a copy of the base.

.. code-block:: text

   eco: trial_request_buffer at (6.102, 18.900) R0, 0.6 um from its loads' middle
   eco: 3 fillers taken out
   eco: 2 nets routed again
   held_def: window (-6.0, 8.8) to (16.8, 29.9) um; 2 nets to route, 2971 held, 7052 of 577214 cells, 79 pins
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:06:46, elapsed time = 00:00:56, memory = 1850.89 (MB), peak = 2888.68 (MB)
   held_def: 2 nets spliced
   slow setup 23.8 ps, tns 0.0 ps, hold 31.7 ps
   fast setup 301.7 ps, tns 0.0 ps, hold 4.2 ps
   nets rerouted: 2 of 80067

The counter clear
-----------------

The first clear of the base routed (0 violations after 23 passes) but its
finish stopped on the SPEF read back: the new nets
``clear_<counter>_zero_n`` had the names of the cells that drive them, so
that the SPEF node ``clear_vrf_writes_zero_n:400`` read as pin 400 of that
cell (STA-1652). The nets are now ``clear_<counter>_reset_n`` and
``clear_<counter>_reset``, and ``eco/clear.tcl`` stops on a net that
would take a cell's name (seen to stop on the gcd example).

Both databases, run again after that fix (``eco/clear.tcl`` at dc8de46):

================================ ======================== ========================
Figure                           Base, 1219 ps            850 MHz bin, 1176 ps
================================ ======================== ========================
Cells added, moved, resized      15, 0, 0                 15, 0, 0
Fill cells taken out             61                       61
Route window, cells kept         (-7.4, -0.3) to (146.2, 55.6) um, 130,536 of 577,170 (both)
Nets held in the window          16,709                   16,709
Router passes, violations        19; 176, 8, 7, ... 0     19; 176, 8, 7, ... 0
Route time, peak (side by side)  25 min, 12.7 GB          25 min, 12.8 GB
Nets routed again                32 of 80,067             32 of 80,067
Flow setup SS, before and after  +23.8, +23.8 ps          +6.6, +6.7 ps
Flow hold FF, before and after   +4.2, +4.1 ps            +4.2, +4.1 ps
================================ ======================== ========================

The 32 nets are the 15 new cells' nets, the old reset nets that lost
loads, the register port's hold-register outputs and the access strobe.

Enable slack (``scripts/enable_slack.tcl``, extracted, func mode; setup at
SS and hold at FF in ps; the same on both changed databases):

=========================== ================ ================ =============
Counter                     1219 ps before   1219 ps after    1176 ps after
=========================== ================ ================ =============
lines_fetched               +475.7 / +172.6  +431.4 / +161.5  +388.4 / +161.5
loads_completed             +480.6 / +92.7   +452.0 / +92.4   +409.0 / +92.4
vrf_writes                  +526.9 / +103.0  +393.0 / +102.2  +350.0 / +102.2
head_wait_cycles            +426.5 / +150.9  +376.0 / +150.9  +333.0 / +150.9
=========================== ================ ================ =============

At 1176 ps before the change: +432.7, +437.6, +483.9 and +383.5 ps setup.
The first run of the script stopped on the changed databases, since two
path groups now end at each enable (vclk, and the register port's
crossing under its set_max_delay): it now takes the worst of them.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_PARALLEL=4 SIGNOFF_JOBS=4``
started the four runs side by side. The kernel's out-of-memory killer
stopped three of them (exit 137) while their benches compiled at once; the
next try, with the two clear runs beside the base's, lost the base's run
and one clear run the same way. One run alone peaked at 10.6 GB. The clear
runs were then made one beside the other (``make clear-signoff-base``,
``make clear-signoff-eco850``). ``vlu-base`` was signed off on the same
databases by the earlier run (``build/signoff-early``, above);
``vlu-eco850`` was not signed off again in this run.

``vlu-base-clear`` (commit a201495, ``-j 4`` beside the other runs):

.. code-block:: text

   FAIL  frozen       6 of 7 items passed
           fail listed: 1 frozen.except names that match no change: FILLER*
   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: clknet_2_2__leaf_u_registers.u_vrf_writes.count_clk to net9908
   FAIL  routing      3 of 5 items passed
           fail shorts: 1 shorts: clknet_2_2__leaf_u_registers.u_vrf_writes.count_clk to net9908 on M2 at 18.585 22.869 um
   SIGNOFF FAIL vlu-base-clear (not signed off): 26 passed; failed: frozen, routing, lvs; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS +23.8 ps and hold at FF +1.72 ps (figures of that run). The
unused fill exception was removed from both clear configurations after
the run. The short lies between a held clock leaf net, whose wiring the
window's DEF carried as FIXED, and ``net9908``, a reset net that the ECO
routed again; the router reported 0 violations in its window. Read from
the window's DEFs: ``net9908`` drops a VIA12 and VIA23 stack at (18.585,
22.869) um, with an M2 patch, onto the clock net's M2 segment from x
17.181 to 19.557 um at y 22.869, which the window's DEF carried as FIXED.
So the router placed a pin-access via on a held wire that it had read,
and its check did not report the overlap. Why was not found in this run;
one way to close it is to check the spliced database with the router's
own check on the whole block, or to release held nets that cross a
touched net's pin.
The run's record row was not committed, since the run failed.
``vlu-eco850-clear`` was still running when this was written.

Not run
-------

The release runs, the tag v1.2, a sign-off of ``vlu-eco850`` on this
machine, and one clean ``make signoff`` of all four configurations.
