Verification
============

The design is verified by one self-checking top-level testbench
(``tb/vlu_tb.sv``), written from the interface document and the
specification rather than from the RTL, and by a reference
model (``model/vlu_model.py``) written from the specification before the
RTL. The sign-off command runs the bench, its coverage and its mutants. The
project's own scripts cover what the command does not.

Testbench
---------

The bench holds models of vector issue (credits, a pool of 32 ids, random
gaps), the L1 (memory content a hash of the address, fixed or random latency,
reordered fills, request backpressure, dropped requests on a ``vclk``
reset), the VRF (32 registers with random initial contents) and a register
host on ``cfgclk``. Every run checks the register file against the
sequential application of the accepted loads, at each completion and in full
at the end, completion order, id and error, that no completion comes before
its load's last write, that no byte outside a load is written, that the two
ports never write one register in one cycle, the line-request protocol and
order, credits, readiness after reset, that no port transfers while its reset
is asserted, register values and counter values, and the register-port
handshake timing.

======================== ===========================================================
Run                      Content
======================== ===========================================================
``+test=fields``         Every NF and element width, loads of several lines, bases
                         aligned to the line, to the element only, and to neither
``+test=strided``        Large, small, zero and negative strides, aligned and not
``+test=back_to_back``   Back-to-back one-line loads at one line a cycle, loads
                         that make the ports meet on one register, loads with
                         ``vl = 0`` alone and between others
``+test=reorder``        Fill reordering and request backpressure
``+test=vclk_reset``     A flush of the scan chains in the reset that starts the
                         run (``scan_en`` high and ``scan_in`` all ones for
                         2,048 ``vclk`` and 256 ``cfgclk`` edges), after which
                         every ``scan_out`` must read low; then ``vclk`` reset
                         in mid-traffic with loads queued, fills outstanding
                         and register accesses in flight, and an access in the
                         first cycle after it
``+test=cfgclk_reset``   Two power-up states reached from the ports (a write to
                         STRIDED_ENABLE or PARTITION requested, the ``vclk`` side
                         in reset, then ``cfgrst_n`` asserted with ``cfgclk``
                         stopped until the ``vclk`` side has left its reset),
                         each followed by reads of both registers and a strided
                         load; then ``cfgclk`` reset alone in mid-traffic and an
                         access in the first cycle after it
``+test=registers``      Every register, PARTITION limits and effect, the strided
                         enable, the counters
``+test=workload``       Sustained mix with the L1 always ready at 16 cycles
                         (``line_rate_pct``), then short unaligned loads of each
                         NF (``line_rate_nfN_pct``, from the first write)
``+test=latency``        Idle block, one fill: ``fill_to_write_cycles``
``+test=random``         Random mixes, seeds 1 to 3
======================== ===========================================================

The twelve runs take under two seconds of simulation together.

The counter clear's patched bench (``eco/clear/bench.patch``) is outside
the build and CI. Its tests and results are in run 013's record, and it runs
at commit 109c276.

Mutants and coverage
--------------------

The sign-off command's mutant check passes: on release 1.2's RTL with the
bench of this commit it caught 30 of its 30 draws over all modules and 18 of
its 20 in control logic (``make function``, run 015). Two mutants survive.
Neither gives an outcome that the interface rules out, so no test was added
for them. An earlier draw's survivor (the register port's request held for
one cycle only) changed only when a counter read is sampled, and is caught by
a check on the age of a counter read, which the bench keeps.

============================================= ===================================================
Survivor                                      Reason no test fails on it
============================================= ===================================================
``vlu_unpack_pipe``: reset of                 It copies ``picked_valid``, which is reset. Every
``rotated_valid`` lost (survivor 94)          reset gives at least two edges with the internal
                                              reset low, and the next stage is reset during the
                                              one edge where the two versions differ
``vlu_descriptor_buffer``: enable of          The descriptor output is used only in the cycle
``read_macro`` stuck at 1 (survivor 109)      after a read, and both versions then select the
                                              macro of that read
============================================= ===================================================

Mutant 26 (``gathered_write_first`` stuck at 1 in ``u_pipe1``, so that port
1 writes each pick's bytes at once instead of keeping them for the
register's one write) is caught in this draw by the ``vclk_reset`` run,
which fails at ``both ports write register 18``. No directed test aims at
it: the run reaches that case because the scan flush at its start moves the
run's random stream, and another stream that does not reach it would leave the
mutant a survivor again.

A one-line fault given by hand, ``assign scan_out = 9'd1`` in place of
``9'd0`` in ``rtl/vlu.sv``, fails the ``vclk_reset`` run (``scan_out reads
000000001 after a flush of ones, expected all low``); the bench passes on
the RTL as it stands (run 015).

Line and branch coverage over the twelve runs is 100% (443 lines, 183
branches).

Notes of the sign-off command
-----------------------------

A passing check of the sign-off command may print notes that say what it
left out or estimated. These are the notes of the base's sign-off run at
commit cafb9fa on run 013's build (``SIGNOFF PASS vlu-base``), with what
each leaves open and what of the project's stands in. The clear
configurations print the same notes (run 013).

.. list-table::
   :header-rows: 1
   :widths: 12 30 30

   * - Check
     - Note
     - What it leaves open, and what stands in
   * - rtl
     - Not a full proof: 20 of 46,236 compare points rest on 20,000
       random cycles (``u_queue.entries`` bits 27 to 35, 174 to 182 and
       321 to 329 in part, ``head_hi_element[9:7]``,
       ``head_remainder[1]`` and ``[5]``)
     - The 20 points are the queue's ``hi_element`` and ``remainder``
       fields in its three storage entries and at the head. Both are read
       from the 1,024-entry table of quotient and remainder by the field
       count (``division`` in ``rtl/vlu_queue.sv``), shifted by the
       element width. The RTL gives that table as constants and the
       netlist as minimized logic with no structure in common, and the
       check's SAT passes stop at their conflict limit of 3,000 (the
       command line in ``rtl/abc.log``). A difference there that 20,000
       random cycles do not reach is open. The bench passes on the
       synthesized and the final netlist (gatesim), and the equiv check
       proves the final netlist equal to the synthesized one, so what is
       open is synthesis of that table, not the layout. No own proof of
       the table was run.
   * - rtl
     - Compared only with ``scan_en`` = 0; outputs not compared:
       ``scan_out[0]`` to ``[8]``
     - Scan is inserted after synthesis, so the RTL has no chains. The
       chains are shifted by ``scripts/scan_shift.sh`` on each final
       netlist. The bench's ``vclk_reset`` run starts with a flush of
       ones through every chain and then needs every ``scan_out`` low,
       which holds for the RTL's tie-off and for the stitched chains. In
       run 015 that run passed on the RTL and, in Verilator, on the
       placed netlist (chains stitched, port nets named as in the fix
       stage), from zeros and from one random start.
   * - coverage
     - 2 points in constant functions, or in code that constants switch
       off, are not counted
     - Nothing: those points cannot toggle in this configuration.
   * - mutants
     - Survivors 109 and 94 (control)
     - Listed with their reasons under "Mutants and coverage".
   * - structure
     - Constant outputs that are listed: 6
     - The tied outputs listed in the configuration; none else.
   * - crossings
     - An input timed against a clock in the SDC is taken as synchronous
       unless a crossing names it; mode shift only shifts scan chains and
       was not searched
     - A crossing that exists only in shift mode. Each chain is of one
       clock domain (eight on ``vclk``, one on ``cfgclk``), so no chain
       crosses domains; ``scripts/scan_shift.sh`` shifts each domain's
       chains with only that clock running.
   * - crossings
     - Structure only: Gray coding, pulse widths and the data's stability
       are left to the bench
     - The bench's register-port and reset runs, and the four-state
       simulation (``make xcheck``).
   * - routing
     - Nets with a non-default rule were held to the LEF's spacing, not to
       that rule's
     - Whether the clock nets keep the tree's double spacing. In run 012 a
       detailed route that read the routed block with every net routable
       reported 242 Metal Spacing markers between such clock nets and the
       supply rails on M1 and M2, which the LEF's spacing passes. Whether
       these are breaks of the non-default rule in the released layout was
       not settled; no own check of the rule was run.
   * - drc
     - 55,558 markers lie in 15 rules that stock blocks break too, and are
       not judged; the deck ran on 65 of the die's 322 windows
     - Markers of the unjudged rules, and any marker in the 257 windows
       that were not drawn. No run with other seeds was made.
   * - lvs
     - The kit has no LVS deck: the GDS's metal and vias were traced to
       the cells' pins, and no device was extracted
     - Device-level LVS. Nothing of the project's stands in.
   * - macros
     - Black boxes with no layout, taken as their LEF pins:
       ``fakeregfile_128x64``, ``fakeregfile_32x46``
     - The macros' inside; they are the kit's stand-ins for SRAMs.
   * - slack, corners
     - One set of RC rules serves the slow and the fast corner; paths that
       touch the macros are estimates, since their timing views are
       typical only
     - Interconnect spread between corners: the kit ships one extraction
       rule file. The macros' corner spread. Neither has an own check.
   * - electrical
     - Neither Liberty nor the SDC limits fanout
     - Fanout is capped at 32 in the flow alone (``flow/open.tcl``).
   * - constrained
     - ``cfgrst_n`` and ``vrst_n`` are timed by ``set_max_delay`` alone,
       with no port budget
     - The resets are asynchronous at the port and synchronized inside;
       the integration notes give the top's obligation.
   * - power
     - Activity comes from a run without cell delays, so glitch power is
       left out; the macros' power is only what their Liberty and the
       configuration state
     - Glitch power and the macros' real power: the power figure is low by
       both. No own estimate was made.
   * - ir
     - Static, with ideal supplies over the 120 M9 pin shapes of each rail
     - The top's grid and bumps, and dynamic drop. The integration notes
       give the block's share.

Own checks
----------

Each was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Bad input that failed it
   * - ``make model``
     - Model against the byte-level load semantics and the specification's claims
     - Four deliberate model bugs (rotate sign, strided base, last-line write, second hold rule)
   * - ``make xcheck``
     - No control output unknown after reset (Icarus, four states)
     - ``+skip_reset`` (resets never asserted)
   * - ``make rate-by-depth``
     - Line rate at QUEUE_DEPTH 4 and 12
     - Depth 3 (73.9% back-to-back), a missing tool, a missing figure
   * - ``scripts/check_floorplan.py``
     - Utilization, channels, pin sides, macro orientation, chains, routing layers
     - A rotated macro, a moved pin, a cut chain, a disconnected supply pin, a stretched die, wrong settings, a stale scan output net, a die other than the frozen outline
   * - ``scripts/clock_tree.tcl``
     - Insertion delay and skew from the corner at every corner
     - The first, untuned tree (447 ps, 118 ps)
   * - ``scripts/slvt_share.py``
     - SLVT share of the standard cells, at most 35%
     - A limit of 1% on a routed database with 1.57%
   * - ``scripts/placed_count.tcl``
     - Placed instances without taps, endcaps and fill, within 10% of the plan
     - The original plan of 50,000 against 84,029 placed (+68%)
   * - ``scripts/scan_shift.sh``
     - A shift through every chain of a netlist, each chain's length
     - A copy with one scan input cut
   * - ``scripts/check_pin_order.py``
     - The pin order that the pin stage writes and the abstract's pins, each
       edge against ``constraints/vlu_pin_order.csv``
     - A copy of the committed order with two pins swapped
   * - ``scripts/eco_frozen.py``
     - Macro places and orientations, the power grid's shapes, and added and
       moved instances (at most 4%) of the ECO's database against the base's
     - A moved macro, a deleted grid via, 5% of the cells moved
   * - ``eco/held_def.py``
     - The ECO route's window holds every touched net and its guides, and
       the splice finds every touched net routed with its connections
     - A touched net that the DEF does not hold; a splice from an unrouted
       DEF (run 013, on the gcd example)
   * - ``scripts/check_handoff_sdc.tcl``
     - Each hand-off SDC, read in a plain OpenSTA session on the final
       netlist with no environment variable, gives ``vclk`` its bin's
       period (10 ns in shift) and holds ``scan_en`` at its mode's value
     - The flow's own ``constraints/vlu.sdc`` (1219 ps, ``scan_en``
       free) and an 850 MHz file checked against 1219 ps (run 014)
   * - ``eco/clear.tcl``, new nets (counter clear, at 109c276)
     - No new net takes a cell's name, which the SPEF reader would take as
       that cell's pin
     - A net named as a flip-flop of the gcd example (run 013)
   * - ``scripts/nets_rerouted.py`` (counter clear, at 109c276)
     - Nets whose wiring differs between two DEFs, at most a limit
     - The base's clear (32 nets) against a limit of 5 (run 013)
   * - ``scripts/enable_slack.tcl`` (counter clear, at 109c276)
     - Setup and hold at the four counters' clock-gate enables, at both
       periods
     - A missing SPEF; no bad design was tried
   * - ``scripts/hold_buffers.tcl``
     - Hold cells by the class of endpoint that they serve (a record, no limit)
     - The placed database, which has no hold cells, and a copy with one
       hold cell cut from its load

``scripts/scan_shift.sh`` shifts a random pattern through every chain of a
database's netlist in Icarus, ``vclk`` chains with only ``vclk`` running and
the ``cfgclk`` chain with only ``cfgclk``, and checks each chain's length
against the netlist's scan flip-flop count. On the placed database of run 002
it gave ``SCAN PASS chain lengths 1795 1795 1795 1795 1795 1795 1795 1795
75``, and it failed on a copy with one scan input cut (chain 1 returned no
pattern, 12,640 of 14,435 flip-flops in chains).

On the final databases of runs 005, 007, 008 and 011 it gave the same chain
lengths. It also
failed on the routed netlist of run 004, whose scan outputs were still
driven by tie cells as well as by their chains, and passed on that
netlist once the tie cells were deleted. The sign-off command's gate-level
simulations of every bench run pass on the synthesized and the final
netlist of run 005, from three random starts and from all ones.
