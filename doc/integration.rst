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
completion and register port pins on the west edge. The pin order is set by
``flow/pins.tcl`` and is part of the hand-off.

Hand-off views
--------------

The hand-off consists of the routed database, GDS, LEF, Liberty (one file
for each corner, each written in a session with that corner alone), netlist,
SPEF and SDC, for the base at 1219 ps and for the ECO at 1176 ps.
``make views`` writes those of the base into ``build/vlu/views``. The
Liberty views are written without the ports' driving cell, which the top
gives itself. The ECO's views are not built yet. The macros have a typical timing view only, so every timing figure that
rests on them is an estimate.
