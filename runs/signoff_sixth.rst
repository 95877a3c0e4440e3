Sixth sign-off: the first uninterrupted make signoff
====================================================

``make signoff`` was started once at commit 01e8ce8, in a fresh clone with ``build/`` a link
to a new, empty folder, with the thread counts of ``flow/config.mk`` (4, and 8 for routing and
the ECO) and 8 sign-off jobs. Nothing was changed or restarted while it ran. It took 1 h 59 min
and ended::

    FAIL  clocks       15 of 16 items passed, 250 s
            fail port_skew/func/ss_100C_1v60/core_clk: 0.60197 ns (at most 0.5),
            g_condition[6].u_condition.address_high_0[20]$_DFF_P_/CLK at 4.361, mean 3.759;
            2 of 315 port registers over
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 18290, recorded as 18322 (within 0.02)
    SIGNOFF FAIL trigger_engine (not signed off): 29 passed; failed: clocks, record;
            not applicable: frozen, rebuilt, levels
    checks: 6 passed, 1 failed

The ``faults`` check judged all twelve planted faults and passed (12 of 12, 261 s), and the
``die_area_um2`` goal passed (7,085,655 um2). The project's own checks all passed: the hand-off
views and their damaged-view test, approved cells, floorplan, the scan shift through all eight
chains and the four-state reset. The one failed line of ``make signoff`` is the sign-off command.
``[[rebuilt]]`` was not in the configuration, because the committed views had been built from
the fifth sign-off's layout. They were built again from this layout in commit 1baab78.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis to scan insertion (1 to 7)
     - 68
   * - global placement
     - 53
   * - placement and repair
     - 445
   * - clock tree
     - 85
   * - global routing, repair and antennas
     - 2,208
   * - detailed routing and extraction
     - 1,475
   * - ECO (incremental route of 208 new nets)
     - 516
   * - fill, GDS and views
     - 154
   * - sign-off command, every group
     - 1,768
   * - the project's checks
     - about 340

Figures against the fifth sign-off
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth (5ad32d3)
     - Sixth (01e8ce8)
   * - Setup, func, ss_100C_1v60
     - +0.033 ns
     - +0.888 ns (``fifo_rd_en`` to ``fifo_rd_data[1]``)
   * - Setup, shift, ss_100C_1v60
     - +0.048 ns
     - +0.190 ns (``apb_rst_n`` to ``apb_pready``)
   * - Setup at tt / ff, func
     - +3.350 / +4.234 ns
     - +3.548 / +4.225 ns
   * - Hold, ff_n40C_1v95 / tt / ss
     - +0.055 / +0.098 / +0.244 ns
     - +0.050 / +0.078 / +0.215 ns
   * - Clock slew at tt
     - 96 ps
     - 104 ps
   * - Port skew, core_clk, ss
     - 0.39 ns
     - 0.60 ns (fails, scan ports)
   * - Placed cells, cell area
     - 49,427, 625,502 um2
     - 49,158, 621,607 um2
   * - Wire length
     - 3,293 mm
     - 3,309 mm
   * - Power, workload (estimate)
     - 133.6 mW
     - 133.2 mW
   * - Static IR drop (estimate)
     - 0.059%, 1.07 mV
     - 0.059%, 1.07 mV
   * - DRC, LVS, router markers, antennas
     - 0, pass, 0, 0
     - 0, pass, 0, 0

Diagnosis
---------

The two registers over the port skew limit are ``address_high_0[20]`` and ``[21]`` of
condition 6, the last flop of chain 2 and the first of chain 3. They are configuration
registers behind the clock gate ``config_clk[9]``, whose branch arrives 0.60 ns after the
mean at ss_100C_1v60 (0.32 ns at tt, 0.20 ns at ff). In ``func`` the scan ports have budgets,
so the flops that ``scan_in`` feeds and that feed ``scan_out`` count as port registers. The
chains are cut from one serpentine of all core flops by count, so which flop ends a chain
follows the placement, and the FIFO change of commit 9c4f97a moved the cuts onto two gated
registers. The fifth sign-off and the trial of 9c4f97a had ungated flops there by chance.

The record failed on the count of endpoints under timing exceptions, which moved by 32 of
18,322 with the new placement and repair. Every other recorded figure lay within its 2%.

Fix
---

Commit c061ea4 stitches the chains so that neither end of a chain is a synchronizer stage or a
register behind a clock gate. The nearest flop that may end the chain is swapped into the end
position (``settle_chain_end`` in ``flow/lib/scan.tcl``). On the placed database of that
commit, all sixteen chain ends are ungated, and ``address_high_0[20]`` is no longer one of them.
The record is renewed from the next uninterrupted run by a ``--record`` run, as the sign-off
allows when only the figures moved.
