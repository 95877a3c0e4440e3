Second sign-off: a constant net and the lower-address check
===========================================================

The second routed layout carried the fixes that the first sign-off called for: the
global-route repair released ``scan_en`` and ``scan_mode`` from case analysis with 40%
margins, hold was repaired with a 0.1 ns margin, slow clock nets were split, and ``and2_0``
was padded. The sign-off run ended early, after its ``placement`` group, so drc, lvs and
the groups after it have no figures from this run.

Hold, clock slew and the ``scan_en`` tree passed. Two checks failed::

    FAIL  electrical   13 of 19 items passed
      fail slew/func/ss_100C_1v60: 8 pins over; worst ANTENNA_42/DIODE 5.109 ns (at most 0.75)
    FAIL  slack        41 of 42 items passed
      fail setup/func/ss_100C_1v60: -0.25494 ns, u_tag_table.lookup_entry_select[0]$_DFF_P_/Q
           to u_tag_table.header_event[116]$_DFF_P_/D

The slew miss was one net. Bit 13 of the event type is always zero, and the kept broadcast
copies registered it. Synthesis left a ``nor2b_1`` with a tied input driving the four copies
across the die, and timing repair skips a net that it can prove constant. The copies no
longer register that bit.

The setup miss was the lower-address check (status bit 1 of the record). The forwarding
select ran through seven ``buf_8`` wire buffers to both tag macro pairs (2.9 ns), then the
forwarded length and address went through the request-end add and the expected-address
subtract. The late clock that the skew step gave the record made a short path miss hold,
and hold repair put two ``dlygate4sd3_1`` (2.4 ns) on the same D pin. The record's checks
now finish after the E3 register (design review R3-1).

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - Second sign-off
   * - Setup WNS, worst mode and corner (ns)
     - +0.126
     - -0.255 (func, ss_100C_1v60)
   * - Hold WNS
     - -0.056 ns (tt_025C_1v80)
     - met at every corner
   * - Pins over the slew limit, ss_100C_1v60
     - 1,433
     - 8 (one net)
   * - Clock pins over 150 ps at tt_025C_1v80
     - 9
     - 0
   * - DRC
     - 26
     - not run
