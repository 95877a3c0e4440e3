Placement at 16 conditions: scanner coarse time across the L
=============================================================

The first placement at 16 conditions (commit c867545, flow stage ``9_place``, ss_100C_1v60,
``func``, ideal clocks) missed setup by 1.51 ns, with every failing endpoint in
``u_timeout_scanner.age``. The report showed the path from the 40-bit cycle counter through
the tick-boundary select into the age subtract::

    u_timeout_scanner.cycle_count[6]$_SDFF_PP0_/Q (sky130_fd_sc_hd__sdfxtp_4)   0.683
    _49197_/X (sky130_fd_sc_hd__or4_4)                                          1.858
    _49200_/X (sky130_fd_sc_hd__or4_4)                                          3.107
    rebuffer4422/X ... rebuffer4377/X (40 x sky130_fd_sc_hd__buf_1)            12.340
    _49412_/X (sky130_fd_sc_hd__xor2_4)                                        13.213
    u_timeout_scanner.age[5]$_DFF_P_/D                                         -1.510 slack

The counter sits with the sweep address and the collision compares near the tag logic at the
inner corner, while the shadow macro and the age register are in the bottom-left corner, so
the select fed 2 mm of wire inside one cycle, which repair split into a chain of small
buffers.

The fix registers the two coarse times (the issue time written to the shadow and the coarse
time of the examination) one cycle ahead, from the next count, so the long wire runs
between two registers with a cycle of its own. The behaviour at the ports is unchanged, and
the bench passes all 12 runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - before
     - c867545
     - -1.510
     - -5.501
     - ``u_timeout_scanner.age[5]``
   * - after
     - 42c43c7
     - +0.016
     - 0.000
     - none failing

Not checked in this run: hold, clock tree and routed parasitics, which come with the clock
tree stage.
