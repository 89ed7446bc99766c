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
Reset controller   Holds each reset for at least three cycles of its clock.
                   ``vrst_n`` is shared with the core's ``vclk`` interface logic of
                   issue and the L1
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
Liberty for the slow and the fast corner, netlist, SPEF and SDC. Each
Liberty view is written in a session with its corner alone
(``flow/views.tcl``), since with both corners loaded the fast view takes
the slow clock-to-output and hides hold misses at the top. The views are
timed from the block's SDC without its drivers (``VLU_VIEWS`` set), because
the timing model would otherwise count a driving cell into every arc. The
macros have a typical timing view only, so every timing figure that rests
on them is an estimate.

Release 1.2
-----------

Release 1.2 changes the function of the register port only: a write to
LINES_FETCHED, LOADS_COMPLETED, VRF_WRITES or HEAD_WAIT_CYCLES (0x02 to
0x05) clears that counter, where release 1.1 ignored it (the interface
document, "Counter clear"). Software that wrote those addresses expecting
no effect must change; nothing else at the ports changes. The change is an
ECO on both routed databases, whose sign-off configurations hold the
ports, pins, pin order, outline and clock tree equal to release 1.1's
(the sign-off command's frozen check), so the top's floorplan, pin
placement and clock balancing stand. ``make eco-clear`` writes the views
of the changed base into ``build/clear/base/views`` and those of the
changed 850 MHz bin into ``build/clear/eco850/views``, as ``make views``
does for release 1.1, each Liberty view written from its changed
database.
