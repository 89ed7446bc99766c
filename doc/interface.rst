Interface
=========

The unpacker is the level ``vlu`` with the top module ``vlu``. All ports are
synchronous to ``vclk`` unless the tables say otherwise. A transfer on a
valid/ready pair takes place at a rising edge of ``vclk`` where both are high.
Multi-byte fields are little-endian: byte ``j`` of a 512-bit bus is bits
``8j+7`` to ``8j``.

Ports
-----

Data bytes whose enable is low carry no meaning, and neither does an output
that goes with a valid (address, tag, id, err, reg, data, be) while that valid
is low.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
vclk           in    1     Main clock, enters at the south-west corner
vrst_n         in    1     Reset of the ``vclk`` domain, active low, asynchronous
cfgclk         in    1     Register port clock, asynchronous to ``vclk``
cfgrst_n       in    1     Reset of the ``cfgclk`` domain, active low, asynchronous
scan_en        in    1     Scan shift enable, held low in functional mode
scan_in        in    9     Scan chain inputs, chains 0 to 7 on ``vclk``, chain 8 on ``cfgclk``
scan_out       out   9     Scan chain outputs, low in the RTL until chains are stitched
============== ===== ===== ==========================================================

Load request (west)
~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
vi_req_valid   in    1     A load request is offered
vi_req_ready   out   1     The queue has a free entry and ``vclk`` is out of reset
vi_req_base    in    48    Byte address of element 0, field 0
vi_req_stride  in    32    Signed byte distance between segments (strided loads only)
vi_req_nf      in    3     Number of fields minus one (NF = 1 to 8)
vi_req_eew     in    2     Element width code: 0, 1, 2, 3 for 1, 2, 4, 8 bytes
vi_req_emul    in    2     Register group code: 0, 1, 2, 3 for 1, 2, 4, 8 registers
vi_req_vl      in    10    Vector length in elements, 0 allowed
vi_req_vd      in    5     First destination register
vi_req_strided in    1     1 for a strided segment load, 0 for a unit-stride one
vi_req_id      in    5     Load id, returned with the completion
============== ===== ===== ==========================================================

Completion and credits (west)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
vi_cpl_valid   out   1     One load completes in this cycle (no backpressure)
vi_cpl_id      out   5     Its load id
vi_cpl_err     out   1     Set when the load was refused and wrote nothing
vi_credit      out   1     One queue entry was freed in this cycle
============== ===== ===== ==========================================================

Line request and line fill (east)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
l1_req_valid   out   1     A line request is offered
l1_req_ready   in    1     The L1 accepts it
l1_req_addr    out   48    Line address, bits 5 to 0 zero in every request
l1_req_tag     out   7     Line slot that the fill must carry back
l1_fill_valid  in    1     A line fill is offered
l1_fill_ready  out   1     High from the fourth ``vclk`` edge after ``vrst_n`` rises
l1_fill_data   in    512   The 64 bytes of the line, byte ``j`` at line address + ``j``
l1_fill_tag    in    7     Tag of the request that this fill answers
============== ===== ===== ==========================================================

VRF write ports (north)
~~~~~~~~~~~~~~~~~~~~~~~

Port 0 carries the fields of even index and port 1 those of odd index.

=============== ===== ===== =========================================================
Port            Dir   Width Description
=============== ===== ===== =========================================================
vrf0_wr_valid   out   1     A masked register write on port 0 (no backpressure)
vrf0_wr_reg     out   5     Register number
vrf0_wr_data    out   512   Data, byte ``j`` for register byte ``j``
vrf0_wr_be      out   64    Byte enables, bit ``j`` for byte ``j``
vrf1_wr_valid   out   1     As port 0, for port 1
vrf1_wr_reg     out   5
vrf1_wr_data    out   512
vrf1_wr_be      out   64
=============== ===== ===== =========================================================

Register port (west, ``cfgclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
cfg_req        in    1     Request, held high until ``cfg_ack`` is seen
cfg_we         in    1     1 for a write, held with ``cfg_req``
cfg_addr       in    8     Register address, held with ``cfg_req``
cfg_wdata      in    32    Write data, held with ``cfg_req``
cfg_ack        out   1     Acknowledge, held high until the first ``cfgclk`` edge
                           that sees ``cfg_req`` low
cfg_rdata      out   32    Read data, valid while ``cfg_ack`` is high
============== ===== ===== ==========================================================

Load semantics
--------------

A load request carries NF fields of element width ``w`` bytes, ``vl`` elements
and a register group of EMUL registers for each field. Field ``f`` is written
to the registers ``vd + f*EMUL`` onwards. Element ``e`` of field ``f`` is
taken from memory and written to destination byte ``d = e*w + i`` (``i`` from
0 to ``w-1``) of that field's group, which is register
``vd + f*EMUL + d/64``, byte ``d mod 64``.

The memory address of byte ``i`` of element ``e`` of field ``f`` is

- unit-stride: ``base + (e*NF + f)*w + i``
- strided: ``base + e*stride + f*w + i``, with ``stride`` signed

Addresses wrap modulo 2^48. Bases and strides need not be aligned to the
element or to the line. A load writes exactly the bytes above and no other
register byte.

Vector issue sends only loads with ``vl*w <= EMUL*64``, ``NF*EMUL <= 8`` and
``vd + NF*EMUL <= 32``, and never reuses a load id before its completion. The
unpacker does not check these rules. A unit-stride load therefore covers at
most 512 bytes and nine lines, and a strided load one or two lines for each
element.

Special loads
~~~~~~~~~~~~~

- A load with ``vl = 0`` is accepted, sends no line request, writes nothing,
  returns one credit and one completion with ``vi_cpl_err = 0``.
- A strided load accepted while the strided-load enable is 0 sends no line
  request, writes nothing, returns one credit and one completion with
  ``vi_cpl_err = 1``. This holds for ``vl = 0`` too.

Both take their place in the completion order like any other load.

Protocols
---------

Load request and credits
~~~~~~~~~~~~~~~~~~~~~~~~

``vi_req_ready`` is high when the queue has a free entry. Vector issue may
also count credits: it holds QUEUE_DEPTH credits (4 in this build) after a
``vclk`` reset, spends one on each accepted load and gets one back for each
cycle with ``vi_credit`` high. An entry is freed, and ``vi_credit`` pulsed,
when the address generator has issued the load's last line request, or at
once for a load that has no line. At most one credit is returned in a cycle.

Line requests and fills
~~~~~~~~~~~~~~~~~~~~~~~

Line requests are made in the order in which loads were accepted, and within
a load in line order: a unit-stride load's lines in ascending address order,
a strided load element by element, with the one or two lines of each element
in ascending order. Loads with no line make no request. ``l1_req_valid``
stays high, with address and tag unchanged, until the L1 accepts the
request. The tag is the line slot (0 to 127) that holds the line,
and no tag is reused before its fill has arrived and its line has been read
out of the buffer. The L1 returns exactly one fill for each accepted request,
with the request's tag, in any order and after any delay. A fill for a tag
that is not outstanding is a protocol error of the L1 and its effect is
undefined. ``l1_fill_ready`` is high from the fourth ``vclk`` edge after ``vrst_n``
rises, because every outstanding request has its slot reserved.

The same line may be requested more than once and its fills are independent.

VRF writes
~~~~~~~~~~

Each write port makes at most one masked write in a cycle. For every enabled
byte ``j``, register ``reg`` byte ``j`` takes ``data`` byte ``j``. The VRF
must accept a write in every cycle.

- Writes of one load to one register come in the order of the load's bytes.
- Each port makes the writes of loads in the order in which they were
  accepted. The two ports are not ordered against each other, but where two
  loads write the same register byte, the later load's value is the one left.
- The two ports never write the same register in the same cycle, so the VRF
  needs no priority between them.
- A register may be written more than once by one load (a partial write
  followed by the rest), and the write count is not part of the interface.

Completion
~~~~~~~~~~

Loads complete in the order in which they were accepted, at most one in a
cycle, with ``vi_cpl_id`` set to the load's id. ``vi_cpl_valid`` for a load
never comes before the cycle of the load's last VRF write: it is in that same
cycle or later. Vector issue may therefore read the destination registers from
the cycle after the completion.

Register port
~~~~~~~~~~~~~

The register port uses a four-phase request/acknowledge handshake on
``cfgclk``. The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` held, the unpacker performs the access in the ``vclk`` domain
and raises ``cfg_ack`` with ``cfg_rdata`` (for a read) held, the host drops
``cfg_req``, and the unpacker then drops ``cfg_ack``. A new request may start
in the cycle after ``cfg_ack`` falls. Away from resets, ``cfg_ack`` is first
seen high at the fourth or fifth ``cfgclk`` edge after the edge at which
``cfg_req`` is first seen high, because the request and the acknowledge each
pass a two-flop synchronizer. Away from a ``cfgclk`` reset the access is made
exactly once, and a read samples its register at least two ``cfgclk`` cycles
before ``cfg_ack`` rises. A write returns ``cfg_rdata`` with no meaning.

Registers
---------

Addresses are word addresses on ``cfg_addr``. Unlisted addresses read 0 and
ignore writes. Writes to read-only registers are ignored. Every register is in
the ``vclk`` domain and takes its reset value on a ``vclk`` reset.

======= ================= ==== ======== ============================================
Address Name              Type Reset    Description
======= ================= ==== ======== ============================================
0x00    PARTITION         RW   128      Most line slots one load may hold at once,
                                        bits 7 to 0. A write whose 32-bit value is
                                        0 or more than 128 stores 128
0x01    STRIDED_ENABLE    RW   1        Bit 0 enables strided loads
0x02    LINES_FETCHED     RO   0        Line fills accepted
0x03    LOADS_COMPLETED   RO   0        Completions sent
0x04    VRF_WRITES        RO   0        VRF writes made, both ports (2 in a cycle
                                        with both valid)
0x05    HEAD_WAIT_CYCLES  RO   0        Cycles in which the oldest allocated line
                                        slot waits for its fill. A slot counts
                                        from the cycle after its line request is
                                        first offered to the cycle after its fill
                                        is accepted; a slot without a line never
                                        waits
======= ================= ==== ======== ============================================

The counters are 32 bits and wrap. LINES_FETCHED counts a fill at the
``vclk`` edge after its handshake; LOADS_COMPLETED and VRF_WRITES count at the
edge at which ``vi_cpl_valid`` or ``vrf*_wr_valid`` is sampled high.

A register change affects only loads accepted, and line slots allocated, after
the ``vclk`` edge at which the register is written, which comes before
``cfg_ack`` rises. The strided enable is sampled when a load is accepted, and
the partition when a slot is allocated. A load that holds PARTITION slots
waits, with its next line request, until one of its own lines is read out of
the buffer.

Where requests meet
-------------------

==================================================== ===========================================
Case                                                 Outcome
==================================================== ===========================================
A load and a completion of the same id in one cycle  Cannot occur: the id is reused only after
                                                     its completion
Two loads write the same register byte               The later-accepted load's value is left
Both ports address the same register                 Never in the same cycle
Fill for a slot in the same cycle as the head read   Cannot occur: a slot is read only after
of another slot                                      its fill has been written
Two requests for the same line                       Both are sent, each fill lands in its slot
Register write and a load accepted in one cycle      The load sees the old value
Register read of a counter while it counts           The value before that cycle's count
Write of PARTITION while a load holds slots          The new limit applies from the next
                                                     allocation
==================================================== ===========================================

Resets
------

Each reset is asserted asynchronously and released synchronously in its own
domain. While a domain is in reset, none of its ports offers or accepts a
transfer: ``vi_req_ready``, ``vi_cpl_valid``, ``vi_credit``,
``l1_req_valid``, ``l1_fill_ready`` and both ``vrf*_wr_valid`` are low from
the assertion of ``vrst_n``, and ``cfg_ack`` is low from the assertion of
``cfgrst_n``. ``vi_req_ready`` and ``l1_fill_ready`` have risen by the third
``vclk`` edge after ``vrst_n`` rises, so they are seen high from the fourth,
and a register access is served from the third edge of each clock after its
reset rises.

Either clock may start first, and the two resets may be released in either
order; each reset is held for at least three cycles of its own clock once that
clock runs. The register port makes no access that the host did not request,
whatever state its flip-flops power up in and however late ``cfgclk`` starts.
PARTITION and STRIDED_ENABLE therefore hold their reset values (128 and 1)
until the host writes them.

``vclk`` reset alone
~~~~~~~~~~~~~~~~~~~~

The queue, the load table, the line slots, the tracker and both pipes are
emptied, and every register takes its reset value. No completion or credit is
returned for the loads that were in flight. ``vrst_n`` is also the reset of
the core's ``vclk`` interface logic: in the same reset, vector issue restores
its QUEUE_DEPTH credits and frees all its load ids, and the L1 drops its
outstanding requests and sends no fill for them. The 7-bit tag has no room
for a generation bit, so a fill that arrived after the reset for a request
made before it would land in a reused slot.

A register access that is pending when the ``vclk`` reset comes is held until
the reset ends and then completes. One that had already been acknowledged on
the ``vclk`` side keeps its acknowledge and read data until ``cfg_req``
falls, so ``cfg_ack`` is never cut short and ``cfg_rdata`` never changes under
it. A write that meets a ``vclk`` reset either lands before the reset (and is
then cleared by it) or lands after it.

``cfgclk`` reset alone
~~~~~~~~~~~~~~~~~~~~~~

The register port's handshake is aborted on the ``cfgclk`` side and
``cfg_ack`` falls. The ``vclk`` side sees the request fall and drops its own
acknowledge. No register is corrupted, a write that had already reached the
``vclk`` side stays written, and loads in flight are not affected. A request
made in the first cycle after the reset waits until the ``vclk`` side has
dropped the acknowledge of the aborted access, and then completes normally.
A ``cfg_req`` still high when the ``cfgclk`` reset ends starts a new access,
so an access that had reached the ``vclk`` side before the reset is made
again.

Scan
----

``scan_en`` high shifts every chain by one flip-flop a cycle of its clock.
Chains 0 to 7 hold the ``vclk`` flip-flops and chain 8 the ``cfgclk`` ones,
except the flip-flops of the synchronizers and reset synchronizers. The
chain order is set by placement and is given with the hand-off netlist.
The RTL ties ``scan_out`` low, and the chains are stitched in the layout flow.
In the final netlist each ``scan_out`` carries the last flip-flop of its
chain, so with ``scan_en`` low its value has no meaning. Every scan stage
inverts and every chain has an odd length, so once ``scan_en`` has been high
with ``scan_in`` all ones for more cycles of each clock than its longest
chain, every ``scan_out`` reads low, as it does in the RTL.
