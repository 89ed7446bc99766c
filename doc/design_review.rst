Design review
=============

The plan's design review had three reviewers read the requirements, the
plan and the locked limits, each looking for one kind of failure: ordinary
operation, limits and mode changes, and budgets. Each finding below comes
with a failing case, and the plan was fixed before the RTL was written.
A second set of cases was found later by reading the plan and the
requirements; those that held are listed as S1 to S5. The last column names
the testbench run (by its plusargs) or the flow run that covers the case.
Testbench runs are those of the sign-off command's bench check, which runs
them on the RTL in CI on every landing and on the synthesized and final
netlists in every full sign-off run (runs 004, 005, 007, 008 and 011).

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Byte enables passed through the network: NF = 2, 1-byte elements,
       aligned base, vl = 64. Both lines get the same rotate amount and the
       same all-ones mask, so line 1 overwrites elements 0 to 31.
     - high
     - The deinterleave is a gather, and the enables are the field's window
       computed from the descriptor, never routed through the network.
     - ``+test=fields``, ``+test=random``
   * - R2
     - Strided rotate amount from the memory distance: stride 4096, 4-byte
       elements, NF = 1. Every element lands in bytes 0 to 3, and the
       distance does not fit the descriptor.
     - high
     - A strided line's descriptor holds the 6-bit rotate base
       ``(e*NF*w - p) mod 64``.
     - ``+test=strided``
   * - R3
     - Queue entries held until completion tie the line rate to QUEUE_DEPTH:
       back-to-back one-line loads at an L1 latency of 16 reach 0.28 lines a
       cycle with 8 entries, and 4-bit ids cap loads in flight at 16.
     - high
     - An entry is freed and its credit returned when its last line is
       issued. A 32-entry load table, indexed by the 5-bit load id, holds
       what the write side needs until completion.
     - ``+test=back_to_back``; line rate at QUEUE_DEPTH 4 and 12 by
       ``make rate-by-depth``
   * - R4
     - A ``vclk`` reset leaves vector issue without credits and lets stale
       fills land in reused slots.
     - high
     - ``vrst_n`` also resets the core's ``vclk`` interface logic: issue
       restores its credits and frees its ids, and the L1 drops its
       outstanding requests. The interface states it.
     - ``+test=vclk_reset``
   * - R5
     - Ports complete a transfer at the first edge of a reset, because port
       flip-flops reset synchronously.
     - high
     - Every port valid and ready, and ``cfg_ack``, is ANDed with the
       asynchronously asserted synchronizer output of its domain.
     - ``+test=vclk_reset``, ``+test=cfgclk_reset``
   * - R6
     - A ``vclk`` reset cuts the register-port handshake short: ``cfg_ack``
       falls while ``cfg_req`` is high and the read is repeated.
     - medium
     - The ``cfgclk`` side latches the acknowledge and a copy of the read
       data and holds ``cfg_ack`` until ``cfg_req`` falls.
     - ``+test=vclk_reset``, ``+test=cfgclk_reset``
   * - R7
     - Long rotate stages left to M5 to M7, of which only M6 is horizontal:
       about 860 nets across each pipe's midline against about 870 usable
       M6 tracks.
     - high
     - Horizontal runs use M4 and M6, and the M6 straps are kept sparse over
       the pipes.
     - Global-route congestion maps of run 002 (placement) and runs 005
       and 007 (after the tree and repair)
   * - R8
     - A hand-built clock trunk leaves gated branches unbalanced (84 ps of
       skew seen on the kit) and an LVT path from the corner near 350 ps.
     - medium
     - The tree builder works from the corner pin with SLVT buffers and
       gates. A trunk is tried only if that misses.
     - ``scripts/clock_tree.tcl`` after the tree (runs 003 and 005) and
       on the final database (runs 005, 007, 008 and 011)
   * - R9
     - The size estimate ignored placement growth, and QUEUE_DEPTH moves the
       count by about 3% only.
     - medium
     - The estimate is synthesized cells plus placement growth. QUEUE_DEPTH
       follows the area within 4 to 12, and a remaining difference is
       corrected in the planned size, never by adding logic.
     - Synthesized and placed counts in the run table (runs 001 to 008 and 011)

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An element split across two lines: one field, 8-byte elements, base
       0x1004, vl = 16. A window that starts at the first element times the
       element width enables bytes 56 to 63 of ``vd`` for line 0x1040, which
       holds only the last four bytes of element 7, and overwrites good data.
     - high
     - The window starts at ``d0``, which counts the bytes of a split element
       that lie before the line.
     - ``+test=fields`` (bases not aligned to the element),
       ``+test=strided``
   * - S2
     - Completion before the last register write: completion raised at the
       pick in cycle 4 reaches issue three or more cycles before the last
       VRF write.
     - high
     - The interface forbids it. The completion leaves through a delay that
       ends one cycle after the last direct write, and a spilled write is
       never later than that.
     - Every run (bytes must be in place in the completion's cycle)
   * - S3
     - A load with ``vl = 0`` has no line, so its queue entry is never freed
       and later loads hang, or ``vl - 1`` underflows.
     - high
     - Such a load takes one null slot: no request, no write, one credit and
       one completion with ``vi_cpl_err = 0``.
     - ``+test=back_to_back``, ``+test=random``
   * - S4
     - Carry drain breaks the line rate: back-to-back one-field loads of two
       lines with a base 32 bytes into a line take three cycles, and a mixed
       figure hides it.
     - medium
     - Field accumulators write a register only when it is complete or the
       load ends, and a one-entry spill per port takes a second write, so
       loads of one or two fields retire a line a cycle. The rate is printed
       for each field count.
     - ``+test=workload`` (``line_rate_nfN_pct``)
   * - S5
     - A ``vclk`` reset clears the acknowledge and read data after the
       acknowledge has entered the synchronizer, so the ``cfgclk`` side
       copies 0.
     - high
     - The ``vclk`` side's acknowledge and read-data registers are not reset
       and hold until the request falls. No access starts during a ``vclk``
       reset.
     - ``+test=vclk_reset``

Counter clear on write
----------------------

The plan for the counter clear on write, made as a functional ECO on
release 1.1's routed databases, was read against the requirements, the
released RTL, the interface document, the constraints and the ECO
configuration. Three faults were found before the change was made. The
clear is not in the delivered design: its scripts, patches and
configurations stay in ``eco/`` and ``signoff/`` outside the build, and run
at commit 109c276 (README, "Counter clear").

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The clear configurations as variants of the release 1.1 configuration
       keep its design file, which an included file cannot override. The
       rtl check then compares the changed netlist with the frozen RTL and
       fails on the four counters, and the frozen bench writes random words
       to 0x02 to 0x05, so its next counter read fails.
     - high
     - The design path is a variable that each variant sets. The clear
       configurations read ``build/clear/design.json``, which ``make
       clear-src`` writes with the patched RTL, bench and model. The
       interface document states the clear and a row for a clear in the
       cycle of a count.
     - The sign-off runs of ``vlu-base-clear`` and ``vlu-eco850-clear``
       in run 013 (rtl, equiv, bench, coverage and mutants on the patched
       copies); their verdicts are in the README. At that commit the bench
       also ran on the patched copies in CI (``make function-clear``)
   * - C2
     - A gate in front of a counter's clock-gate enable would sit on the
       block's worst setup path at the slow corner (the head-wait counter's
       increment), which the enable meets one gate later with 35 to 47 ps
       of enable setup. An OR there costs 21 to 33 ps, and clock gates are
       outside what the timing ECO may swap.
     - medium
     - The clear is merged into the reset term, so that the increment meets
       no new gate. The slack at the four clock-gate enables is reported
       before and after, at both periods.
     - ``scripts/enable_slack.tcl`` before and after, run 013: at the
       head-wait counter's enable, setup at SS went from +426.5 to
       +376.0 ps at 1219 ps and from +383.5 to +333.0 ps at 1176 ps, the
       worst now on the register port's crossing to the enable
   * - C3
     - "Only the changed nets are routed again" cannot be promised. The
       detailed router may rip up routed neighbours, the ECO route takes up
       an untouched cell's wires after DRT-1231, and that route had never
       run, since both timing rounds were swap-only.
     - low
     - At most 200 nets rerouted is one of the change's own targets, and
       the route runs first on a copy of the base with a small change.
     - Run 012's trial stopped on 242 spacing markers on untouched clock
       wiring. Run 013 holds every untouched net (FIXED) and routes the
       touched ones in a window: the trial rerouted 2 nets, each counter
       clear 32 of 80,067 (``scripts/nets_rerouted.py`` against the
       start's DEF), with 0 router violations

Power-up and hand-off
---------------------

Two faults were found after release 1.1 by working the power-up sequence
and the delivered views through the requirements. Both are mended in
release 1.2, which is a new run of the whole flow from the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The register port's flip-flops power up with the request at 1 and a
       write of 0 to STRIDED_ENABLE in the hold registers. ``vrst_n`` is
       released after three ``vclk`` cycles and ``cfgclk`` starts later.
       The ``vclk`` request synchronizer still carries the 1 when the
       ``vclk`` side leaves its reset, so it writes STRIDED_ENABLE = 0 and
       every strided load is refused until software writes it again.
     - high
     - The request leaves the ``cfgclk`` side ANDed with that side's
       synchronized reset, which asserts at once, so the ``vclk``
       synchronizer has flushed before ``vrst_n``'s synchronizer releases.
     - ``+test=cfgclk_reset``: it first reaches two such power-up states
       from the ports (a write of 0 to STRIDED_ENABLE and of 21 to
       PARTITION), then reads both registers and runs a strided load. On
       release 1.1's RTL it fails with "STRIDED_ENABLE reads 0, expected 1"
       and "PARTITION reads 21, expected 128" (run 014)
   * - P2
     - Each view folder held an unchanged copy of the flow's SDC, which
       takes the period and mode from the environment. Read by integration
       without them, the 850 MHz bin's file gives ``vclk`` 1219 ps in the
       flow's mode, with no case analysis on ``scan_en``.
     - high
     - One SDC a mode is written from each routed database and read back
       in a plain OpenSTA session, which fails the build on a wrong period
       or mode.
     - ``scripts/check_handoff_sdc.tcl`` in ``make views``, run 014. It
       fails on the flow's own SDC and on the 850 MHz file checked against
       1219 ps
