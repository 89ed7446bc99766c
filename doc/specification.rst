Gingerbread-VLU specification
=============================

The vector load unpacker (VLU) takes segment and strided vector loads from
vector issue, fetches the 64-byte lines that they cover from the L1 data
cache, and writes the fields of each element into the vector register file
(VRF) as masked 512-bit register writes. There is one unpacker for each big
core. It is hardened flat as the level ``vlu`` on ASAP7, at 1219 ps (820 MHz)
for the base and 1176 ps (850 MHz) after the timing ECO. The ports, the
register map and what each reset does are given in the interface document
(*Interface*), which this specification does not repeat.

Clocks, resets and modes
------------------------

========= ====== ============================================================
Name      Kind   Value
========= ====== ============================================================
vclk      clock  1219 ps base, 1176 ps after the ECO; enters at the south-west corner
cfgclk    clock  5.0 ns, asynchronous to ``vclk``, register port only
vrst_n    reset  active low, ``vclk`` domain
cfgrst_n  reset  active low, ``cfgclk`` domain
func      mode   both clocks at speed, ``scan_en`` held low
shift     mode   ``vclk`` at 10 ns on the ``vclk`` pin, ``cfgclk`` at 5 ns, ``scan_en`` held high
========= ====== ============================================================

Each reset enters a two-stage reset synchronizer (``vlu_reset_sync``) that
asserts asynchronously and releases on the second edge. Every other flip-flop
takes the synchronized reset synchronously, so that it can be a scan
flip-flop (no ASAP7 scan flip-flop has an asynchronous reset). Port valids and
readies are ANDed with the synchronizer output, which falls as soon as the
reset is asserted, so no transfer completes in the first edge of a reset.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Contents
   * - Top
     - ``vlu``
     - Port slices, fill register, unit wiring, scan ports
   * - Instruction queue
     - ``vlu_queue``
     - QUEUE_DEPTH entries (4) of load parameters and their per-load constants
   * - Address generator
     - ``vlu_addr_gen``
     - One line a cycle: slot, descriptor, request
   * - Line request slice
     - ``vlu_request_slice``
     - Two-entry register slice on ``l1_req_*``
   * - Load table
     - ``vlu_load_table``
     - 32 entries indexed by load id
   * - Line buffer
     - ``vlu_line_buffer``
     - Eight ``fakeregfile_128x64``, slice ``k`` holds bytes ``8k`` to ``8k+7`` of every slot
   * - Descriptor buffer
     - ``vlu_descriptor_buffer``
     - Four ``fakeregfile_32x46``, macro ``m`` holds slots ``32m`` to ``32m+31``
   * - Line tracker
     - ``vlu_tracker``
     - Slot states, head read, field pick, spill model, completion
   * - Unpack pipe (two)
     - ``vlu_unpack_pipe``, ``vlu_byte_rotator``, ``vlu_field_gather``
     - Rotator, gather, field accumulators, output register and spill
   * - Registers
     - ``vlu_registers``, ``vlu_counter``
     - ``vclk`` register file and status counters
   * - Register port
     - ``vlu_register_port``
     - ``cfgclk`` handshake
   * - Wrappers
     - ``vlu_sram_128x64``, ``vlu_sram_32x46``, ``vlu_clock_gate``, ``vlu_sync``, ``vlu_reset_sync``
     - Macro wrappers, clock gate (ICG with its test enable on ``scan_en``), two-flop synchronizer, reset synchronizer

Pipeline
--------

Cycle numbers count from the cycle in which a fill is accepted at the east
edge. Each stage ends in a register.

===== ============= ===========================================================
Cycle Stage         Work
===== ============= ===========================================================
0     port          Fill handshake at the east edge
1     fill          Fill register; buffer write at slot = tag; slot marked filled
2     head          Head slot chosen; line and descriptor read addresses driven
3     read          Macro read (218 ps clock to output, typical view); line,
                    descriptor and load table entry registered
4     pick          Two fields picked, rotate amounts, windows and selects
                    registered into both pipes
5     rotate        Byte rotator
6     gather        Field gather and byte-enable windows
7     merge         Accumulator merge; writes into the output register or spill
8     port          VRF write valid at the north edge
===== ============= ===========================================================

A fill with no other traffic thus reaches its first register write in 8
cycles, one inside the limit of 9. The spare cycle is kept for a stage that
placement may call for.

Line slots and descriptors
--------------------------

The 128 line slots are allocated in order by the address generator and read
out in order by the tracker. The L1 tag is the slot number. Fills may return
in any order and wait in the buffer until the head slot is filled. A slot is
free again once its line and descriptor have been read into the read
register. Free slots are counted, never searched.

The address generator allocates a slot when one is free, the load at the
queue head holds fewer slots than PARTITION, and (for a line with data) the
request slice can take a request. It writes the slot's descriptor, hands the
line address and tag to the request slice, and in the same cycle frees the
queue entry if this was the load's last line. A load with no line (``vl =
0``, or a strided load refused by the strided enable) takes one slot with the
``null`` flag, which is marked filled at once and sends no request. Its
descriptor write happens in the same edge as its filled mark.

The descriptor gives the line's place in the load as two positions, ``lo``
and ``hi``, that bound the load bytes held by the line. A position is a pair
``(e, s)``: element ``e`` and byte ``s`` within the element's segment of
``NF*w`` bytes, with ``0 <= s < NF*w``.

====== ======= ==============================================================
Bits   Name    Meaning
====== ======= ==============================================================
4:0    id      Load id, which is the load table index
10:5   base    Rotate base ``B``
20:11  e_lo    Element of the line's first load byte
26:21  s_lo    Its byte within the segment
36:27  e_hi    Element just past the line's last load byte
42:37  s_hi    Its byte within the segment
43     last    Last line of the load
44     null    Load with no line
45     --      Written 0, not read
====== ======= ==============================================================

For a unit-stride load with ``off = base mod 64`` and ``T = vl*NF*w``, line
``k`` of ``ceil((off + T)/64)`` has the address ``base - off + 64k`` and holds
the load bytes from ``lo = max(64k - off, 0)`` to ``hi = min(64k + 64 - off,
T)``, each converted to ``(e, s)`` by division by ``NF*w``. Its rotate base is
``B = (-off) mod 64``. The quotient and remainder of 64 by ``NF*w``, and the
first line's ``hi`` position, are computed when the load enters the queue, so
that each later line only adds them.

For a strided load, element ``e`` has its segment at ``a = base + e*stride``
with ``p = a mod 64``. When ``p + NF*w <= 64`` the segment takes one line with
``lo = (e, 0)`` and ``hi = (e+1, 0)``. Otherwise it takes two: the first with
``lo = (e, 0)`` and ``hi = (e, 64-p)``, and the next line with ``lo = (e,
64-p)`` and ``hi = (e+1, 0)``. Both have ``B = (e*NF*w - p) mod 64``. The
address generator walks elements in order and adds the stride each time, so
a strided line holds one segment or part of one.

Field windows
-------------

For field ``f`` of a line, the destination bytes that the line holds form
one contiguous range ``[d0, d1)`` of the field's register group, where

.. code-block:: text

   d(e, s) = e*w + min(max(s - f*w, 0), w)
   d0 = d(e_lo, s_lo)        d1 = d(e_hi, s_hi)

The range is at most 64 bytes long and may be empty. The line is rotated by
``R = (f*w - B) mod 64`` bytes, so that rotated byte ``k`` is line byte ``(k
+ R) mod 64``, and then gathered by the fixed pattern for ``(NF, w)``: output
byte ``m*w + i`` takes rotated byte ``(m*NF*w + i) mod 64``. After the gather,
destination byte ``d`` of the range sits on lane ``d mod 64``. The byte
enables are never passed through the network. They are the lanes of ``[d0,
d1)``, split at the register boundary: lanes of register ``d0/64`` and, if
the range crosses it, lanes of the next register. This holds for bases and
strides that are not aligned to the element, because ``d0`` counts the bytes
of a split element that lie before the line.

Field accumulators and writes
-----------------------------

Each pipe keeps one accumulator (512 data and 64 enable bits) for each of its
four fields. It holds the bytes of the field's current register that have
arrived but not been written, which are always bytes ``64*(d0/64)`` to
``d0 - 1``. A register is written once it is complete, and at the load's
last line whatever remains is written out. With ``r0 = d0/64``:

- if the range crosses into register ``r0+1``, register ``r0`` is written
  with the accumulator and the range's low lanes, and the high lanes become
  the accumulator;
- else, if ``d1`` is a non-zero multiple of 64 and the range is not empty,
  register ``d1/64 - 1`` is written with the accumulator and the range, and
  the accumulator empties;
- else the range joins the accumulator;
- then, on the last line, if ``d1`` is not a multiple of 64, register
  ``d1/64`` is written with the accumulator, which empties.

The register number is ``vd + f*EMUL`` plus the register index. A pick thus
makes zero, one or two writes on its port. The first goes to the output
register and the second to a one-entry spill register, which goes out in the
next cycle ahead of any newer write. When the spill is full, the next pick's
first write goes to the spill and the spill's content to the output, so each
port keeps its writes in order and delays a write by at most one cycle.

The tracker models the two spill registers and holds the pick for one cycle
when either

- a pipe whose spill will be full would make two writes, or
- one pipe's spill will be full, the other pipe's will not, and that other
  pipe's first write would go to the register held in the full spill.

The second rule keeps the two ports from writing one register in one cycle.
For loads of one or two fields the first rule never triggers. A two-write
pick needs a range that crosses a register boundary on the load's last line,
which only a unit-stride load of several lines whose field bytes are not
register-aligned has, and the first line of such a load completes no
register on that pipe, so the spill has drained before its last line. (The
first line of an aligned load can complete register 0, but such a load never
makes a two-write pick.) The reference model checks this claim. The second
triggers only when consecutive loads write the same register. Such loads
therefore retire one line a cycle.

Tracker
-------

The tracker keeps a filled bit for each slot. The head slot is read when its
filled bit is set and the read register or its skid register will be free
when the data arrives, since the macro output is not assumed to hold. The
pick stage works on one line for ``ceil(NF/2)`` cycles: in cycle ``c`` pipe 0
takes field ``2c`` and pipe 1 field ``2c+1``, if that field exists. A null
line takes one pick cycle and drives no pipe.

The pick loop runs from the field counter through the last-cycle compare, the
spill model and the hold rule back to the counter, in one cycle. Its
registered rotate amounts and gather selects fan out to 512-bit networks, so
they are replicated for each pipe and each 128-bit quarter of it.

The last pick of a load's last line sends a completion (id and error) down a
five-stage delay, so that ``vi_cpl_valid`` is raised one cycle after the
load's last direct write could leave the output register. This is never
before the last write, which a spill delays by at most that one cycle.

Register port crossing
----------------------

The ``cfgclk`` side latches ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` into
hold registers and raises its internal request, which reaches the ``vclk``
side through a two-flop synchronizer. Out of reset, the ``vclk`` side
performs the access from the hold registers, loads its read-data register
and raises its acknowledge. Both stay as they are until the synchronized
request falls, and neither is reset by ``vrst_n``, so a ``vclk`` reset cannot
change read data that the ``cfgclk`` side is about to copy. The
acknowledge returns through a two-flop synchronizer. On its rise the
``cfgclk`` side copies the read data, drops its request and raises
``cfg_ack``, which is held until the first ``cfgclk`` edge that sees
``cfg_req`` low. A new access starts only once the synchronized acknowledge
is low. The synchronizers of both directions are not reset, so that a reset
on one side never shows an acknowledge that the other side has not yet
withdrawn.

The request leaves the ``cfgclk`` side ANDed with that side's synchronized
reset, which falls as soon as ``cfgrst_n`` is asserted. The register port's
flip-flops can power up holding a request and a write in the hold registers,
and the ``cfgclk`` side clears them only at its own clock edges inside its
reset. With the AND, the ``vclk`` synchronizer sees no request from the
moment ``cfgrst_n`` is asserted, and it has flushed within two ``vclk`` edges,
while ``vrst_n`` is still held (at least three cycles) and before its own
synchronizer releases the ``vclk`` side. The ``vclk`` side therefore never
acts on a request that the ``cfgclk`` side did not make, for either release
order and however late ``cfgclk`` starts.

The crossings are bounded by ``set_max_delay`` of 1.0 ns with the hold check
removed, since the hold registers and read data are stable for two cycles of
the receiving clock before they are used.

Status counters
---------------

Each status counter is a 32-bit ``vlu_counter`` behind its own clock gate,
which opens in a cycle with a count and in reset.

Throughput and latency
----------------------

One line is accepted a cycle. A line takes ``ceil(NF/2)`` pick cycles, so
loads of one or two fields retire a line a cycle and NF fields take
``ceil(NF/2)`` cycles a line, whatever QUEUE_DEPTH is, because a queue entry
is freed when its last line is issued. The testbench's workload run mixes
unit-stride loads of every NF and element width at aligned and unaligned
bases, and strided loads, with the L1 always ready at a fixed latency of 16
cycles, and prints ``FIGURE line_rate_pct X``: 100 times the sum of
``ceil(NF/2)`` over the retired lines, divided by the cycles from the first
accepted fill to the last VRF write. The limit is at least 99, which one
line a cycle meets while the fill-to-write latency alone keeps the figure
under 100.

The same run then measures short unaligned loads of each NF, about 240 pick
cycles each (``FIGURE line_rate_nfN_pct X``), and the back-to-back run
measures one-line loads (``FIGURE back_to_back_rate_pct X``). These count the
cycles from the phase's first VRF write to its last, so that the
fill-to-write latency is left out and one line a cycle gives 100, and they
are held to the same limit. They can exceed 100, since a line that holds
only part of a segment may need fewer than ``ceil(NF/2)`` picks. The latency
run prints ``FIGURE fill_to_write_cycles X`` for an idle block, with a limit
of at most 9.

Reference model
---------------

``model/vlu_model.py`` computes, for a list of loads and a memory image, the
register file after every load, the line requests in order, the descriptors
and the write sequence on each port under the rules above. It is the
reference for the windows, the accumulator writes and the hold rule.

Size
----

The plan estimated about 11,800 flip-flops and 43,000 synthesized cells, for
roughly 50,000 standard-cell instances as placed. The first synthesis of the
full RTL gave 76,495 cells and 15,031 flip-flops at QUEUE_DEPTH 8 (run 001).
The two unpack pipes hold about 45,000 of these cells, since each pipe's
rotator, 32-pattern gather, four 576-bit accumulators and spill come to
about 22,000 cells, against the plan's 30,000 to 35,000 for both networks,
the queue and the tracker together. The extra flip-flops are the window masks
carried with the data, the spill registers, and the tracker's line and skid
registers.

QUEUE_DEPTH is 4, the smallest depth that the requirements accept and the
one nearest the planned count. It removes 1,930 cells (2.5%). The corrected
planned size is therefore 74,600 synthesized cells, 14,400 of them
flip-flops. Function was neither cut nor padded to reach a count, and the
line rate holds at QUEUE_DEPTH 4 and 12. The specification's figure of
100,000 cells is a ceiling on the synthesized cells, which this size keeps
under. Placement, the clock tree and hold repair add cells to the
synthesized netlist, and the placed count of each run stands in the run
records.

RTL freeze
----------

The RTL is frozen at commit fcd888f (``rtl/`` and the macro and clock gate
models in ``sim/``). The first full pass to GDS was built from it, and the
outline is fixed with it at the size that the floorplan derived from that
synthesis at 46% starting utilization.

================ ==========================
Figure           Value
================ ==========================
Die              222.048 x 138.780 um
Die area         30,815.8 um2
Core             217.728 x 134.460 um
Core area        29,275.7 um2
================ ==========================

After the freeze, an RTL change needs a reason from a report, a review or a
failing test, and is recorded with that reason in the run records. The one
change since is the register port's request gate of release 1.2 (commit
48c28a3, run 014), for a write made at power-up with no host access, which
the ``cfgclk_reset`` bench run shows on the frozen RTL. The outline and the
pins are unchanged.

Floorplan
---------

The outline is 1.6:1 with its long side north. Utilization is the area of the
synthesized cells, with scan flip-flops, plus the macros, over the core area,
and starts at 46%.

============================ ======================================================
Region                       Contents
============================ ======================================================
South edge, centre           Macro row flush with the core edge: line buffer slices
                             0 to 3 under pipe 0, descriptor macros in the middle,
                             slices 4 to 7 under pipe 1
Above the macro row          Read registers; tracker above the descriptor macros
West and south-west          Queue, address generator, register port, synchronizers
East                         Fill register and request slice along the east edge
North-west half              Pipe 0, under the ``vrf0`` pins
North-east half              Pipe 1, under the ``vrf1`` pins
============================ ======================================================

The VRF pins sit in byte order along the north edge on M5 and M7, port 0 on
the west half and port 1 on the east half. The fill pins take the southern
part of the east edge and the request pins its northern part, on M4 and M6.
The load request, completion and register port pins are on the west edge,
``vclk`` at the south-west corner and ``vrst_n`` on the south edge near it.
Every macro keeps its kit orientation (R0), so its pins face west, and each
has a channel of at least 6 um on its west side for its read registers. No
two pin edges share a channel. The rotate and gather networks of the two pipes
meet in the middle of the block, so their regions get a placement density
cap. Their long rotate stages run across the byte slices on horizontal
tracks, which are M2, M4 and M6, so the M6 straps are kept sparse over the
pipes.

Power and clock
---------------

M1 and M2 carry the rails, M5 and M6 the lower straps, and M8 and M9 the
upper straps, with the block's supply pins on M9. M7 is left to signals and
clock. The macros' M4 rails are strapped from M5 across each macro. Strap
pitches are set to hold the static drop under 2.5% per rail with the line
buffer macros at 2.5 mW and the descriptor macros at 1 mW.

The clock tree is built by the tree builder from the corner pin, so that
gated and free branches are balanced, with clock wires estimated on M5 and M6
and the macros' clock pins hung on the register tree. Clock buffers and clock
gates are SLVT, because an LVT tree across the diagonal is estimated at 340 to
360 ps against the 350 ps insertion limit. Skew must stay under 80 ps.

Timing plan
-----------

Setup is timed at SS with 35 ps of uncertainty and 5% OCV, and hold at SS and
FF with 8 ps. The macros have a typical view only, so they carry a 10% derate
and their figures are estimates. LVT is the main flavour and gives the
flip-flops. SLVT, clock tree included, is held to 25% of cells at the base,
so that the ECO keeps room under the 35% limit. Port budgets count from the
mean clock arrival at the port registers.
