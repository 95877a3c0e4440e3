Trigger engine interface
========================

The trigger engine watches the merged header stream of a PCIe Gen2 x1 link. It pairs every
completion with its non-posted request in a tag table, judges each header and each timeout
against up to 16 trigger conditions, runs the conditions through a four-level sequencer, and
drives four trigger outputs and a summary FIFO for the capture controller. This document
specifies what you see at the ports and in the registers. It is written so that a testbench
or a software emulation of a trace can be built from it alone.

The block is built with ``NUM_CONDITIONS`` = 16. The parameter accepts 8 to 16, and every
rule below holds for any value in that range.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 80 MHz (12.5 ns).
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low. Asserts asynchronously, releases synchronously inside.
   * - ``hdr_valid``
     - in
     - core_clk
     - A header is presented in this cycle. There is no backpressure.
   * - ``hdr_data[127:0]``
     - in
     - core_clk
     - TLP header, DW0 in bits 127:96, DW1 in 95:64, DW2 in 63:32, DW3 in 31:0.
   * - ``hdr_timestamp[31:0]``
     - in
     - core_clk
     - Arrival time of the header, in the front end's timestamp units.
   * - ``trig_out[3:0]``
     - out
     - core_clk
     - Trigger outputs. Each pulse lasts one cycle.
   * - ``fifo_rd_en``
     - in
     - core_clk
     - Pops the head record when ``fifo_empty`` is low. Ignored while it is high.
   * - ``fifo_rd_data[63:0]``
     - out
     - core_clk
     - Head record of the summary FIFO. Valid while ``fifo_empty`` is low.
   * - ``fifo_empty``
     - out
     - core_clk
     - The summary FIFO shows no record.
   * - ``apb_clk``
     - in
     -
     - APB clock, 40 MHz (25 ns), asynchronous to ``core_clk``.
   * - ``apb_rst_n``
     - in
     - async
     - APB reset, active low.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - apb_clk
     - APB3 control.
   * - ``apb_paddr[11:0]``
     - in
     - apb_clk
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata[31:0]``
     - in
     - apb_clk
     - Write data.
   * - ``apb_prdata[31:0]``
     - out
     - apb_clk
     - Read data, valid in the cycle in which ``apb_pready`` is high.
   * - ``apb_pready``
     - out
     - apb_clk
     - Ends the access phase.
   * - ``apb_pslverr``
     - out
     - apb_clk
     - The transfer found the core domain in reset and had no effect, except a
       ``FORCE_TRIGGER`` write that the core domain performed just before the reset
       (Requests that meet on one resource).
   * - ``scan_en``, ``scan_mode``
     - in
     - static
     - Scan shift enable and test mode. Both must be 0 in functional operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - shift clocks
     - Scan chains. Chain 0 is in the ``apb_clk`` domain, chains 1 to 7 in ``core_clk``.

Every output is driven from a register, except ``apb_pready``, a register gated low by the
APB reset, and ``scan_out``, which comes from the last flop of each chain.

Clocks and resets
-----------------

The two clocks are asynchronous. Every configuration and status register is in the
``core_clk`` domain. The APB slave runs on ``apb_clk`` and passes each access to the core
domain through a request and acknowledge handshake.

Each reset is active low, asserts asynchronously and is released inside the block by a
two-flop synchronizer in its own clock domain. Both clocks must run while either reset is
asserted. ``apb_clk`` can stop outside reset while no transfer is in progress. The core domain
does not depend on it. The minimum lengths are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it must cover
   * - ``core_rst_n``
     - 4 ``apb_clk`` cycles (100 ns)
     - The APB side sees the core reset through its synchronizer and drops a pending
       request before the core samples requests again.
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles (100 ns)
     - Margin for integration. The handshake needs only a pulse that clears the reset
       synchronizer, because the APB side waits until its synchronizers hold sampled values.

The derivation of both lengths is in the plan, section Reset.

**Core reset alone.** Every core flop is cleared, the configuration registers included.
``trig_out`` is low and ``fifo_empty`` is high from the first ``core_clk`` edge of the reset
until the FIFO receives a new record. Records held in the FIFO are lost. Headers are not
accepted. A transfer whose setup phase is sampled from the fall of ``core_rst_n`` until 2
cycles after it rises completes with ``apb_pslverr`` high,
``apb_prdata`` 0 and no effect. A transfer in progress when ``core_rst_n`` falls completes
the same way, or normally if the core domain had already performed it (a write is then
cleared by the reset, and a read returns the value from before it). No transfer begun before
a core reset is performed after it. From 5 ``apb_clk`` cycles after ``core_rst_n`` rises,
transfers complete normally. When both resets are released together, a transfer set up in
the first two ``apb_clk`` cycles after the release waits until the APB side's synchronizers
hold sampled values, and then either completes normally or with ``apb_pslverr``, depending on
the phase of the two clocks. If the APB reset is asserted during a core reset, a transfer set
up before 5 ``apb_clk`` cycles after ``core_rst_n`` rises completes either normally or with
``apb_pslverr``. After the release, the clear walk runs (below).

**APB reset alone.** The APB slave returns to idle and ``apb_pready`` stays low while the
reset is asserted. A transfer in progress is abandoned. If the core side had already taken
its request, the access is still performed in the core domain, so an abandoned write may
take effect. A transfer that the slave has taken before the reset (at its setup phase when the
slave is idle, else once the previous handshake has closed) is performed with its own address
and data, whatever the master drives during the reset. A transfer not yet taken is not
performed, unless the master keeps it across the reset. A reset that asserts at the edge that
takes a transfer leaves it performed with its own address and data or not performed. In
release 1.2 such a reset can instead perform a write whose address and data mix those of the
transfer with those of the previous one. A transfer that the master keeps across the reset is
performed as a new transfer after it, as one whose setup phase is sampled at the first
``apb_clk`` edge after the release.
``apb_pslverr`` and ``apb_prdata`` read 0 from the first ``apb_clk`` edge of the reset. The
core domain and its traffic are not disturbed.

**Clear walk.** After ``core_rst_n`` is released, the engine writes outstanding = 0 into
every tag entry and valid = 0 into every shadow entry, one entry per cycle, which takes 512
cycles. Until it ends, ``STATUS.ready`` reads 0, ``hdr_valid`` is ignored and the timeout
scanner raises no event. APB accesses work during the walk. The walk also repairs the SRAMs
after scan shift, which leaves them with arbitrary contents.

The timing after the release is exact. Let edge e be the first ``core_clk`` edge at which
``core_rst_n`` is sampled high. The first header accepted is the one sampled at edge e + 520,
and ``STATUS.ready`` reads 1 from then on. This document numbers the cycles from that edge:
cycle n is sampled at edge e + 520 + n.

Header intake
-------------

The block accepts one header in every cycle in which ``hdr_valid`` is high and the engine
is ready, with no dead time. Headers are processed in arrival order.

Header fields
~~~~~~~~~~~~~

Fields are taken from the TLP header as the PCI Express Base Specification defines them.
DWn[31] is the most significant bit of byte 4n.

.. list-table::
   :header-rows: 1

   * - Field
     - Location
   * - Fmt[2:0], Type[4:0]
     - DW0[31:29], DW0[28:24]
   * - Attr[2], Attr[1:0]
     - DW0[18], DW0[13:12]
   * - Length[9:0] (0 means 1024 DW)
     - DW0[9:0]
   * - Requester ID, Tag, Last DW BE, First DW BE (requests and posted headers)
     - DW1[31:16], DW1[15:8], DW1[7:4], DW1[3:0]
   * - Address[31:2] (3DW header, Fmt[0] = 0)
     - DW2[31:2]
   * - Address[63:32], Address[31:2] (4DW header, Fmt[0] = 1)
     - DW2[31:0], DW3[31:2]
   * - Completion status, Byte count (0 means 4096)
     - DW1[15:13], DW1[11:0]
   * - Requester ID, Tag, Lower address (completions)
     - DW2[31:16], DW2[15:8], DW2[6:0]

Classification
~~~~~~~~~~~~~~

The type code is {Fmt[1], Type[3:0]}. It tells apart every non-posted request.

.. list-table::
   :header-rows: 1

   * - Kind
     - Headers (Fmt, Type)
     - Byte count of the request
   * - Request, memory read
     - MRd (000/001, 00000), MRdLk (000/001, 00001)
     - From Length and the byte enables, as for the Byte Count of a read completion
   * - Request, I/O and configuration
     - IORd, IOWr (000/010, 00010), CfgRd0, CfgWr0 (000/010, 00100), CfgRd1, CfgWr1
       (000/010, 00101)
     - 4
   * - Request, AtomicOp
     - FetchAdd (010/011, 01100), Swap (010/011, 01101)
     - Length x 4
   * - Request, AtomicOp
     - CAS (010/011, 01110)
     - Length x 2
   * - Completion
     - Cpl, CplD (000/010, 01010), CplLk, CplDLk (000/010, 01011)
     -
   * - Other
     - Every other header (posted writes, messages, prefixes)
     -

For a memory read the byte count is Length x 4, less the disabled bytes before the first
enabled byte of First DW BE and after the last enabled byte of Last DW BE. With Length 1,
it is the span of First DW BE, and 1 when First DW BE is 0. A byte count of 4096 is held as
0, as in the Byte Count field.

Side and table index
~~~~~~~~~~~~~~~~~~~~

The requester ID of a header (DW1 for requests and other headers, DW2 for completions) is
compared with ``DEVICE_REQUESTER_ID`` and ``HOST_REQUESTER_ID``. The side is 1 (device) if it
equals the device ID, else 0 (host) if it equals the host ID. If it equals neither, the
requester mismatch flag is set and the side reads 0. The table index is {side, tag}, 512
entries. A new ID applies to every header sampled after the APB write that sets it has
completed, and to none sampled before the core domain performed the write. Between the two
it can apply or not.

Tag table
---------

Each entry holds the request's timestamp, address, length, byte enables, type code,
attributes, an outstanding bit, the byte count remaining and the completion count. Requests
and completions act on their entry as follows.

**Request.** The request writes its whole entry: outstanding = 1, remaining = its byte count,
completion count = 0. It also writes the shadow entry: valid = 1 and the current coarse time.
If the entry was already outstanding, the duplicate tag flag is set, and the new request
replaces the old one.

**Completion.** The completion reads its entry.

- If the entry is not outstanding, the unexpected completion flag is set and nothing is
  written. The event is not paired.
- Otherwise the event is paired. The completion count becomes the stored count plus 1
  (saturating at 127). The completion's bytes are 0 for a completion without data (Fmt[1]
  = 0), else its Length x 4 less Lower address[1:0]. The remaining count decreases by those
  bytes, and reaches zero if they are at least the remaining count.
- The entry is closed, with outstanding = 0 and remaining = 0, when the remaining count
  reaches zero, for any completion without data, and for any status other than Successful
  Completion. The shadow entry's valid bit is cleared by the same rule and in the same write.
  Otherwise only word 3 of the entry (remaining, completion count, outstanding) is written.

**Checks on a paired completion with Successful Completion status.**

- Byte count error: the Byte count field differs from the remaining count before this
  completion (both held modulo 4096).
- Lower address error, for memory reads only: Lower address differs from the low 7 bits of
  (start address + bytes already returned). The start address is {Address[6:2], the offset
  of the first enabled byte of First DW BE}, and the bytes already returned are the
  request's byte count less the remaining count before this completion.

With any other status, neither check is made.

**Requester mismatch.** A header whose requester ID matches neither configured ID is judged
by the conditions with its flag set, and with the kind and fields of its header. It never
reads or writes the table or the shadow, is never paired and is not flagged unexpected, so
it cannot disturb a live entry.

**Back-to-back headers on one entry.** Every header sees the effect of every earlier header,
at any distance, including 1 (split completions of one read back to back). The result of a
sequence of headers is exactly that of applying them one at a time in arrival order. There
is no exception at distances 1 to 4, and no header is stalled.

Event record
------------

Every accepted header gives one event on the header lane. The conditions judge these fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Value
   * - event type
     - 16
     - [15:14] kind (0 other, 1 request, 2 completion), [13] 0, [12:8] request type code,
       [7:5] Fmt of this header, [4:0] Type of this header. The request type code is the
       header's own type code for requests and other headers, and the stored type code of
       the entry for paired completions (0 for unpaired ones).
   * - status
     - 8
     - [7:5] completion status (0 for requests and other headers), [4] duplicate tag,
       [3] unexpected completion, [2] requester mismatch, [1] lower address error,
       [0] byte count error
   * - requester
     - 17
     - [16] side, [15:0] requester ID
   * - tag
     - 8
     - The header's tag
   * - paired
     - 1
     - A completion whose entry was outstanding
   * - latency
     - 32
     - For a paired completion, its timestamp less the request's timestamp, modulo 2^32
   * - address
     - 48
     - Address[49:2]. Valid for requests and posted memory writes (from the header) and for
       paired completions (from the entry). An address with any of bits 63:50 set is high.
   * - completion count
     - 7
     - For a paired completion, the completion count after this completion

Latency and completion count read 0 for an event that is not paired. An unpaired completion
has request type code 0, the same as MRd, so a type match on completions of memory reads
should also require the paired bit through the latency or split part.

Timeout scanner
---------------

A 40-bit cycle counter holds n in cycle n, so it is 0 in the first cycle after the clear walk.
Coarse time is count[39:9], one tick every 512 cycles. The shadow holds, for each entry, a
valid bit and the 31-bit coarse time of the cycle in which its request was presented. In
cycle n, the scanner examines entry n mod 512, so every entry is examined exactly once per
tick. The age of a valid entry is the coarse time of cycle n less its issue time, modulo
2^31. Limit k (``TIMEOUT_LIMIT_k``, 0 disables it) is hit when the age equals it. A valid
entry with at least one hit gives one event on the timeout lane, which carries the side, the
tag, the age and the set of limits hit. Because the age repeats only after 2^31 ticks, an
entry that is never completed repeats its events after 2^40 cycles (about 3.8 hours).

The examination in cycle n sees the table as left by every header presented in cycle n - 3
or earlier, and by none presented later. So a request presented in cycles n - 2 to n is not
yet valid there, and an entry closed by a completion presented in cycles n - 2 to n still
counts as valid there. The entry's next examination, 512 cycles later, sees both. The
examination's event is judged as if it were a header presented in cycle n, so its trigger
comes in cycle n + 8.

A header event and a timeout event can be judged in the same cycle, each by the conditions of
its own lane.

Trigger conditions
------------------

Condition c is enabled by ``CONTROL.enable`` and watches one lane (``CONTROL.lane``).

**Header lane.** An event qualifies when every part below holds. A part whose enable bit is 0
always holds. The masked matches have no enable: a mask of 0 always matches.

.. list-table::
   :header-rows: 1

   * - Part
     - Holds when
   * - type
     - (event type XOR value) AND mask is 0, with ``TYPE_MATCH``
   * - status
     - (status XOR value) AND mask is 0, with ``STATUS_MATCH``
   * - requester
     - (requester XOR ``REQUESTER_VALUE``) AND ``REQUESTER_MASK`` is 0
   * - latency (``CONTROL.latency``)
     - the event is paired and ``LATENCY_LOW`` <= latency <= ``LATENCY_HIGH``
   * - address (``CONTROL.address``)
     - the address is valid and not high, and low <= address <= high, where low and high
       are the 48-bit values of ``ADDRESS_LOW`` and ``ADDRESS_HIGH``
   * - split (``CONTROL.split``)
     - the event is paired and completion count >= ``CONTROL.split_bound``

**Timeout lane.** An event qualifies when it hit a limit in ``CONTROL.limit_mask``, and
(side XOR ``REQUESTER_VALUE[16]``) AND ``REQUESTER_MASK[16]`` is 0. The other parts are not
used.

**Occurrence.** A condition fires on every Nth qualifying event, N = ``OCCURRENCE`` (0 and 1
both fire on every one). ``QUALIFIED_COUNT`` counts qualifying events, before the occurrence
divider. A disabled condition has no qualifying events. A write to
``CONTROL`` or ``OCCURRENCE`` restarts the occurrence count.

Sequencer
---------

The sequencer has four levels, and works on the vector F of conditions that fired in a cycle.
Levels 0 to ``SEQ_CONTROL.last_level`` are used in order. At level n, A is any fired
condition in ``LEVEL_n_MASK_A`` and B any in ``LEVEL_n_MASK_B``.

- While waiting for A, A opens the window, and the level then waits for B. A B in the same
  cycle as the opening A does not count. If ``MASK_A`` is 0, the level waits for B at once,
  with no window.
- While waiting for B, B completes the level. Otherwise an A renews the window. A window of
  W cycles accepts B in the W cycles that follow the latest A. When it expires without B, the
  sequence restarts at level 0, waiting for A. A window of 0 never expires.
- A window expires only while ``MASK_A`` of its level is not 0. If ``MASK_A`` is written to 0
  while the level waits for B, the level goes on waiting for B with no window. If it is then
  written with a nonzero value while the level still waits, the window counts on from the
  latest A, so a window that has already run out expires in the first cycle with neither A
  nor B. If ``MASK_A`` is written nonzero for a level entered with ``MASK_A`` 0, a level
  that has seen no A then waits for A.
- An open window keeps the length that ``LEVEL_n_WINDOW`` held at its latest A. A value that
  you write while the window is open applies from the next A of level n, which renews the
  window or opens a later one. So a window opened with a length of 0 does not expire until an
  A renews it, even if you write a nonzero length meanwhile.
- When level n completes, output n pulses if ``SEQ_CONTROL.output_enable[n]`` is 1. After
  the last used level, the sequence restarts at level 0, else it moves to level n+1. In both
  cases it waits for A, and the events of the completing cycle are not applied to the new
  level. The same holds for an expiring cycle.

While ``SEQ_CONTROL.enable`` is 0, the sequencer stays at level 0 and no output pulses. A
write to ``SEQ_CONTROL`` restarts the sequence at level 0.

Prescalers and trigger outputs
------------------------------

Each output has a prescaler with divisor N = ``PRESCALE_n``. It passes every Nth pulse of
its level to ``trig_out[n]``, the first of them being the Nth after reset or after a write
to ``PRESCALE_n``. N of 0 or 1 passes every pulse, so the highest threshold of a set of
prescaled triggers is never scaled down (STAR EMC Requirements Document, section 6.1.9,
Jets). A level whose ``SEQ_CONTROL.output_enable[n]`` is 0 gives no level pulse, so its
prescaler does not count it.

**Trigger latency.** A header sampled at ``core_clk`` edge t causes its ``trig_out`` pulse
in the cycle that begins at edge t + 8, so the register that drives ``trig_out`` is loaded at
edge t + 8. In cycle numbers, a header presented in cycle n gives its pulse in cycle n + 8.
The latency is exactly 8 cycles for every trigger, whatever the conditions, levels and
prescalers. A timeout event of cycle n gives its pulse in cycle n + 8 too.

**Forced pulses.** A write to ``FORCE_TRIGGER`` makes ``trig_out[n]`` pulse once for each bit
n of [3:0] written as 1, whatever ``SEQ_CONTROL``, the sequencer's level and window and the
prescalers hold. Bits written as 0 and bits [31:4] have no effect, so a write of 0 does
nothing. Let w be the ``core_clk`` edge at which the core domain performs the write, which is
the edge at which a written configuration register takes its new value. The forced pulse is in
the cycle that begins at edge w. In simulation, where each synchronizer takes exactly two
edges, w is the fourth ``core_clk`` edge after the ``apb_clk`` edge at which the slave takes
the transfer. In silicon the request synchronizer can take one edge more.

A sequenced pulse is a level pulse that its prescaler passes. A level pulse that the prescaler
holds back is not one, and adds nothing to the record of a forced pulse in its cycle. A forced
pulse is not a level pulse. The prescaler does not count it, the sequencer does not
see it, and it neither restarts nor advances the sequence. A sequenced pulse on the same output
in the same cycle gives one pulse, and the prescaler counts the level pulse as it would
without the write. A forced pulse needs the core domain out of reset: if ``core_rst_n`` is low
at edge w or at any time in the cycle before it, the write has no effect. The header and
timeout trigger latency above is unchanged by forced pulses.

Release 1.2 has no forced pulses: its address 0x044 reads 0 and ignores writes.

Summary FIFO
------------

When any ``trig_out`` bit pulses, sequenced or forced, one 64-bit record is pushed in that
same cycle. The records
let you check the triggers against a software emulation of the captured trace (STAR EMC
Requirements Document, section 6.4, Level 0 summary data). The reference model in model/ is
such an emulation.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - Trigger mask: the ``trig_out`` bits of this cycle
   * - 59:44
     - Fired vector: the conditions fired in the event that completed the level (bit c for
       condition c; bits at and above ``NUM_CONDITIONS`` are 0)
   * - 43
     - Side
   * - 42:35
     - Tag
   * - 34:3
     - Latency
   * - 2
     - Lane: 0 header, 1 timeout
   * - 1:0
     - Header lane: [1] paired, [0] any check flag (status bits 4:0). Timeout lane: the
       lowest limit index hit.

In a record of a sequenced pulse, side, tag and latency come from the header event when a
header-lane condition is in the fired vector, else from the timeout event, whose latency field
is its age in ticks.

A cycle with a sequenced pulse gives the record above, with the forced bits of that cycle
added to the trigger mask. A cycle with forced pulses alone gives a record whose trigger mask
holds the forced bits and whose bits 59:0 are all 0. Software can tell the two apart by the
fired vector: a sequenced pulse needs a level to complete, which needs a B, a fired condition
of the level's ``MASK_B``, and that condition is in the record's fired vector, so a sequenced
record never has a fired vector of 0. A forced record is pushed, dropped at a full FIFO and
counted in ``OVERFLOW_COUNT`` like any other. Release 1.2 pushes no forced records.

The FIFO holds 256 records. A push when it holds 256 is dropped, even if a pop takes place in
the same cycle, and ``OVERFLOW_COUNT`` counts it. ``FIFO_LEVEL`` counts the records pushed and
not yet popped, shown or not. A record pushed in cycle n (the cycle of its ``trig_out``
pulse) is shown from cycle n + 2, or from the cycle after the record ahead of it is popped,
whichever is later. With ``fifo_empty`` low, ``fifo_rd_en`` high at an edge pops the head,
so pops can be back to back. Records leave in push order.

APB interface
-------------

The slave follows APB3. It inserts wait states until the core domain has performed the
access. The access phase, counting the cycle with ``apb_pready``, lasts 6 or 7 ``apb_clk``
cycles when the slave is idle, 6 to 8 when the setup follows the end of the previous transfer
by one cycle, and 7 to 9 when it follows back to back, depending on the phase and drift of
the two clocks. A transfer that follows one ended with ``apb_pslverr`` takes the length of one
set up with the slave idle. A transfer set up in the first cycle after the APB reset ends
takes 10 or 11 cycles, and one set up in the second cycle 9 or 10. A transfer that finds the
core domain in reset ends in its first access cycle. The slave takes a transfer on ``apb_psel``, in its setup phase, or
in its access phase while the previous transfer's handshake is still closing, so it does not
need ``apb_penable``. Reads have no side effects. ``apb_pslverr`` is high only when
the core domain was in reset. Addresses with no register read 0 and ignore writes.

Registers
---------

Addresses are byte addresses. Fields not listed read 0 and ignore writes. Every register
is 0 after the core reset, except ``IDENTIFICATION`` and ``STATUS``, which reads 0x2.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 28 8 54

   * - Address
     - Register
     - Access
     - Fields
   * - 0x000
     - ``IDENTIFICATION``
     - RO
     - [31:16] 0x5447, [15:8] ``NUM_CONDITIONS``, [7:0] revision 0x02 (release 1.2:
       0x01)
   * - 0x004
     - ``STATUS``
     - RO
     - [0] ready (clear walk done), [1] FIFO empty, as ``fifo_empty``, [2] FIFO full
   * - 0x008
     - ``HOST_REQUESTER_ID``
     - RW
     - [15:0]
   * - 0x00C
     - ``DEVICE_REQUESTER_ID``
     - RW
     - [15:0]
   * - 0x010 + 4k
     - ``TIMEOUT_LIMIT_k``, k = 0 to 3
     - RW
     - [30:0] age in ticks of 512 cycles, 0 disables the limit
   * - 0x020
     - ``HEADER_COUNT``
     - RC
     - [31:0] headers accepted, wrapping
   * - 0x024
     - ``DUPLICATE_COUNT``
     - RC
     - [15:0] requests flagged duplicate tag, saturating
   * - 0x028
     - ``UNEXPECTED_COUNT``
     - RC
     - [15:0] unexpected completions, saturating
   * - 0x02C
     - ``MISMATCH_COUNT``
     - RC
     - [15:0] headers flagged requester mismatch, saturating
   * - 0x030
     - ``LOWER_ADDRESS_COUNT``
     - RC
     - [15:0] lower address errors, saturating
   * - 0x034
     - ``BYTE_COUNT_COUNT``
     - RC
     - [15:0] byte count errors, saturating
   * - 0x038
     - ``TIMEOUT_COUNT``
     - RC
     - [15:0] timeout events, saturating
   * - 0x03C
     - ``OVERFLOW_COUNT``
     - RC
     - [15:0] records dropped at a full FIFO, saturating
   * - 0x040
     - ``FIFO_LEVEL``
     - RO
     - [8:0] records held, 0 to 256
   * - 0x044
     - ``FORCE_TRIGGER``
     - WO
     - [3:0] 1 pulses ``trig_out[n]`` once, reads 0 (Prescalers and trigger outputs).
       Release 1.2 lacks it: the address reads 0 and ignores writes.

RC registers are read-only counters that a write of any value clears. A write and a count in
the same cycle leave 0.

Sequencer registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 28 8 54

   * - Address
     - Register
     - Access
     - Fields
   * - 0x100
     - ``SEQ_CONTROL``
     - RW
     - [0] enable, [5:4] last level, [11:8] output enable for levels 0 to 3
   * - 0x104
     - ``SEQ_STATUS``
     - RO
     - [1:0] current level, [2] waiting for B (the level has seen its A, or its ``MASK_A``
       is 0; 0 while the sequencer is disabled)
   * - 0x110 + 0x10n
     - ``LEVEL_n_MASK_A``, n = 0 to 3
     - RW
     - [15:0] conditions that are A
   * - 0x114 + 0x10n
     - ``LEVEL_n_MASK_B``
     - RW
     - [15:0] conditions that are B
   * - 0x118 + 0x10n
     - ``LEVEL_n_WINDOW``
     - RW
     - [31:0] window in cycles, 0 never expires
   * - 0x180 + 4n
     - ``PRESCALE_n``
     - RW
     - [15:0] divisor of output n

Mask bits at and above ``NUM_CONDITIONS`` read 0 and ignore writes.

Condition registers
~~~~~~~~~~~~~~~~~~~

Condition c occupies 0x200 + 0x40c to 0x23C + 0x40c, for c below ``NUM_CONDITIONS``.
Offsets are within that block.

.. list-table::
   :header-rows: 1
   :widths: 10 28 8 54

   * - Offset
     - Register
     - Access
     - Fields
   * - 0x00
     - ``CONTROL``
     - RW
     - [0] enable, [1] lane (0 header, 1 timeout), [2] latency part, [3] address part,
       [4] split part, [11:8] limit mask, [22:16] split bound
   * - 0x04
     - ``TYPE_MATCH``
     - RW
     - [15:0] value, [31:16] mask
   * - 0x08
     - ``STATUS_MATCH``
     - RW
     - [7:0] value, [15:8] mask
   * - 0x0C
     - ``REQUESTER_VALUE``
     - RW
     - [16:0] {side, requester ID}
   * - 0x10
     - ``REQUESTER_MASK``
     - RW
     - [16:0]
   * - 0x14
     - ``LATENCY_LOW``
     - RW
     - [31:0]
   * - 0x18
     - ``LATENCY_HIGH``
     - RW
     - [31:0]
   * - 0x1C
     - ``ADDRESS_LOW_0``
     - RW
     - [31:0] Address[33:2] of the low bound
   * - 0x20
     - ``ADDRESS_LOW_1``
     - RW
     - [15:0] Address[49:34] of the low bound
   * - 0x24
     - ``ADDRESS_HIGH_0``
     - RW
     - [31:0] Address[33:2] of the high bound
   * - 0x28
     - ``ADDRESS_HIGH_1``
     - RW
     - [15:0] Address[49:34] of the high bound
   * - 0x2C
     - ``OCCURRENCE``
     - RW
     - [15:0] fire on every Nth qualifying event
   * - 0x30
     - ``QUALIFIED_COUNT``
     - RC
     - [31:0] qualifying events, wrapping

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two headers on one {side, tag}, at any distance
     - As if applied one at a time in arrival order (Tag table).
   * - Scanner examination in cycle n and a header on the same entry
     - The examination sees the header if it was presented in cycle n - 3 or earlier, else
       not (Timeout scanner). The SRAM ports' same-edge collision never shows.
   * - Header-lane and timeout-lane conditions fire in one cycle
     - Both are in the fired vector. The record takes side, tag and latency from the
       header lane (Summary FIFO).
   * - Push and pop at a full FIFO
     - The push is dropped and counted, the pop takes place.
   * - Push and pop at an empty FIFO
     - The pop is ignored, the record is shown 2 cycles after its push.
   * - APB write to a condition, sequencer, prescaler or ``TIMEOUT_LIMIT_k`` register while
       events use it
     - The order is free. Each pipeline stage uses the value it sees at its own edge, so an
       event in flight can be judged partly with the old value. Reconfigure a condition
       while it is disabled.
   * - APB write to an RC counter in a cycle in which it counts
     - The counter reads 0 afterwards.
   * - Sequencer window expiry, A and B in one cycle
     - B completes the level, otherwise A renews the window, otherwise the window expires.
   * - Traffic across a core reset
     - Headers before the reset are lost with their pending triggers. Headers during the
       reset and the clear walk are ignored. Entries of requests seen before the reset are
       not outstanding afterwards, so their completions are unexpected.
   * - APB transfer across a core reset
     - Completes with ``apb_pslverr``, ``apb_prdata`` 0 and no effect, unless the core
       domain had performed it before the reset. No transfer begun before a core reset is
       performed after it (Clocks and resets).
   * - APB transfer across an APB reset
     - Abandoned. A write already taken by the core side takes effect.
   * - Forced and sequenced pulse on one output in one cycle
     - One pulse and one record. The record is the sequenced one with the forced bits added
       to its mask. The prescaler counts the level pulse as without the write. Release 1.2
       has no forced pulses.
   * - Forced pulses alone in a cycle
     - One record with the forced bits as its mask and bits 59:0 at 0. Release 1.2 has
       none.
   * - Forced push at a full FIFO
     - Dropped and counted in ``OVERFLOW_COUNT``, as a sequenced push. Release 1.2 has no
       forced pushes.
   * - ``FORCE_TRIGGER`` write during the clear walk
     - Performed: the pulse and its record come as outside the walk. Release 1.2 ignores the
       write.
   * - ``FORCE_TRIGGER`` write across a core reset
     - No pulse and no record unless ``core_rst_n`` is high at edge w and in the cycle
       before it. A write performed at edge w pulses even when ``core_rst_n`` falls before
       its transfer ends, and the transfer can then end with ``apb_pslverr``, so
       ``apb_pslverr`` does not show that no pulse came. Release 1.2 ignores the write.
   * - ``FORCE_TRIGGER`` write across an APB reset
     - A write already taken by the core side pulses, although the APB transfer is abandoned.
       A transfer that the master keeps across the reset is performed again after it, so its
       bits pulse twice and two records are pushed. Release 1.2 ignores the write.
   * - ``FORCE_TRIGGER`` write of 0
     - No effect. Release 1.2 ignores every write.
   * - ``FORCE_TRIGGER`` and ``PRESCALE_n`` or ``SEQ_CONTROL`` written at one time
     - Cannot happen in one cycle: the core domain performs one access at a time, and
       transfers are at least 6 ``apb_clk`` cycles apart. A forced pulse leaves the prescaler
       count and the sequence as they are, and a ``PRESCALE_n`` or ``SEQ_CONTROL`` write
       changes nothing of a forced pulse, in whatever order they come. Release 1.2 has no
       forced pulses.
