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
