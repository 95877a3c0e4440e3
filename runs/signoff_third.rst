Third sign-off: the first whole make signoff
============================================

``make signoff`` ran from a clean checkout of commit a571608 (synthesis without ABC's dc2
step, the record's checks at E4), with ``build/`` empty. Every stage ran, from synthesis to
the GDS, and then the whole sign-off in both modes at three corners. The run took about
2 hours 40 minutes, of which detailed routing took about 30 minutes and the sign-off's DRC
40 minutes. The project's own checks were stopped after the approved-list and floorplan
checks by a command meant for another run, so the scan shift and four-state simulations
have no result from it.

::

    SIGNOFF FAIL trigger_engine (not signed off): 26 passed; failed: slack, clocks
      fail setup/func/ss_100C_1v60: -0.078531 ns, u_header_intake.header_data[121]$_DFF_P_/Q
           to u_tag_table.g_entry_word[0].u_tag_sram.u_macro/csb1
      fail hold/func/ff_n40C_1v95: -0.010168 ns, g_condition[6].u_condition.occurrence_count[7]
           to g_condition[6].u_condition.occurrence[7]/SCD; 4 of 19751 endpoints miss
      fail port_skew/func/ss_100C_1v60/core_clk: 0.83782 ns (at most 0.5),
           u_summary_fifo.read_pointer_ahead[8]$_SDFFE_PP0P_/CLK at 4.623, mean 3.785

DRC, LVS, antennas, routing, the grid, IR drop, power, electrical, gate simulation,
equivalence and the crossings passed. The lock check read N/A, because the clean checkout
had no lock folder beside it.

The setup miss is the read-port path of run record grt_read_port_paths.rst, which global
routing had put at -0.425 ns. The hold misses are scan links, by up to 10 ps at the fast
corner. The port skew miss came from the clock tree stage's skew step, which had clocked
two registers of the FIFO read pointer 1 ns late, although ``fifo_rd_en`` reaches them from
a port.

Three changes followed. The read port's paths were shortened in the RTL (commit ff66263).
A timing ECO stage now runs on the routed layout, on parasitics extracted with the kit's
rules at both corners. It gives port registers their leaf clock back, repairs slew,
capacitance, setup and hold, and routes the layout again from its guides. On a copy of this
run's routed database, its extraction gave the same worst setup and hold slack as the
sign-off (-0.079 and -0.010 ns), and after the ECO the figures were +0.110 and +0.044 ns,
with no router marker and no antenna violation left.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func, ss_100C_1v60
     - -0.079 ns
   * - Setup WNS, shift, ss_100C_1v60
     - +0.183 ns
   * - Hold WNS, ff_n40C_1v95 and tt_025C_1v80
     - -0.010 ns and -0.002 ns
   * - Port skew, core_clk, ss_100C_1v60
     - 0.838 ns (limit 0.5)
   * - DRC, router violations
     - 0, 0
   * - LVS
     - pass
   * - Static IR drop
     - 0.059% (1.07 mV), an estimate, since the SRAMs are counted at 8 mW each
   * - Power, workload
     - 133.8 mW, of which 84.4 mW in the SRAMs, an estimate, since their views are
       typical only
   * - Cells placed, cell area
     - 49,215, 623,576 um2
   * - Utilization of the L core, routed (floorplan check)
     - 47.8%
   * - Approved list, routed netlist with fill and taps
     - 0 unapproved instances, 0 clock-tree-only cells off the clock network
