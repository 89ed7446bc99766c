005 First full pass to GDS and sign-off, base at 1219 ps
========================================================

``make gds views`` from the placed database of the frozen RTL (fcd888f),
then ``signoff run signoff/vlu.toml --record`` in full, both modes, with the
pending list of ``signoff/pending``. Every stage ran on 8 pinned threads.
The placed database is the one that a clean checkout builds: a fresh clone
of the repository placed it bit for bit the same (same MD5).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Tree (``flow/cts.tcl``)
     - registers 263.4 to 329.4 ps at SS before the macros, all sinks 264.0
       to 331.5 ps after, on placement parasitics
     - 7 min
   * - Repair (``flow/repair.tcl``)
     - setup +14.7 ps, hold +9.8 ps with 7,618 hold buffers
     - 4 min
   * - Global route
     - no overflow; M2 46.1%, M3 44.3%, M4 34.1%, M5 16.0%, M6 21.1%,
       M7 1.7%; 851,659 um
     - 1 min
   * - Repair at global route
     - from -17.2 ps setup and -44.5 ps hold to +8.5 ps and +10.0 ps;
       9 buffers on 5 slew misses, 2,031 hold buffers, 84,008 cells
     - 13 min
   * - Detailed route
     - 41,467, 12,163, 9,852, 660, 69, 16, 8, 8, then 0 violations; no
       antenna violation; peak 35.2 GB
     - 2 h 1 min
   * - Finish (``flow/finish.tcl``)
     - 17,064 stack arrays and M6 pads of the grid shortened, fill,
       extraction; SS setup +12.8 ps and hold +13.5 ps, FF hold +0.9 ps
       on the written SPEF
     - 4 min

The congestion map of the route stage's global route is
``runs/congestion_route.png`` (``scripts/congestion_picture.tcl``): the
rotate stages of both pipes and the field under them run at 80 to 100% of
their tracks, the macro channels fill, and the west and east edges stay
below 60%.

ECO stage
---------

``flow/eco.tcl`` was run on this routed database. On the extracted wires it
buffered the 21 ports that meet logic, raised five drivers of slow nets,
put a buffer after a delay cell, gave four far flip-flops a clock buffer
each and added 29 hold buffers: 60 cells, 111 nets routed again. Its
detailed route left 1,198 violations after the first iteration and 422
after the second, then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_pipe1.g_accumulator\[1\].stored_data\[273\]$_DFF_P_/D does not have access point

That flip-flop was not touched by the ECO. The stage now takes up the wires
of such a cell and routes again, but that second attempt was stopped after
its first iteration to leave time for the sign-off run, so the stage stands
outside the chain and its three targets are open.

Sign-off
--------

Runs of the full command on this database, in order:

1. Gate-level simulation, the power workload and the drop analysis failed
   at ``scan_out is not low``, a check of the bench that holds only before
   the chains are stitched. DRC found 67 V7.M7.EN.1 markers where the
   shortened M6-M7 arrays no longer enclosed the M7-M8 cuts above them.
   The bench check was dropped and the interface states the scan outputs.
2. The M7 pad kept as a separate rectangle was left out of the GDS by the
   stream (8,532 database shapes missing at the trace). That run was
   stopped.
3. The M7-M8 arrays were cut down with the rest. The result of this run
   follows.

.. code-block:: text

   OPEN  electrical   10 of 13 items passed   (slew/func/SS, slew/shift/SS, port_buffers)
   PASS  slack        42 of 42 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed     (65 of 322 windows)
   PASS  ir           2 of 2 items passed
   OPEN  clocks       14 of 16 items passed   (slew/func/TT, slew/shift/TT)
   SIGNOFF OPEN vlu-base (not signed off): 26 passed; open: clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +12.8
     - +285.3
     - +340.5
     - +13.5
     - +12.1
     - +0.9
   * - shift
     - +515.3
     - +663.6
     - +741.1
     - +13.5
     - +12.1
     - +0.9

The worst setup path at SS runs from ``u_tracker.read_address[1]`` to
``u_registers.u_head_wait_cycles.count[31]``, and at TT from a descriptor
macro's ``rdata_out[0]`` to ``u_tracker.current_plan``. The worst hold at
FF is ``u_pipe1.gathered_line[498]`` to ``u_pipe1.wr_data[498]``. Other
figures of the command: static drop 1.13% (7.9 mV), power 114.8 mW at the
workload, clock skew 76.1 ps, port skew within its limit, 0 router
violations, 0 DRC violations in the 65 windows drawn, 708,348 um of wire.

The project's own checks on the final database, run beside the command:

.. code-block:: text

   XCHECK PASS
   SCAN PASS chain lengths 1795 1795 1795 1795 1795 1795 1795 1795 75
   slow     insertion  327.7 ps at fill_ready$_DFF_P_/CLK
   slow     skew        76.1 ps, from 251.7 ps at u_request_slice.request_valid$_SDFF_PN0_/CLK
   typical  insertion  268.9 ps, skew 67.5 ps;  fast  insertion  236.9 ps, skew 62.2 ps
   slvt share: 1316 of 84008 cells, 1.57%, limit 35%
   placed instances without taps, endcaps and fill: 84020 (84008 cells, 12 macros)
   check_floorplan: pass

Open: the three pending rows, which wait for the ECO stage's route. The DRC
deck ran on 65 windows only. ``make signoff`` was not run in one
invocation: the stages, the command and the own checks ran one after
another from the same build folder, with the command and the own checks
side by side. Figures come from the flow at commit 75248e4.
