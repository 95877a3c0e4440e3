Fifth sign-off: SIGNOFF PASS
============================

The layout of the fourth sign-off was made again with the two ECO fixes of its record: the
ECO stage saves its database before it extracts again, and it repairs setup once more with
``scan_mode`` held at 1. The build and the checkout were those of the fourth sign-off, so
synthesis through detailed routing were kept by their content hashes, and ``make signoff``
at commit 5ad32d3 ran the ECO, fill, the GDS, the sign-off command and the project's checks.

The ECO gave the FIFO read-pointer registers their leaf clock back, resized 7 cells for
setup, inserted 20 hold buffers, and resized 3 cells on the path from ``apb_rst_n`` to
``apb_pready`` with the synchronizers bypassed. It routed the layout again, with no marker
and no antenna violation left after two rounds of diodes, and the whole stage took 21
minutes. The sign-off command took 23 minutes::

    SIGNOFF PASS trigger_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    checks: 5 passed, 0 failed

``runs/signoff.csv`` holds the figures that this run recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth sign-off
     - Fifth sign-off
   * - Setup WNS, func, ss_100C_1v60
     - +0.034 ns
     - +0.033 ns
   * - Setup WNS, shift, ss_100C_1v60
     - -0.168 ns
     - +0.048 ns
   * - Hold WNS, worst mode and corner
     - +0.056 ns (ff_n40C_1v95)
     - +0.055 ns (ff_n40C_1v95)
   * - Minimum-area violations, met3
     - 1,593
     - 0
   * - DRC, LVS
     - not finished, pass
     - 0, pass
   * - Skew at the port registers, core_clk
     - passed
     - 0.39 ns (limit 0.5)
   * - Clock slew at the sinks, tt_025C_1v80
     - passed
     - 96 ps
   * - Static IR drop (estimate)
     - not read
     - 0.059%, 1.07 mV
   * - Power, workload (estimate)
     - not read
     - 133.6 mW
   * - Cells placed, cell area
     - 49,428, 625,494 um2
     - 49,427, 625,502 um2
   * - Utilization of the L core, routed
     - not read
     - 47.9%
   * - Approved list, routed netlist
     - not run
     - 0 of 408,148 instances outside
   * - Scan shift, routed netlist
     - not run
     - 8 chains, 9,619 flops, pass
   * - Four-state reset simulation
     - not run
     - pass

Not judged by this run: density in DRC, and the insides of the SRAM macros, which DRC and LVS
take as black boxes. IR drop and power rest on the SRAMs' typical-only views and the 8 mW that
the specification counts for each, so they are estimates.
