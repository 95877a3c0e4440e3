Seventh sign-off: the second uninterrupted make signoff
=======================================================

``make signoff`` was started once at commit 20cd26c (layout inputs as at c061ea4, which keeps
gated registers off the chain ends), in a fresh clone with ``build/`` a link to a new, empty
folder, with the thread counts of ``flow/config.mk`` and 8 sign-off jobs. Nothing was changed
or restarted while it ran. The sign-off command ended::

    PASS  clocks       16 of 16 items passed, 336 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       12 of 12 items passed, 329 s
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 18374, recorded as 18322 (within 0.02)
    SIGNOFF FAIL trigger_engine (not signed off): 30 passed; failed: record;
            not applicable: frozen, rebuilt, levels

The project's own checks all passed: the hand-off views and their damaged-view test, approved
cells (0 of 408,196 instances outside the list), the floorplan (47.8% of the L core), the scan
shift through 8 chains of 9,619 flops and the four-state reset. The only miss is the record: the count of endpoints under timing exceptions moved by 52 from
the figure recorded at the fifth sign-off, while every other recorded figure lay within its
bound. As the sign-off allows when only the figures moved, ``runs/signoff.csv`` was renewed by
a ``--record`` run of the checks that give the recorded figures (bench, size, placement,
routing, power, slack, exceptions, constrained, sdc, goals) on this build, and committed
(2e4ff87). The sign-off command was then run again on the same build, as the release run
(run record release_1_0.rst).

The scan ports' skew, which failed the sixth sign-off, is now 0.40 ns at ss_100C_1v60 against
0.5 ns, at ``read_pointer_ahead[4]``, a FIFO read register that is 0.40 ns early.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis to scan insertion (1 to 7)
     - 48
   * - global placement
     - 38
   * - placement and repair
     - 456
   * - clock tree
     - 91
   * - global routing, repair and antennas
     - 2,218
   * - detailed routing and extraction
     - 1,315
   * - ECO (incremental route of 184 new nets)
     - 535
   * - fill, GDS and views
     - 170
   * - sign-off command, every group (alongside the record run and the release run)
     - 2,404
   * - the project's own checks
     - 437
   * - whole ``make signoff``, wall clock
     - 7,724

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth (5ad32d3)
     - Sixth (01e8ce8)
     - Seventh (20cd26c)
   * - Setup, func, ss_100C_1v60
     - +0.033 ns
     - +0.888 ns
     - +0.910 ns (``fifo_rd_en`` to ``fifo_rd_data[1]``)
   * - Setup, shift, ss_100C_1v60
     - +0.048 ns
     - +0.190 ns
     - +0.192 ns (``apb_rst_n`` to ``apb_pready``)
   * - Setup at tt / ff, func
     - +3.350 / +4.234 ns
     - +3.548 / +4.225 ns
     - +3.636 / +4.285 ns
   * - Setup at tt / ff, shift
     - +1.197 / +1.672 ns
     - +1.264 / +1.705 ns
     - +1.264 / +1.706 ns
   * - Hold, ff_n40C_1v95 / tt / ss
     - +0.055 / +0.098 / +0.244 ns
     - +0.050 / +0.078 / +0.215 ns
     - +0.052 / +0.082 / +0.227 ns
   * - Clock slew at tt
     - 96 ps
     - 104 ps
     - 106 ps
   * - Port skew, core_clk, ss
     - 0.39 ns
     - 0.60 ns (fails)
     - 0.40 ns
   * - Placed cells, cell area
     - 49,427, 625,502 um2
     - 49,158, 621,607 um2
     - 49,384, 622,019 um2
   * - Wire length
     - 3,293 mm
     - 3,309 mm
     - 3,309 mm
   * - Power, workload (estimate)
     - 133.6 mW
     - 133.2 mW
     - 133.2 mW
   * - Static IR drop (estimate)
     - 0.059%, 1.07 mV
     - 0.059%, 1.07 mV
     - 0.059%, 1.07 mV
   * - DRC, LVS, antennas
     - 0, pass, 0
     - 0, pass, 0
     - 0, pass, 0
   * - Faults caught
     - not judged
     - 12 of 12
     - 12 of 12

What went unchecked: metal density (the deck runs without it), the insides of the SRAM macros
(black boxes to DRC and LVS), and every figure that rests on the SRAMs' typical-only views
(paths through the macros, power and IR drop) is an estimate.
