Design review
=============

The plan was read against the requirements by engineers who had no part in it, working
concrete cases through it. Each row gives the failing case, its severity, the fix taken into
the specification and the design, and the test or run that shows the fixed behaviour. Bench
runs are named by their ``+test`` argument. A sign-off fault is a deliberate bug or a damaged
build file that the sign-off plants in a copy of the project, and the bench run or check named
with it must then fail. The patches and build steps are in ``tests/cases/faults/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - ``core_rst_n`` held low with APB idle: no write enable is high, so no gated
       configuration register is clocked, configuration stays unknown, and the first header
       after reset drives an unknown value onto ``trig_out``.
     - serious
     - Every configuration clock gate is also enabled while the core reset is asserted.
     - bench ``registers`` (every register reads its reset value after a core reset);
       four-state reset simulation (every register read after power-up and after a core
       reset alone); sign-off faults ``configuration_gates_shut_in_reset`` and
       ``configuration_gates_shut_in_reset_four_state``
   * - DR-2
     - A core reset in mid-traffic, or power-up, leaves stale or random outstanding bits and
       shadow valid bits: false duplicate-tag flags and timeouts for requests never seen.
     - serious
     - A 512-cycle clear walk after the release writes outstanding = 0 and valid = 0; the
       intake and the scanner are idle until it ends, and ``STATUS.ready`` shows it.
     - bench ``reset_core`` (reset with tags outstanding, the same tags reused, no timeout
       events); gate-level runs from random starts; sign-off fault ``no_clear_walk``
   * - DR-3
     - Host MRd tag 0x05 outstanding; a header from requester 0x0101, which matches neither
       configured ID, with tag 0x05 would map to the host side and overwrite the entry.
     - serious
     - A header with the requester mismatch flag is judged but never reads or writes the
       table or the shadow and is never a forwarding source.
     - bench ``table``; case ``tag_table``; protocol model of the tag pipeline; sign-off
       fault ``mismatch_writes_table``
   * - DR-4
     - A final completion clears entry 5 through port 0 on the edge at which the sweep reads
       entry 5 through port 1; the macro does not order the two, so a timeout is false or
       lost once in 512 writes.
     - serious
     - The sweep takes W's word when W writes the entry it reads on that edge. The
       specification states which headers an examination sees (presented 3 or more cycles
       before it).
     - bench ``timeout`` and case ``timeout_collision`` (offsets 0 to 5); protocol model of
       the tag pipeline with the bypass removed finds the fault; sign-off fault
       ``sweep_without_write_bypass``
   * - DR-5
     - The shadow macro turned by 90 degrees has its met4 supply bars parallel to the met5
       straps, so its supply pins connect to nothing.
     - serious
     - S is placed unrotated (R0 or MX) in the bottom-left corner.
     - floorplan check in CI (macro orientation); sign-off ``grid`` and ``macros``; sign-off
       fault ``routed_shadow_rotated`` (floorplan check on the routed layout)
   * - DR-6
     - The SRAM address and write-mask pins allow 0.04 ns of slew, which no approved buffer
       meets at the slow corner, so all 150 such pins fail the electrical check.
     - serious
     - Each wrapper drives those pins through its own ``clkinv_8``, placed at the pin by the
       floorplan script. Pins that still miss are listed with the SDC's limit and the
       measured slew.
     - sign-off ``electrical``; run record with the measured slews
   * - DR-7
     - A 5 ns core reset during a write with acknowledge high: the APB side drops its
       request only after the core has sampled it again, so the write is repeated although
       ``apb_pslverr`` was returned.
     - minor
     - The minimum ``core_rst_n`` length is 4 ``apb_clk`` cycles with both clocks running
       (plan, section Reset).
     - bench ``reset_core`` and ``reset_both`` (reset at minimum length in each cycle of
       the handshake)
   * - DR-8
     - With coarse time from count[31:9], a lost completion repeats all four timeout events
       every 53.7 s.
     - minor
     - 40-bit counter and 31-bit coarse issue time; the events repeat after 2^40 cycles.
     - inside testbench run ``wrap``: the scanner's counter is started two ticks before
       coarse time passes 2^23, where a 32-bit counter wraps, and two ticks before the 2^40
       wrap, and timeouts are checked on both sides of each (fails with coarse time from
       count[31:9]); model tests of the age arithmetic
   * - DR-9
     - A header-lane and a timeout-lane condition complete a level in one cycle; the record
       has room for one side, tag and latency.
     - minor
     - Side, tag and latency come from the header lane when it fired, and a flag bit names
       the lane.
     - bench ``sequencer`` and case ``sequencer``
   * - DR-10
     - The plan would set ``NUM_CONDITIONS`` to come near the 36,000-cell estimate.
     - not accepted
     - No change. The requirements accept 8 to 16 conditions, each is function that a user
       programs, and nothing is added that serves no function.
     - cell count at the first synthesis, recorded with the chosen value in the plan

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R2-1
     - A read presented during the clear walk is ignored; its completion after the walk
       finds an entry whose timestamp was never written, and a latency-only condition fires
       on a random latency. A request also read the old entry's timestamp.
     - serious
     - The event record carries a paired bit, set only for a completion whose entry was
       outstanding. The latency and split parts need it, and the address part needs it for
       completions. Latency reads 0 when not paired.
     - bench ``table`` and ``reset_core``; case ``tag_table``
   * - R2-2
     - An Unsupported Request to a 512-byte read returns no data, so the remaining count
       never reaches 0; the entry stays open, times out and flags the next request with the
       tag as a duplicate.
     - serious
     - One close rule for the table and the shadow: the remaining count reaches 0, a
       completion without data, or any unsuccessful status.
     - bench ``table``; case ``tag_table``; protocol models; sign-off fault
       ``failed_completion_stays_open``
   * - R2-3
     - An APB reset clears the holding registers while the core samples them, so the core
       can write a mix of old and cleared bits; a core reset clears read data that the APB
       side is about to return.
     - serious
     - The address, write data, direction and read data holding registers have no reset and
       are loaded only for a new transfer. Each minimum reset length covers the other side's
       last use of them.
     - bench ``reset_apb``, ``reset_core`` and ``reset_both`` in each cycle of the
       handshake; sign-off fault ``apb_hold_registers_reset`` (bench ``reset_apb``)
   * - R2-4
     - The duplicate-tag, requester-mismatch, lower-address and byte-count results have no
       condition part, summary flag or register, so the checks have no effect.
     - serious
     - The status byte of the event record holds the completion status and five check
       flags, matched under a mask. The two free record flags give paired and any check
       flag. Saturating counters count each result.
     - bench ``conditions`` and ``table``; case ``workload``
   * - R2-5
     - Window 100, A at cycles 0 and 90, B at 110: the window opened at 0 expires at 100 and B
       is missed, although it came 20 cycles after an A.
     - serious
     - Every A renews the window while the level waits for B. When B, A and expiry meet, B
       completes the level, else A renews the window.
     - bench ``sequencer``; case ``sequencer``

Review of the record checks at E4
---------------------------------

The latency subtract and the lower-address and byte-count checks moved from the update stage
to the cycle between the E3 record and the broadcast copies. The review worked back-to-back
split completions, forwarding from W, W1 and W2, completions just after a reset and during
the clear walk, the error counters, the summary record, a timeout event in the same cycle, the
new registers without reset in four-state simulation, and a condition with type mask bit 13
set. A comparison of the old and the new tag table over 200,000 cycles of mixed traffic gave
equal event records in every cycle. One fault was found.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R3-1
     - The latency subtract now shares its cycle with about 2.3 ns of wire to the broadcast
       copies. Synthesized, the 32-bit subtract is a ripple chain of 23 gates that arrives at
       11.7 ns at ss_100C_1v60 before any wire, against about 9.3 ns allowed, and the skew
       step cannot give the copies a later clock, since their own paths have 1.7 ns to spare.
     - serious
     - ABC's dc2 step had rewritten the parallel-prefix adders into ripple chains. Synthesis
       now maps without it, and the same subtract arrives at 4.0 ns.
     - run record synth_abc_dc2.rst; sign-off ``slack``

Review of the read port and the requester ID copies
---------------------------------------------------

Port 1 of the tag macros now reads for every accepted header, and the side and mismatch
compares use copies of the configured requester IDs registered in the intake unit. The
review worked a read meeting W's write of the same entry after a request, after a completion
that writes word 3 alone, between back-to-back split completions, for a requester-mismatch
header and a posted write, and against the clear walk. In each case the forwarding selects
cover exactly the macros that W writes on that edge. With W2's forwarding removed in a copy,
8 of the 12 bench runs failed, and sign-off fault ``tag_table_without_w2_forwarding`` keeps
that copy as a test of bench ``table``. A probe of an APB write of ``DEVICE_REQUESTER_ID``
followed by traffic showed the header sampled at the write's edge decoded with the old ID and the
next one with the new ID, seven core cycles before the transfer completed, as the
specification states. No fault was found. Two observations were taken as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 45

   * - Id
     - Observation
     - Severity
     - Action
   * - R4-1
     - The plan said a read that meets a write of the same entry returns either word. The
       kit's model does, but the macro's read data is undefined in that case.
     - minor
     - The plan now says undefined. The RTL comment in the intake unit keeps the old wording,
       since the RTL is frozen.
   * - R4-2
     - The bench logs now carry 64 to 3,114 warnings per run from the SRAM model about a
       read and a write of one address on one edge. An unintended collision on the shadow
       or FIFO macros would be hidden among them.
     - minor
     - A monitor on the ports of all seven macros judges every such edge. On a tag macro the
       pair is defined when W writes the entry that the macro read three edges earlier, so
       W2's forwarding replaces the read. The shadow and FIFO macros have no defined pair.
       An undefined collision fails the run, and every run prints the counts per group. The
       monitor reaches inside the design, which the sign-off bench must not do, so it runs
       in the inside testbench (``make inside-bench``, every bench run). The kit model
       prints its warning with no parameter, define or plusarg to stop it, so the tag
       macros' warnings stay in the logs, one for each defined collision counted. With the
       shadow reading on the colliding edge, the sign-off bench still passes and the inside
       testbench fails (``make test-inside-bench``).

Review of the SRAM clock gates
------------------------------

The clock gates on idle SRAM ports change the clocking plan, so the plan's subsection on them
was reviewed before the RTL changed, from the specification and the changed plan alone, with
the kit's SRAM views and models and the gate's Liberty. The review worked a gated port cycle by
cycle against a free one, reset and the clear walk, scan shift and capture, the gate's enable
timing at ss_100C_1v60, the balancing of a gated pin against the registers around it, its slew,
and the power that the plan's table saves. It ran nothing, and every figure is a hand
calculation from the views. The reset, four-state, scan and balancing cases held.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 45

   * - Id
     - Failing case
     - Severity
     - Action, and the test or run that covers it
   * - SG-1
     - The table saves 9.2 mW of the view's clock energy, which takes the workload's 133.2 mW to
       124.0 mW, over the 120 mW goal of release 1.2. Gating the tag write ports would save
       another 6.4 mW, but the locked inside testbench's collision monitor counts their clock's
       edges.
     - serious
     - The write ports stay free, and the plan says why. The rest of the goal comes from a
       clock tree sized to its load (the plan's clock tree section). The sign-off power figure
       of release 1.2 shows whether the goal is met.
   * - SG-2
     - A gate stops the clock low straight after an access. The macro keeps its word line and
       write drivers on while the clock is low with the select latched, so the accessed row
       stays open until the next access, and a write of the same row through the other port
       meets it. No view or model shows this.
     - serious
     - Each gate is enabled in the cycle after an access too, so every access is followed by
       the deselected edge that closes the row. The saving drops to about 8.6 mW. The bench,
       the inside testbench and the gate-level runs pass on the change, and the sign-off
       measures the power. No simulation shows the open row itself, since no model holds it,
       and the sign-off's mutants set aside a flop of the extra edge stuck at 0 as a change of
       a RAM's idle pins. The inside testbench's gate edge check covers the edge instead. At
       every access of a gated port with ``scan_mode`` at 0, the macro's clock pin must rise in
       the access cycle and in the cycle after (``make inside-bench``, every run). On the
       release 1.2 RTL its 14 runs passed in 20 s, 14 s of them the Verilator build, and
       checked 33,876 shadow writes, 160,844 tag reads, 36,800 FIFO writes and 35,396 FIFO
       reads, counted per macro. Summed over the runs, simulation took 5.9 s against 5.4 s
       without the check. With the term of the cycle after dropped from copies of both
       wrappers, every run fails with the check's ``ERROR`` lines for both ports of both
       wrappers. ``make test-inside-bench`` runs that copy, one without the access term and one
       without FIFO read gates, and gave 24 passing verdicts of 24 in 148 s.
   * - SG-3
     - The gate's setup (up to 0.45 ns) and its earlier clock take up to 0.6 ns from every
       enable against the select that it replaces.
     - minor
     - The sign-off's clock-gating checks at ss_100C_1v60 in both modes time every gate's
       enable. The release 1.2 run record gives their slack.
   * - SG-4
     - An ``sdlclkp_2`` at the pin gives 190 ps of slew at ss_100C_1v60 with 65 um of wire, over
       the tree stage's bound, while the check at tt still passes.
     - minor
     - The tree stage places each SRAM gate at its pin, and its slew report covers the SRAM
       clock pins at ss_100C_1v60 and ff_n40C_1v95 against the stage's 0.2 ns bound.
   * - SG-5
     - The flat energy per edge is how the typical-only views are characterized, so the saving
       holds in the view, not necessarily in the macro.
     - minor
     - The plan says so, and every figure that rests on the views is marked as an estimate.

Review of the forced trigger ECO
--------------------------------

The forced trigger of release 1.3 (``FORCE_TRIGGER``, plan section Forced trigger ECO) was
reviewed from the requirements, the specification and the plan alone, without the RTL or its
patch. The review worked forced and sequenced pulses in one cycle on one output and on
different outputs, a level pulse that its prescaler holds back, a forced push at a full FIFO
with a pop in the same cycle, both resets at their minimum length in each cycle of a
``FORCE_TRIGGER`` transfer, a write during the clear walk, writes in adjacent transfers, the
``IDENTIFICATION`` revision, scan shift and capture, the listed netlist change against the RTL
change in every cycle including reset cycles, the timing of the new paths, and the ECO script
against the ``[frozen]`` table of the ECO's sign-off configuration. It ran nothing, and every
figure below is a hand calculation from the plan.

The coincident pulse, prescaler, full FIFO, clear walk, adjacent transfer and scan cases held
for the RTL change as the plan gives it. The core domain performs two accesses
more than 8 ``apb_clk`` cycles apart (plan, section Reset), so a forced pulse never meets a
``PRESCALE_n`` or ``SEQ_CONTROL`` write in one cycle. No flop is added, so the chains and the
clock tree sinks stay as they are, and capture sees the new gates as ordinary logic between
scan flops. The new paths also hold by estimate. From anywhere on the left edge to the
``trig_out`` registers above the pin field (x = 1,801 to 2,300 um) is at most about 4.2 mm of
wire, about 4.2 ns at ss_100C_1v60 at the plan's 1 ns per mm of buffered wire. With 1.5 ns of
clock-to-output and decode, the path takes about 5.7 ns of the 11 ns that the period leaves
after the uncertainty and the 1.1 ns spread of register latency. The path on through the forced
push to the enable of a FIFO port 0 clock gate adds about 1.2 ns of logic and loses about 1.2 ns
to the gate's earlier clock and setup, which still leaves about 3 ns. Every new gate lengthens a
path or starts a long one, so no hold check gets tighter.

Nine faults were found, and one finding was not accepted. FT-1 to FT-3 changed the wording of
the specification. FT-4 and FT-5 were then added to it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - FT-1
     - ``FORCE_TRIGGER`` is written with 0x1. The core domain performs the write at edge w,
       ``trig_out[0]`` pulses, and ``core_rst_n`` falls 1 ns after w. The reset clears the
       access before ``core_acknowledge`` would be set, two edges after w, and the APB side,
       which then sees the core reset, ends the transfer with ``apb_pslverr``. The
       specification said that a transfer refused with ``apb_pslverr`` has no effect, so
       software that repeats the write forces a second pulse.
     - minor
     - No design change, since the ECO adds no register that could hold the pulse until the
       acknowledge. The specification now says that a ``FORCE_TRIGGER`` write can pulse and
       still end with ``apb_pslverr`` (Ports, and Requests that meet on one resource).
     - bench ``force`` (test=force, seed=15): writes around core resets, with the pulse checked
       exactly. The ``apb_pslverr`` outcome is printed, not checked, since the specification
       allows both.
   * - FT-2
     - A forced pulse alone. The Summary FIFO section took side, tag and latency from the
       header event when a header-lane condition is in the fired vector, else from the
       timeout event. With a fired vector of 0 that asks for the timeout event's side, tag
       and age, where the next paragraph asks for bits 59:0 at 0.
     - minor
     - The sentence now applies to records of a sequenced pulse only.
     - model tests; bench ``force`` (every bit of a forced-only record)
   * - FT-3
     - The Forced pulses paragraph gave a write no effect if ``core_rst_n`` is low at edge w
       "or falls before it", with no bound. Read so, every write after the power-up reset
       has no effect, and the table of requests that meet asks only that ``core_rst_n`` be
       high at w and in the cycle before it.
     - minor
     - The paragraph now uses the table's bound: low at edge w or at any time in the cycle
       before it.
     - bench ``force``: writes around core resets, no pulse where the specification gives
       none; model tests
   * - FT-4
     - The slave takes a write of 0x1 to ``FORCE_TRIGGER``, and ``apb_rst_n`` falls at the
       next ``apb_clk`` edge while the master keeps the transfer on the bus. The core side
       performs the request that it took, and after the reset the kept transfer is performed
       again as a new one (APB reset alone). ``trig_out[0]`` pulses twice and two records are
       pushed, where the row for a ``FORCE_TRIGGER`` write across an APB reset gives one
       pulse. Every write of release 1.2 could be repeated without harm.
     - minor
     - The specification's row now says that a transfer kept across the APB reset is
       performed again, so its bits pulse twice and two records are pushed, as every write of
       release 1.2 is repeated.
     - bench ``force``: a write kept on the bus across an APB reset that falls 0 to 3 cycles
       after the slave took it. Both pulses are checked at their edges (the second at the
       fourth ``core_clk`` edge after the slave takes the kept write, four ``apb_clk`` edges
       after the release), both records bit for bit, and the completion 10 or 11 cycles after
       the release. A write kept from its setup phase across the reset pulses once, after it.
   * - FT-5
     - ``PRESCALE_0`` = 3, and level 0 completes for the first time, so the prescaler holds
       its pulse back, in the cycle in which bit 0 is forced. ``trig_out[0]`` pulses once.
       The plan takes bits 59:0 from ``trig_next``, after the prescaler, so they are 0. The
       specification's "sequenced pulse on the same output" and "cycle with a sequenced
       pulse" can also be read as the level pulse, which gives the fired vector of the
       completing event.
     - minor
     - Forced pulses now defines a sequenced pulse as a level pulse that its prescaler passes,
       and says that a held-back level pulse adds nothing to a forced record. The RTL change
       takes the fields from the prescaler's output, as the plan states.
     - bench ``force`` and model tests (prescaled coincidence)
   * - FT-6
     - ``core_rst_n`` falls in the cycle in which a sequenced pulse of output 0 is due.
       ``trig_out`` is low from the first edge of a reset, so the net at its D pin is
       ``trig_next[0]`` gated by the core reset, while the record's mask pin takes
       ``trig_next[0]`` itself unless release 1.2 gates the record too. The plan drives both
       pins from one a21o. With the D-pin net as its old input, the mask pin (and the record
       pins 59:0, if ``sequenced`` is taken from the same nets) differs from the patched RTL
       at that edge. With the mask-pin net, ``trig_out[0]`` pulses at the first edge of the
       reset. The offset 0 decode has the same trap: it is gated by the core reset, which is
       right only if ``global_rdata`` has a synchronous reset, and ``core_rdata`` has none.
     - minor
     - Each pin keeps its own old net: one a21o in front of each ``trig_out`` D pin and one
       in front of each mask pin, and ``sequenced`` from the ``trig_next`` nets, with the core
       reset only in ``force_write``. Both ``global_rdata`` bits have a synchronous reset in
       release 1.2, which the select's reset term matches. The plan's table names the nets.
     - ECO sign-off ``equiv`` and ``rtl`` (macro inputs and register next states); gate-level
       runs of bench ``force``
   * - FT-7
     - The FIFO is empty and ``FORCE_TRIGGER`` is written with 0x2, with no sequenced pulse.
       The RTL change enters at the push request, so every user of the push follows: the
       port 0 select of both FIFO macros, the write pointer, the level count, the overflow
       flag, and the port 0 clock gates of both macros, which are enabled in the push cycle
       and the next (plan, SRAM clock gates). The netlist change reaches only "the push net"
       and the D pin of ``fifo_overflow``. Where synthesis built a gate enable or the level
       count from its own copy of the push logic, the port 0 clock edge at w is gated off:
       the pointer and the level advance, the macro keeps its old word, and the record shown
       from cycle n + 2 is stale instead of mask 0x2 with bits 59:0 at 0. The plan's rule of
       patching at register outputs and fed pins alone does not hold for the push net,
       ``trig_next`` or the full term.
     - serious
     - Confirmed in the release 1.2 netlist: the write pointer's logic reads the push request
       through its own and4b, not the push net. The patch therefore changes the request at
       its one source, the nor4 that reads all four ``trig_next`` copies, which feeds the push
       net, that and4b, the level count and the overflow flag. The script finds that gate by
       query and stops unless exactly one nor4 reads all four copies.
     - ECO sign-off ``equiv`` and the gate-level runs; bench ``force`` (forced records read
       back from the FIFO, a forced push at a full FIFO)
   * - FT-8
     - ``IDENTIFICATION`` is read after the ECO. The offset 0 decode (nor4, nor2, and4b)
       gives a select, but no listed gate merges it into the D pins of ``global_rdata[1:0]``,
       which the read mux already drives: bit 1 needs the old net OR the select and bit 0 the
       old net AND NOT the select. The row of the forced push lists no gate for the full term
       or for the merges into the push net and the D pin of ``fifo_overflow``. As listed, the
       patch cannot give revision 0x02.
     - minor
     - The plan's table now lists every gate that the script adds, the and2b and or2 of the
       revision and the and2b of the push request included. The full term is not needed, since
       the request is changed ahead of it.
     - ECO sign-off ``equiv``, ``rtl`` and ``goals``; model tests and bench ``force``
       read ``IDENTIFICATION`` as 0x5447_1002
   * - FT-9
     - The last ECO step sizes up the drivers that the extracted wires overload, as the base
       flow's sizing stage does, and that stage legalizes every cell that it resizes. The
       drivers of the changed nets are release 1.2 cells (register bus flops, the drivers of
       ``trig_next`` and of the record nets). A larger cell with no free site beside it is
       moved, and the ``[frozen]`` placement item fails. Left where it is, it overlaps its
       neighbour and the placement check fails. The listed order also repairs the changed
       nets after the refill and the extraction, so the repair's buffers land on fill and are
       neither routed nor extracted. ``set_dont_touch`` does not keep the detailed router off
       the wires of neighbouring nets either, so these count towards ``nets_rerouted``.
     - minor
     - The plan's text was out of order: the script repairs on placement estimates before it
       routes, extracts after every routing, and refills last. Whether the sizing touched a
       release 1.2 cell, and the rerouted neighbours, are given in the ECO's run record with
       the ``frozen`` result.
     - ECO sign-off ``frozen``, ``placement``, ``routing``, ``parasitics`` and ``goals``
   * - FT-10
     - ``core_rst_n`` falls 0.5 ns before edge w. The reset synchronizer's clear-to-output
       delay, the and3b, the a21o and the flop's setup take more than that at ss_100C_1v60,
       before any reset buffering, so ``trig_out`` takes the forced pulse at w, although the
       specification gives no pulse when ``core_rst_n`` falls in the cycle before w.
     - not accepted
     - No change. Every flop of release 1.2 has the same window at the first edge of a reset,
       and the specification counts reset edges in cycles throughout. No zero-delay
       simulation can place an asynchronous edge inside the window.
     - none

Review of the APB reset at a transfer's start edge
--------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - AR-1
     - A write of D1 to P completes and the handshake closes. The master sets up a read of Q,
       and ``apb_rst_n`` falls so that the internal APB reset reaches the APB flops inside
       their setup and hold window at the edge that takes the read. The holding registers'
       enable, ``start_transfer && !apb_reset``, is seen as 1 by some of the 43 bits and 0
       by others, while ``request`` can still rise for one cycle. With ``hold_write`` still
       1, the core performs a write that mixes D1 with the bus data at an address that mixes
       P and Q. Zero-delay simulation cannot place the reset inside the window, and static
       timing checks the reset only against its maximum delay.
     - serious
     - Release 1.3 loads the holding registers on ``start_transfer`` alone. At such an edge
       ``request`` is low and the core samples nothing, so the registers always hold one
       whole transfer, and only ``request`` can be caught by the reset. No other flop input
       in either domain, and no SRAM input, is reached by a reset that does not reset it.
     - ECO inside testbench ``reset_apb`` with the holding load check bound to
       ``apb_bridge`` (``make eco-inside-bench``); the same run with the mend taken out
       (``make eco-test-inside-bench``); ``make eco-reset-reach`` on the ECO's routed
       netlist and ``make test-reset-reach`` on release 1.2's
