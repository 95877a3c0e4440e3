Global routing: the tag table's event record and a later clock
================================================================

With the macro edges fixed, global routing had no overflow, but setup at ss_100C_1v60 fell
from -0.371 ns after the tree to -1.872 ns on global-route parasitics, and repair left
-1.216 ns (TNS -6.927 ns). Every failing endpoint was a bit of ``u_tag_table.header_event``,
the event record that the update stage loads. The worst path ran from the forwarding select
through 2.8 ns of buffered wire and about 10 ns of logic::

    u_tag_table.lookup_entry_select[2]$_DFF_P_/CLK (sdfxtp_4)          3.658
    wire2939 ... load_slew2933 (6 x buf_8)                              6.680
    _48427_/Y (mux2i_2)                                                 6.839
    _48438_/X (maj3_4) ... _48475_/Y (o31ai_4), 22 gates               15.197
    u_tag_table.header_event[86]$_SDFF_PN0_/D                         16.425   -1.216 slack

Repair could not shorten it (the log shows the WNS returning to -1.255 ns after 230 moves).
The event record itself has over 7 ns to spare on its way to the broadcast copies, so the
registers at the end of the path can take a later clock. A flow procedure now finds every
register below a target slack, checks that the paths it launches can give the delay and
still meet the target, and puts its clock pin behind a ``clkbuf_4`` and delay cells on its
own leaf net. Counters and other loops fail that check and are left alone.

Done after global routing, the repair that followed stopped::

    [ERROR EST-0104] inconsistent parasitics state

both with an incremental and with a complete second routing. The skew is therefore set in
the clock tree stage, on placement parasitics, with a target slack of 1.5 ns that covers the
difference between the two estimates. It moved 44 registers on 14 leaf nets by 0.2 to 2.7 ns, with 38 cells.

.. list-table::
   :header-rows: 1

   * - Figure, global-route parasitics
     - Before
     - After
   * - Setup WNS, ss_100C_1v60
     - -1.216 ns
     - -0.484 ns
   * - Setup TNS, ss_100C_1v60
     - -6.927 ns
     - -0.919 ns
   * - Hold WNS, ff_n40C_1v95
     - +0.051 ns
     - +0.047 ns
   * - Overflow
     - 0
     - 0
   * - Cells, without taps and fill
     - 46,596
     - 46,760

What is left is the same logic. On ``header_event[116]`` the later clock made a short path
miss hold at the fast corner, and hold repair put a ``dlygate4sd3_1`` of 1.2 ns on its D pin,
which the long path shares. The path also holds two chains of wire buffers (seven
``buf_6`` in a row after the forwarding mux), because the update logic spreads between the
tag macros at the top of the left leg and those under the notch. Closing it takes a change in
the tag table's update stage (a register on the forwarding select's fanout, or one of the two
pipeline stages that the plan allows within the latency limit), not a flow setting.
