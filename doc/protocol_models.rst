Protocol models
===============

The tag table pairs every completion with its non-posted request, and the timeout scanner
watches the same entries through the shadow. Two Murphi models check this pairing
exhaustively with Rumur. The message model takes one header at a time and checks the rules
of the interface specification (Trigger engine interface, section Tag table) in every entry
state. The pipeline model steps the tag pipeline of the plan (Trigger engine plan, section
Read-modify-write) and the timeout sweep cycle by cycle, with their SRAM ports, forwarding
registers and clear walk, and checks that at one header per cycle they give exactly the
results of the message rules applied in arrival order. Both run at the smallest size at
which requests collide.

Running the models
------------------

Run ``make model`` from the top of the checkout, or ``make -C model/murphi``. You need the
Debian package ``rumur`` and a C compiler. Each model is translated by ``rumur`` into a
verifier in ``build/model/``, compiled with ``-std=c11 -O2 -mcx16`` and run. The two full
runs use 4 threads. The expected failures run on one thread, so that the breadth-first search
returns the same counterexample every time.

The target fails when a model finds an error, when a variant finds no counterexample of the
expected kind, or when any run exceeds 300 s. Each run leaves its output, with any error
trace, in ``build/model/NAME.log``.

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 16 10

   * - Run
     - Expected result
     - States
     - Rules fired
     - Time
   * - ``tag_messages``
     - no error
     - 266,240
     - 557,056
     - 4 s
   * - ``tag_pipeline``
     - no error
     - 2,363,881
     - 52,935,951
     - 117 s
   * - ``tag_pipeline_no_w2``
     - counterexample
     - 34,183
     - 306,651
     - 1 s
   * - ``tag_pipeline_no_sweep_bypass``
     - counterexample
     - 19,489
     - 265,858
     - 1 s
   * - ``tag_pipeline_liveness``
     - no error
     - 2,363,881
     - 52,935,951
     - 623 s

The times are the verifiers' own figures on the project machine. A full ``make model`` takes
about two and a half minutes, compilation included. The last run is not part of it (see
Pipeline model).

Message model
-------------

``tag_messages.m`` has two sides (host and device) of two tags each, and three requester IDs:
the configured host ID, the configured device ID and one that matches neither. Byte counts
are abstract units from 1 to 3. A header is a request of 1 to 3 units, a successful
completion with 1 to 3 units of data, a successful completion without data, or an
unsuccessful completion. Every successful completion carries a Byte count field of 1 to 3
units.
The environment can send any of these to any tag at any time, so completions of different
requests interleave freely and stray, duplicate and wrong-count headers all occur.

The protocol truth is kept as the requester itself sees it: for each requester and tag, the
bytes asked for, the bytes delivered and the completions received. The table is kept as the
block keeps it: outstanding, remaining count and completion count per {side, tag}. Each
reaction of the block is one rule, guarded by the header class and the entry state.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Header
     - Entry
     - Reaction
   * - requester ID matches neither
     - any
     - requester mismatch, entry untouched
   * - request
     - idle
     - entry outstanding with its byte count, completion count 0
   * - request
     - outstanding
     - duplicate tag, the new request replaces the old one
   * - completion
     - idle
     - unexpected completion, entry untouched
   * - successful, data less than remaining
     - outstanding
     - paired, remaining less the data, count plus 1
   * - successful, data at least remaining
     - outstanding
     - paired, count plus 1, entry closed
   * - successful, without data
     - outstanding
     - paired, count plus 1, entry closed
   * - unsuccessful status
     - outstanding
     - paired, count plus 1, entry closed

On every paired completion with Successful Completion status, the byte count error flag is
set when the Byte count field differs from the remaining count before the completion.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Property
     - Check
   * - complete reactions
     - Invariant: every header in every entry state meets exactly one reaction. A missing
       or an overlapping case fails here.
   * - ownership
     - Invariant: an outstanding entry holds exactly the live request of its own side's
       requester, with its remaining count and completion count. So an entry belongs to at
       most one live request, and a header with a mismatched requester ID never changes it.
   * - data and order
     - Assertion in each reaction: the flags, paired bit and completion count of the event,
       and the remaining count left in the entry, equal the truth. The k-th completion of a
       request reports k.
   * - termination
     - Liveness: from every state the table can return to all idle. Deadlock detection is
       on as well.

Pipeline model
--------------

``tag_pipeline.m`` has one side with two tags, and headers whose requester ID matches
neither configured ID. Byte counts are 1 or 2 units. A coarse tick is 2 cycles, so the sweep
visits each entry once per tick, and coarse time wraps after 3 ticks. There are two limits,
of 1 and 2 ticks.

The model holds every register and memory of the tag path: the intake, decode and read
registers, W, W1 and W2, word 0 and word 3 of both tag entries, both shadow entries, the
cycle counter and the clear walk. Beside them it keeps the atomic reference, which applies
the message rules to each header when that header reaches the update stage. The edges of
header k are numbered as in the plan.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Header k
   * - E0
     - sampled into the intake register
   * - E1
     - port 1 of the tag macros latches its index, and the array is read at the falling edge
   * - E2
     - read data registered
   * - E3
     - forwarding from W (k-1), W1 (k-2) and W2 (k-3), where the newest hit wins for each
       word under the write mask, then the judgement, and W and the event record loaded
   * - E4
     - port 0 of the tag macros and of the shadow latches W, and both are written at the
       falling edge

The RTL finishes the latency and the lower-address and byte-count checks one stage later,
from forwarded fields registered at E3. They write nothing back, so the model leaves that
step out.

The read latched at E1 sees the writes of headers up to k-4. The write of k-3 is latched on
the same edge, and the model returns the old or the new value of each word. The sweep reads
entry n mod 2 in cycle n through port 1 of the shadow. When W writes that entry on the same
edge, the sweep takes W's word, and without that bypass the model again returns either word.
A header with a mismatched requester ID never loads W. The clear walk loads W with one clear
entry per cycle, so its writes reach port 0, the forwarding registers and the sweep bypass
like those of headers.

The model fixes a few things that the specification leaves to the design:

- The clear walk loads W, one entry per edge, and loads its last entry on the edge before
  the one that samples the header of cycle 0. The sweep raises events from the examination
  of cycle 0 on.
- The issue time is the coarse time of the cycle in which the request was presented
  (Trigger engine interface, section Timeout scanner), although W is loaded three cycles
  later. A block that stamps the time of its update stage instead loses a timeout when a
  tick boundary falls between the two, and the model finds that case.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Property
     - Check
   * - event records
     - Assertion at every update: requester mismatch, duplicate tag, unexpected and paired
       flags, remaining count before and after, completion count and the request timestamp
       in word 0 equal the reference.
   * - timeouts
     - Assertion at every examination: a limit is hit exactly when the reference, as left
       by the headers presented three or more cycles earlier, holds the entry outstanding
       with that age. This gives no false and no lost timeout at any distance from a
       request or a closing completion.
   * - drained table
     - Invariant: with no header in flight, every tag entry and shadow entry equals the
       reference, so the shadow valid bit equals the outstanding bit.
   * - clear walk
     - Invariant: after reset and scan have left any contents in both memories, the walk
       leaves every entry idle before the first header.

Termination (from every state the table can return to all idle, with the pipeline drained)
is checked by a separate run, ``make -C model/murphi liveness``. Rumur's liveness search
takes about ten minutes at this size, over the limit of the regular run, so the regular run
leaves it out. Deadlock detection stays on in every run.

Reductions in the pipeline model
--------------------------------

These reductions keep the model under the time limit without removing a behaviour that the
checks could see.

- An idle entry's remaining count, completion count and word 0 are never used. The model
  leaves them undefined, in the memories and in every register, so any read of them is an
  error of the checker.
- A header's tag is chosen when it is sampled, and its kind and byte count when it reaches
  the update stage. No stage before the update looks at more than the tag, so every header
  sequence is still covered.
- Word 0 stands for words 0 to 2. It holds a one-bit request timestamp: 0 for a request on
  an idle entry, and the complement of the live request's value for a duplicate, so that a
  completion judged with the word 0 of a replaced request fails the check.
- Words of the read register that forwarding will replace at the update stage are dropped
  when the read is registered, and W2 keeps its word only while the header in the read
  register can use it.
- Completions without data and completions with unsuccessful status have the same effect
  on the table and the shadow, so one header kind stands for both.

Timeout examination and headers
-------------------------------

The pipeline model confirms the rule of the interface specification (section Timeout
scanner) with the bypass in place.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Header on entry x, presented in cycle m
     - Examination of entry x in cycle n
   * - m <= n - 3
     - sees the header (for m = n - 3 through the W bypass)
   * - m >= n - 2
     - sees the entry as before the header

So a request presented in cycles n - 2 to n is not yet valid at the examination in cycle n,
and an entry closed by a completion presented in those cycles still counts as valid there.

Counterexamples
---------------

Each bypass is needed. With either one removed, the model finds the counterexamples below.
They are written for the full block, where the sweep examines entry n mod 512 in cycle n and
a tick is 512 cycles, and each is a testbench test.

**W2 forwarding removed.** The model fails with ``pairing flags differ from the reference``.

- Cycle n: host request on tag t.
- Cycles n + 1 and n + 2: no header on that entry.
- Cycle n + 3: a second request on tag t. Its port-1 read is latched at its E1, the edge at
  which port 0 latches the first request's write (E4), and the macro returns the old word 3.
- The second request is not flagged duplicate tag, although the first is outstanding.
- In the model's trace, n is cycle 0 and t is tag 0.

With a completion in cycle n + 3 instead, the same run finds the completion flagged
unexpected and not paired, and, when word 3 comes back new and word 0 old, a pairing with
the previous request's timestamp.

**Sweep bypass removed, lost timeout.** The model fails with ``lost timeout``.

- ``TIMEOUT_LIMIT_0`` = 1.
- Cycle 510 (tick 0): host request on tag 1, entry 1.
- Cycle 513 (tick 1): the sweep examines entry 1 on the edge at which port 0 of the shadow
  latches the request's write, and reads the old, invalid word.
- The examination must see the request (presented 3 cycles before) with age 1, so limit 0
  is hit. Without the bypass no event is raised.
- In the model's trace, with a tick of 2 cycles, the request on tag 1 is presented in cycle
  0 and entry 1 is examined in cycle 3, at age 1.

**Sweep bypass removed, false timeout.** The same run, continued past its first error
(``--max-errors``), finds the closing case.

- ``TIMEOUT_LIMIT_0`` = 1.
- Cycle 10 (tick 0): host request on tag 4, entry 4.
- Cycle 513 (tick 1): its only completion, which closes the entry.
- Cycle 516 (tick 1): the sweep examines entry 4 on the edge at which port 0 of the shadow
  latches the closing write, and reads the old, valid word with age 1.
- The examination must see the entry closed. Without the bypass limit 0 is hit and a false
  timeout event is raised.
- In the model's trace, the request on tag 0 is presented in cycle 0, its completion in
  cycle 1, and entry 0 is examined in cycle 4, at age 2, the second limit.

A duplicate request whose write meets the examination gives a false timeout in the same way,
with the age of the replaced request.

What the models leave out
-------------------------

- The message model takes each header atomically. Timing, forwarding and the sweep are in
  the pipeline model only.
- Latency values, lower address checks, the address and type fields, and the widths of the
  12-bit remaining count and the saturating 7-bit completion count are not modelled.
- Malformed headers, such as an unsuccessful completion that carries data, are not sent.
- Both configured requester IDs are constant and differ. Reconfiguration while headers are
  in flight is not modelled.
- The pipeline model has one side, two tags, byte counts of 1 or 2 units, two of the four
  limits and a coarse time that wraps after 3 ticks. Its request timestamp has one bit.
- It does not check the Byte count field itself. It checks the remaining count before each
  completion, which is the value that field is compared with.
- A core reset in mid-traffic is not a transition of the model. It is covered by the
  arbitrary memory contents at the start, since a reset clears the flops and leaves the
  memories as they were.
- An SRAM read that races a write returns the old or the new word, never a mix of bits.
- The hit flags that the plan computes at decode are modelled as compares at the update
  stage, which give the same selection.
- Trigger conditions, the sequencer, the summary FIFO and the APB side are outside both
  models.
