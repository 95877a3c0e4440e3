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
