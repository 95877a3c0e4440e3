Synthesis: ABC's dc2 step and the prefix adders
===============================================

With the tag table's record checks moved to E4, the tree stage showed the latency subtract
as the worst path, 0.147 ns of slack only after the skew step had clocked the broadcast
copies 2.7 ns late. The subtract was a chain of 23 gates, although synthesis maps every
adder to a Han-Carlson prefix structure before ABC::

    u_tag_table.check_timestamp[0]$_DFF_P_/Q (sdfxtp_4)              4.488
    _48281_/X (maj3_4) ... _48317_/Y (a31oi_4), 20 gates             13.630
    u_event_broadcast.g_group[3].header_latency[30]$_DFF_P_/D         17.490

A registered 32-bit subtract alone, synthesized with the flow's script and timed in OpenSTA
at ss_100C_1v60 with an ideal clock, showed the cause. ABC's stock delay script gave the same
ripple chain at delay targets of 12.5 ns and 3 ns. Without its ``dc2`` step the prefix
structure survives. ``&dch`` and ``&nf`` alone, or the plain ``map`` mapper, keep it as well,
but ``map`` added a third to the design's cells in inverters and two-input gates.

.. list-table::
   :header-rows: 1

   * - 32-bit subtract alone
     - Cells
     - Depth
     - Arrival (ns)
   * - stock script, ``-D 12500`` or ``-D 3000``
     - 244
     - 26
     - 11.18
   * - stock script without ``dc2``
     - 315
     - 11
     - 4.02
   * - ``strash; dch -f; map``, with buffering and sizing
     - 406
     - 17
     - 3.38

The flow now runs the stock script without ``dc2`` (``SYNTH_ABC_SCRIPT`` in
``flow/config.mk``). On the whole design, at commit a571608 against the RTL of 0ed9828:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock script
     - Without dc2
   * - Cells after synthesis
     - 35,757
     - 36,927
   * - Cell area after synthesis (um2)
     - 354,656
     - 368,209
   * - Placed WNS before repair, ss_100C_1v60 (ns)
     - -4.712
     - +1.000
   * - Placed WNS after repair (ns)
     - -1.171
     - +1.020
   * - Utilization of the L core, placed
     - not measured
     - 45.5%

The placed figures are on placement parasitics with ideal clocks. The paths through the
range comparators of the conditions and the scanner's age gained as well, since they had
been ripple chains too.
