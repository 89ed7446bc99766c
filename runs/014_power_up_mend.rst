Run 014: power-up request mend, hand-off SDC by mode, one clean make signoff
===========================================================================

Two faults of release 1.1 touch the RTL and the hand-off views, so the
block was built again from the mended RTL by one ``make
signoff SIGNOFF_FLAGS=--record``, from a clean clone of commit 15d02e4 into
an empty build folder, on 8 pinned threads for the flow and two sign-off
runs side by side at 6 threads each, with nothing else large on the
machine.

.. code-block:: text

   SIGNOFF PASS vlu-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vlu-eco850: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The invocation stopped in the fix stage (below) and was resumed from it at
commit 5d9bc30; its second part took 2,761 s. The two sign-off runs side
by side reached 47 GB and the kernel killed the 850 MHz one, which then
ran alone. ``scripts/check_floorplan.py`` failed on the request
synchronizer's stages, whose data now passes the request gate, and passed
once it accepted one gate of foreign flip-flops. The lock was N/A, since
the clone did not stand beside the locked limits.

Fix stage
---------

Extraction read 349.7 ps of slew at ``hold14437/Y`` (HB4xp67, limit 320).
The stage buffered it and then its whole-block detailed route read 417
markers on untouched wiring (115 M1 and 282 M2 spacing) without
converging, and was stopped. The stage now swaps such a driver to SLVT,
which keeps the footprint and the wires: ``fix: hold14437
HB4xp67_ASAP7_75t_L to HB4xp67_ASAP7_75t_SL``, ``fix: nothing to route``.

Hold after legalization
-----------------------

A first clean invocation, of commit e4282ac, was stopped in its detailed
route. Its route stage had repaired setup (12 resizes, +15.4 ps) and hold
(2,238 hold cells, to +15 ps) on the global route's estimate, but slew
repair and legalization after them left hold at -4.4 ps:

.. code-block:: text

   global route: worst setup 15.4 ps, hold -4.4 ps

A global route of its saved database in a session of its own read the
same class of path as release 1.1's worst hold, the line-fill inputs into
``fill_line`` on the east edge, whose capture clock arrives about 60 ps
after the mean that the input budget counts from:

.. code-block:: text

   fill_line[371]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  291.1  285.4   -5.7 (VIOLATED)
   fill_line[377]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  290.9  286.3   -4.5 (VIOLATED)
   fill_line[63]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   287.4  283.2   -4.1 (VIOLATED)

On extracted wires that would have read about 6 ps worse (run 011:
+10.1 ps at global route, +4.2 ps extracted), so the fix stage would have
repaired hold and run its detailed route, which has never run, and
sign-off hold would have been negative. The route stage now repairs hold
again after legalization while it is under 10 ps on the estimate (commit
15d02e4). In the second invocation that pass added 11 hold cells:

.. code-block:: text

   global route: hold -4.4 ps after legalization, repaired again
   [INFO RSZ-0046] Found 11 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   global route: worst setup 15.4 ps, hold 10.7 ps

The one invocation whose figures follow is that second one, of commit
15d02e4 from a clean clone into an empty build folder.

Power-up request
----------------

The register port's flip-flops are not reset at power-up, and the
``cfgclk`` side clears its request only at a ``cfgclk`` edge inside
``cfgrst_n``. The ``vclk`` side's request synchronizer is not reset either,
and ``vlu_registers`` opens its access as soon as the ``vclk`` side leaves
its reset. With a request, a write and the address of STRIDED_ENABLE in
those flip-flops at power-up, ``vrst_n`` released after three ``vclk``
cycles and ``cfgclk`` starting later, the ``vclk`` side therefore wrote
STRIDED_ENABLE = 0 with no host access.

The request now leaves the ``cfgclk`` side ANDed with that side's
synchronized reset (``vclk_request`` in ``rtl/vlu_register_port.sv``). That
reset falls as soon as ``cfgrst_n`` is asserted, so the ``vclk``
synchronizer flushes while ``vrst_n`` is still held, whatever the release
order and however late ``cfgclk`` starts.

The ``cfgclk_reset`` run first reaches two such power-up states from the
ports: the ``vclk`` side is held in reset while the host's request of a
write is loaded, then ``cfgrst_n`` is asserted and ``cfgclk`` stops until
the ``vclk`` side has left its reset. It then reads both registers and runs
a strided load. The bench may not reach inside the design, so the state is
made through the ports rather than deposited. The sign-off command allows
twelve runs, which the bench already had, so the sequence joined the
existing ``cfgclk`` reset run rather than a run of its own. On release
1.1's RTL (commit 109c276) the run fails:

.. code-block:: text

   BENCH FAIL cycle 106: STRIDED_ENABLE reads 0, expected 1
   BENCH FAIL cycle 161: a register changed at power-up with no request
   BENCH FAIL cycle 280: PARTITION reads 21, expected 128
   BENCH FAIL cycle 337: a register changed at power-up with no request

and on the mended RTL it passes, as do ``vclk_reset`` and ``registers``.

The sign-off command's crossing check, run on the repaired database before
the clean build, found the new gate as a crossing of its own:

.. code-block:: text

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_cfgclk_reset.rst_n (cfgclk)
        to u_registers.u_request_sync.stage1 (vclk)

The request's synchroniser entry names that reset under ``gated_by``, and
a reset entry names it from ``u_cfgclk_reset.rst_n`` to the synchronizer's
first stage alone, with its reason. The check then passed, 6 of 6 items.

Hand-off SDC
------------

The view rules copied ``constraints/vlu.sdc`` into each view folder. That
file takes the period and the mode from the environment and sources the
sign-off installation's procedures, so read without them the 850 MHz bin's
copy gave ``vclk`` 1219 ps with no case analysis on ``scan_en``. Each view
folder now holds ``vlu_func.sdc`` and ``vlu_shift.sdc``, written by
``write_sdc`` from the routed database in a session a mode
(``flow/views_sdc.tcl``), and each is read back in a plain OpenSTA session
on the final netlist by ``scripts/check_handoff_sdc.tcl``. The check
failed on the bad inputs tried, on a placed database of this run:

.. code-block:: text

   check_handoff_sdc: /tmp/sdc_try_func.sdc gives vclk a period of 1176.0 ps, expected 1219.0
   check_handoff_sdc: constraints/vlu.sdc gives vclk a period of 1219.0 ps, expected 1176.0
   check_handoff_sdc: constraints/vlu.sdc holds scan_en at 'X', expected 0 in mode func
   check_handoff_sdc: /tmp/sdc_try_shift.sdc holds scan_en at '1', expected 0 in mode func

In run 014 both bins' files passed the check (1219 and 1176 ps, func and shift).

Line rate
---------

The limit on ``bench_line_rate_pct`` is now at least 99 (the locked
limits). The sustained workload keeps its count from the first accepted
fill to the last write. The per-NF phases (about 240 pick cycles each) and
the back-to-back run are counted from their first write to their last, so
that the fill-to-write latency of about 8 cycles, which alone would cost
3%, is left out. Under that count one line a cycle gives 100, and the
bench holds them to the same limit:

.. code-block:: text

   figures: bench_back_to_back_rate_pct=100 bench_line_rate_pct=99.8 bench_line_rate_nf1_pct=100
     bench_line_rate_nf2_pct=100.4 bench_line_rate_nf3_pct=101.7 bench_line_rate_nf4_pct=100.8
     bench_line_rate_nf5_pct=100 bench_line_rate_nf6_pct=101.2 bench_line_rate_nf7_pct=103.4
     bench_line_rate_nf8_pct=103.4 bench_fill_to_write_cycles=8

Figures above 100 come from lines that hold only part of a segment, which
need fewer than the ``ceil(NF/2)`` picks that the bench counts for every
line.

Figures
-------

Base: setup +24.8 ps (SS), hold +7.1 ps (FF), 80,373 cells, 5,153 hold
cells, SLVT 1.51%, insertion 321.8 ps and skew 71.8 ps at SS, power
114.6 mW, drop 1.13%. ECO round 1 from -18.2 ps at 1176 ps: 27 swaps,
+6.9 ps, SLVT 1.55%, 0 added or moved.
