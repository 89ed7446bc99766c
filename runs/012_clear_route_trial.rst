Run 012: rebuild on a new machine, and the trial of the ECO route
=================================================================

The machine had been replaced, so the build folder started empty. The base
and ECO round 1 were built again at commit 08c94ea to ca7cdfd (flow and ECO
round unchanged since run 011 apart from moving the round's route and
finish routines into ``eco/route.tcl``), with ``make gds base-views`` and
then ``make -j2 eco eco-views clear-trial`` on 8 threads. No sign-off run
was made in this run.

Rebuild
-------

The first detailed route was killed by the kernel's out-of-memory killer
13 minutes in, at 27.7 GB, while bench mutants and gate-level simulations
ran beside it. It was started again with nothing else running and ended
with 0 violations after 1 h 24 min (peak 34.9 GB). The flow's own figures
on the final database equal run 011's:

==================================== ================== ==================
Figure (flow's own timing)           Run 011            Run 012
==================================== ================== ==================
Global route, setup and hold (est.)  +17.1, +10.1       +17.1, +10.1
Final, setup SS / hold SS            +23.8, +31.7       +23.8, +31.7
Final, setup FF / hold FF            +301.7, +4.2       +301.7, +4.2
ECO round 1 at 1176 ps               13 swaps, +6.6 SS  13 swaps, +6.6 SS
==================================== ================== ==================

Two makes started side by side shared each stamp's scratch file, moved
each other's stamps and ran the floorplan stages again. Their databases came
out byte for byte the same as the first ones (compared with ``cmp``), so
the dates of those six databases and of the stamps were set back by hand
and nothing later was rebuilt. The stamp now writes a scratch file of its
own per invocation (commit after ca7cdfd).

Trial of the ECO route
----------------------

``make clear-trial`` runs ``eco/trial.tcl`` on a copy of the base: one
BUFx2 in front of the register-port request synchronizer's first stage,
placed in fill, and the shared route of ``eco/route.tcl``. This was the
first run of that route branch.

.. code-block:: text

   eco: trial_request_buffer at (6.102, 18.900) R0, 0.6 um from its loads' middle
   eco: 3 fillers taken out
   eco: 2 nets routed again
   [INFO DRT-0199]   Number of violations = 242.
   [INFO DRT-0267] cpu time = 04:17:55, elapsed time = 00:40:04, memory = 35447.46 (MB), peak = 37856.33 (MB)
   Error: trial.tcl, 35 the ECO's route left 242 violations, listed in .../route_drc.rpt

The placement in fill, the incremental global route from the final
database (its guides are kept in it) and the choice of nets worked. The
detailed route did not: it ran over the whole block for 40 minutes at
37.9 GB and reported 242 Metal Spacing markers, every one of them on M1 or
M2 between a clock net (``clknet_*``, ``*entry_clk``, a clock gate's pin)
and a supply rail or another clock net. The clock nets carry the tree's
non-default rule, and the base's own route of the same wires ended with 0
violations, so the markers come from the router reading the routed clock
wires again in a new session, not from the trial's two nets. The script
stops on any marker, as it should. The cause was not studied further, and
the counter clear was not run on either database.

Hold on l1_fill_data[20]
------------------------

The sign-off hold of +1.7 ps at FF (run 011) on the path from
``l1_fill_data[20]`` to ``fill_line[20]`` was traced on this run's
databases with ``scripts/hold_path.tcl``. The path has no hold cells (port
buffer BUFx4, one BUFx3, the register). When the global-route hold repair
ran, the path stood at +16.3 ps, above the 15 ps margin, so the repair did
not touch it. The 14.6 ps to sign-off split as follows:

=================================================== ========
Step                                                ps
=================================================== ========
Legalization after the repair moved the port buffer
one row, and its net's new estimate is faster       -6.2
Data path, global-route estimate against extraction -6.9
Capture clock against the budget's reference
register, estimate against extraction               +1.9
Library hold time (sharper slew at D)               -0.8
Reference register that the input budget picks when
the SDC is read before the SPEF (flow) or after it
(sign-off)                                          -2.5
=================================================== ========

Nothing on the path moved between the global route's database and the
final one. The flow reads the SDC before any parasitics, so its own hold at
FF reads +4.2 ps where sign-off reads +1.7. The clock gate in front of
``fill_line`` puts the capture 27.4 ps above the mean arrival that the
budget counts from, which uses up most of the margin in both the estimate
and the extraction.

.. code-block:: text

   global route: worst setup 17.1 ps, hold 10.1 ps
   port arrival (ref early) 221.2 est. / 198.3 sign-off order
   capture clock at CLK (late) 263.5 est. / 241.2 extracted
   slack 16.3 at the repair, 10.1 at 5_2_global, 4.2 flow order, 1.7 SPEF first

Not run
-------

No sign-off run, no counter clear on either database, no release run.
