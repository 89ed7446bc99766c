Integration notes
=================

The unpacker is one hardened level, ``vlu``, with one copy in each big core.
This section lists what the core around it must provide and what it gets.
The ports, protocols and register map are in the interface document
(*Interface*).

Obligations of the neighbours
-----------------------------

================== ===============================================================
Neighbour          Obligation
================== ===============================================================
Vector issue       Sends only legal loads (*Interface*, "Load semantics"), keeps at
                   most 32 loads in flight with distinct ids, and restores its
                   QUEUE_DEPTH (4) credits and frees every id on a ``vrst_n`` reset
L1 data cache      Returns exactly one fill for each accepted line request, with its
                   tag, and drops every outstanding request on a ``vrst_n`` reset
VRF                Accepts a write on each port in every cycle. The two ports never
                   address one register in the same cycle
Reset controller   Either clock may start first, and the two resets may be released
                   in either order; each reset is held for at least three cycles of
                   its own clock once that clock runs. ``vrst_n`` is shared with the
                   core's ``vclk`` interface logic of issue and the L1
Register host      Uses the four-phase handshake on ``cfgclk`` and holds address
                   and data with ``cfg_req``
Scan controller    Holds ``scan_en`` low in functional mode. Chains 0 to 7 shift on
                   ``vclk`` and chain 8 on ``cfgclk``
================== ===============================================================

Timing budgets
--------------

Port budgets count from the mean clock arrival at the block's port
registers, so the block's clock tree is balanced to those of the register
file and the L1 from the south-west corner entry. The budgets below are the
specification's at 850 MHz and are kept, in picoseconds, at 820 MHz.

============================= ======== ============ =====================
Interface                     Clock    Direction    Budget (ps)
============================= ======== ============ =====================
``vrf0_wr_*``, ``vrf1_wr_*``  vclk     output       470
``l1_req_*``                  vclk     out / in     590
``l1_fill_*``                 vclk     in / out     590
``vi_req_*``                  vclk     in / out     530
``vi_cpl_*``, ``vi_credit``   vclk     output       530
``cfg_*``                     cfgclk   in / out     2000
``scan_in``, ``scan_out``     both     in / out     30% of the 10 ns shift period
============================= ======== ============ =====================

Every port has a register directly behind it, with at most a buffer or an
inverter between, and no path runs from a port to a port. The register-port crossings inside the block are bounded by a
1.0 ns maximum delay.

Clock entry and pins
--------------------

``vclk`` enters on the south edge 3 um from the south-west corner, where
the core's clock spine arrives, and ``vrst_n`` beside it. The VRF pins are on
the north edge in byte order (port 0 on the west half), the L1 pins on the
east edge (fills to the south, requests to the north), and the load request,
completion and register port pins on the west edge.

The pin stage (``flow/pins.tcl``) places the pins and writes their order,
edge by edge, to ``build/vlu/pin_order.csv``: west to east on the north and
south edges, south to north on the east and west edges, with each pin's
layer and centre. ``constraints/vlu_pin_order.csv`` is the committed copy,
made by ``make pin-order``. ``make views`` holds the written order and the
abstract LEF of each database to it (``scripts/check_pin_order.py``).

Clocks, resets and scan
-----------------------

================= =================================================================
Signal            What the top provides
================= =================================================================
``vclk``          The core clock, 1219 ps for the base and 1176 ps for the ECO,
                  with the clock tree's latency below (the top balances to it)
``cfgclk``        The register host's clock, 5 ns, asynchronous to ``vclk``
``vrst_n``        Asynchronous reset of the ``vclk`` domain, released by the
                  block's own synchronizer. The top holds it at least three cycles
``cfgrst_n``      The same for the ``cfgclk`` domain
``scan_en``       Low in functional mode, high while the chains shift
``scan_in[8:0]``  Chains 0 to 7 on ``vclk``, chain 8 on ``cfgclk``, shifted at
                  10 ns with the other clock stopped. Every scan stage
                  inverts and every chain has an odd length, so ``scan_out``
                  gives the inverse of what went in
================= =================================================================

The top balances its clock to the block's latency from the ``vclk`` pin,
measured on the extracted wires of run 011 (``scripts/clock_tree.tcl``, and
the sign-off command's port skew for the mean at the port registers):

======== ================== ============ =======================================
Corner   Latest sink (ps)   Skew (ps)    Mean at the port registers (ps)
======== ================== ============ =======================================
SS       324.1              65.1         301.1
TT       264.9              61.2         243.1
FF       232.7              59.1         213.8
======== ================== ============ =======================================

The ECO changes no clock cell, so its latency is the base's.

Power
-----

The block's supply pins are its M9 straps over the whole core. The static
drop inside the block is 1.13% of the supply (7.9 mV) on the worst rail at SS in run 011, an estimate since the macros have no
power view, which the top adds to the drop of its own grid and bumps.

Hand-off views
--------------

``make views`` writes the views of the base into ``build/vlu/views`` and
those of the ECO's last round into ``build/eco850/views``: GDS, abstract LEF,
Liberty for the slow and the fast corner, netlist, SPEF and one SDC a mode.
Each SDC is written from the routed database (``flow/views_sdc.tcl``) and
holds its bin's period and its mode's case analysis on ``scan_en``, so it is
read as it stands, with no environment variable and no other file. Times
are in picoseconds and loads in femtofarads, the kit's Liberty units. Each
is read back in a plain OpenSTA session on the final netlist, which fails
the build if the period or the mode is not the file's
(``scripts/check_handoff_sdc.tcl``).

======================================== ============ ======== ===============
File                                     Bin          Mode     ``vclk`` period
======================================== ============ ======== ===============
``build/vlu/views/vlu_func.sdc``         820 MHz      func     1219 ps
``build/vlu/views/vlu_shift.sdc``        820 MHz      shift    10 ns
``build/eco850/views/vlu_func.sdc``      850 MHz      func     1176 ps
``build/eco850/views/vlu_shift.sdc``     850 MHz      shift    10 ns
======================================== ============ ======== ===============

The flow's own ``constraints/vlu.sdc`` is not a view. It takes the period
and the mode from the environment and sources the sign-off installation's
procedures for the port budgets. The SDC views keep the drivers and loads
that sign-off uses (``BUFx4_ASAP7_75t_L`` and 5 fF).

Each Liberty view is written in a session with its corner alone
(``flow/views.tcl``), since with both corners loaded the fast view takes
the slow clock-to-output and hides hold misses at the top. The Liberty views
are timed from the block's SDC without its drivers (``VLU_VIEWS`` set),
because the timing model would otherwise count a driving cell into every
arc. The macros have a typical timing view only, so every timing figure that
rests on them is an estimate.
