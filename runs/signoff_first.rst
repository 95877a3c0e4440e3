First full sign-off
===================

The first routed layout (synthesis without arithmetic sharing, the event-record skew at the
tree) routed in 24 minutes on 8 threads with no marker left, and streamed to GDS with the
kit's cell and SRAM layouts. ``signoff run signoff/trigger_engine.toml -j 8`` took 28 minutes
and ended::

    SIGNOFF FAIL trigger_engine (not signed off): 25 passed; failed: drc, slack, clocks, electrical, record

Setup was met in both modes at every corner (+0.126 ns at ss_100C_1v60 in ``func``, where
global routing had estimated -0.115 ns). LVS, routing, antennas, the grid, IR drop (0.06%),
power (131 mW), gate simulation, equivalence and the crossings passed. The misses and their
causes:

- electrical, 1,433 pins over the SDC's 0.75 ns at ss_100C_1v60, worst 6.45 ns on the
  ``scan_en`` net::

      fanout_33467_672/A    0.750000    6.445700   -5.695700 (VIOLATED)

  The fanout tree of ``scan_en``, which the placement stage builds, hangs on the port with no
  buffer in front of it, and repair never touched it, because case analysis holds
  ``scan_en`` and ``scan_mode`` constant and repair skips constant nets. Most of the other
  misses came from wire that detailed routing and the extracted parasitics added to nets
  that repair had left within a 10% margin. One SRAM output (``dout1[25]`` of T2) drove
  32.6 fF against its 27.6 fF limit.
- slack, hold at every corner, 13 endpoints at ff_n40C_1v95, worst -0.047 ns (-0.056 ns at
  tt_025C_1v80), all on scan links from a Q to the next flop's SCD, inside the conditions.
  The flow repaired hold with a 0.05 ns margin on global-route parasitics.
- clocks, 9 clock pins over 150 ps at tt_025C_1v80, worst 209 ps at
  ``u_tag_table.lookup_address[17]``, a register that the tree builder hung on a branch net,
  and on one ``apb_clk`` leaf net and one delay buffer of the gate tree.
- drc, 26 ``npc.2`` markers, every one where an ``and2_0`` abuts an ``o21ai_0`` on its left.
- record, no ``runs/signoff.csv`` yet.

Fixes for the next run: the global-route repair releases ``scan_en`` and ``scan_mode`` from
case analysis while it repairs slew and capacitance, with 40% margins; hold is repaired with
a 0.1 ns margin; the clock stage gives every clock net whose sinks see more than 0.15 ns at
the slow corner a split behind new ``clkbuf_8`` cells; and ``and2_0`` gets one site of
padding on its left at every legalization.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - setup, worst of both modes and all corners
     - +0.126 ns
   * - hold, worst
     - -0.056 ns (tt_025C_1v80), 13 endpoints at ff_n40C_1v95
   * - slew over the SDC limit, ss_100C_1v60
     - 1,433 pins, worst 6.45 ns
   * - clock pin slew at tt_025C_1v80
     - 209 ps, 9 pins over 150 ps
   * - DRC
     - 26 (npc.2)
   * - router violations, LVS
     - 0, pass
   * - IR drop, power
     - 0.06%, 131 mW
   * - cell area, utilization
     - 548,811 um2, 34.6%
