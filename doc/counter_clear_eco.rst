Counter clear ECO
=================

The counter clear makes the four status counters clearable by a
register-port write. It is made as a functional ECO on the two routed
databases of release 1.1, the base at 1219 ps and the 850 MHz bin at
1176 ps, after netlist freeze and without implementing the block again.

The clear is not in the delivered design, and its interface is not in the
interface document. Its scripts, patches and sign-off configurations
(``eco/clear.mk``, ``eco/clear.tcl``, ``eco/clear/``, ``eco/clear_design.py``,
``eco/trial.tcl``, ``signoff/vlu.base-clear.toml`` and
``signoff/vlu.eco850-clear.toml``) stay in the tree outside the build and
CI, since they patch and change release 1.1's RTL and databases. They run
at commit 109c276, where the Makefile includes ``eco/clear.mk`` and ``make
eco-clear`` builds both changed databases. The sections below describe them
as they run there.

Sources
-------

The change to the RTL, the testbench and the reference model is kept as
patches in ``eco/clear/``. ``make clear-src`` copies ``rtl/``, ``tb/`` and
``model/`` to ``build/clear/src``, applies the patches there and writes
``build/clear/design.json``, the design file that the two sign-off
configurations of release 1.2 read. ``make clear-synth`` synthesizes the
patched RTL with the project's synthesis settings into
``build/clear/synth.v``, the netlist that the equivalence check compares
the changed database with.

In the RTL, the register block decodes the four counter addresses with its
existing write strobe. In each counter the clear is merged into the reset
term, so that one signal (reset or clear) opens the counter's clock gate
and clears the count. The increment, which is on the block's worst setup
path at the slow corner (the head-wait counter), meets no new gate on its
way to the clock gate's enable or to the flip-flops.

Netlist change
--------------

``eco/clear.tcl`` runs on a copy of each final database with its SPEF. It
finds every object by query:

- The ``vclk`` domain's synchronized reset: the nets reached from the reset
  synchronizer's last flip-flop through buffers and inverters, each with its
  polarity.
- Each counter's own cone: the cells whose every load is one of the
  counter's 32 flip-flops (their D pins), its clock gate's enable, or
  another cell of the cone. The cone's input pins on the synchronized reset
  are the counter's reset-side pins (33 in each counter on the placed
  database: the enable gate and one gate in front of each flip-flop).
- The register port's hold registers (address and write enable) and the
  access strobe, which is the read gate's enable.

It then adds the decode and the reset-or-clear gates:

============================ =============== =====================================================
Cell                         Count           Function
============================ =============== =====================================================
``clear_address_high``       1 (AND5x1)      Address bits 7 to 3 are zero
``clear_write``              1 (NAND3x1)     Low for a write access to an address from 0x00 to 0x07
``clear_*_inverter``         up to 4 (INVx1) The true value of a hold register, whose scan
                                             flip-flop gives QN only
``clear_<counter>_decode``   4 (OR4x1)       Low when the write is to this counter's address
``clear_<counter>_zero_n``   4 (AND2x4)      Reset or clear, low when active, to the counter's
                                             reset-side pins
``clear_<counter>_zero``     where needed    The same, high when active, for a pin that took the
                             (NAND2x2)       inverted reset
============================ =============== =====================================================

A reset net that would lose every load is an error, since its driver would
be left unread. Every other failure of a query (a name that matches no
cell or more than one, a counter without 32 flip-flops, a flip-flop that
takes the reset straight) also stops the script.

Place and route
---------------

Each new cell takes the run of abutting fill cells nearest the middle of
its loads, in the row whose orientation it takes. The fill under it is
taken out, and no placed cell moves. Loads are placed before their drivers,
so that each decode cell goes next to its reset gate. The rest of a filler
that a cell covers in part is filled again after the route.

The routing routines are those of the timing ECO (``eco/route.tcl``, shared
with ``eco/round.tcl``), and ``eco/run.sh`` runs their sessions in turn:

1. The ECO script opens the incremental global route before its edits. At
   the end, the nets whose pins changed and the nets of new cells lose
   their wires, the global route ends, and the database is handed over as
   a DEF with the guides, the touched nets' names, the LEFs it was built
   from, its fill cells and a snapshot of every cell and net.
2. ``eco/held_def.py`` changes the wiring status of every other routed net
   from ROUTED to FIXED in that DEF, and keeps the touched nets' guides
   only.
3. ``eco/held_route.tcl``, in a session of its own from the LEFs and that
   DEF, runs the detailed route, which routes the touched nets and neither
   rips up nor rewrites a FIXED net. Antennas are repaired with jumpers,
   any router violation left stops the run, and fill goes back on the free
   sites with its supply pins connected.
4. The held nets get the status ROUTED again, the DEF is read into a
   database, and ``eco/finish.tcl`` writes the final database, DEF,
   netlist and SPEF with the change table, as the timing round does; make
   then streams the GDS and writes the views.

A route that stops on DRT-1231 at a pin that the change did not touch
releases that cell's nets too, and runs again from step 2.

The route of run 012 ran in the ECO's own session on the database as read,
with every net routable. It ran over the whole block for 40 minutes and
left 242 Metal Spacing markers between clock nets with the tree's
non-default rule and the supply rails, none on the trial's nets, so the
router had taken the untouched clock wiring as its own to check and
repair. Holding every untouched net as FIXED keeps the router off them, and
leaves their wiring as it was, which the nets-rerouted count checks
against the start's DEF.

Status
------

Run 013 applied the change to both databases (``make eco-clear``):

================================ ======================== ========================
Figure (flow's own timing)       Base, 1219 ps            850 MHz bin, 1176 ps
================================ ======================== ========================
Cells added, moved, resized      15, 0, 0                 15, 0, 0
Fill cells taken out             61                       61
Nets routed again                32 of 80,067             32 of 80,067
Router passes, violations left   19, 0                    19, 0
Setup at SS, before and after    +23.8, +23.8 ps          +6.6, +6.7 ps
Hold at FF, before and after     +4.2, +4.1 ps            +4.2, +4.1 ps
================================ ======================== ========================

The route's window was (-7.4, -0.3) to (146.2, 55.6) um for both, 130,536
of 577,170 cells and 16,709 held nets; it took 25 minutes with the two
routes side by side, at 12.8 GB peak each. The trial on a copy of the base
(one buffer) routed its 2 nets in 56 seconds. The slack at the four clock
gates' enables before and after is in ``build/clear/*/enable_slack.rpt``
and in the run record. The sign-off run of ``vlu-base-clear`` failed on
one M2 short between a held clock net and a rerouted reset net
(``net9908``) that the window's router did not report; the change is not
signed off (run 013).
