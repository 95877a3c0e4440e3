Runs
====

Each row is one run of the flow on the full design. Timing is at ss_100C_1v60 in ``func``
with 5% OCV and the specification's uncertainties. Placement runs use ideal clocks and
placement parasitics. Area is the design area that OpenROAD reports (cells and macros).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 12 conditions, default adder mapping
     - before 9594f1b
     - 9_place
     - -3.762
     - -37.547
     - not run
     - not run
     - not run
     - not read
     - synth_adders.rst
   * - 12 conditions, Han-Carlson adders
     - before 9594f1b
     - 9_place
     - -0.490
     - -3.161
     - not run
     - not run
     - not run
     - not read
     - synth_adders.rst
   * - 16 conditions
     - c867545
     - 9_place
     - -1.510
     - -5.501
     - not run
     - not run
     - not run
     - 2,343,378
     - place_scanner_coarse_time.rst
   * - 16 conditions, scanner coarse times registered
     - 42c43c7
     - 9_place
     - +0.016
     - 0.000
     - not run
     - not run
     - not run
     - 2,344,346
     - place_scanner_coarse_time.rst
   * - first clock tree, SRAM clocks on their own tree
     - before 5caa70d
     - 10_cts
     - -0.243
     - -0.615
     - +0.030 (ff)
     - not run
     - not run
     - 547,720 (cells)
     - cts_sram_clocks.rst
   * - SRAM clock pins driven from the register tree
     - before 5caa70d
     - 10_cts
     - +0.125
     - 0.000
     - +0.036 (ff)
     - not run
     - not run
     - 524,171 (cells)
     - cts_sram_clocks.rst
   * - first global route
     - before 5caa70d
     - 11_global_route
     - not read
     - not read
     - not read
     - 72
     - not run
     - not read
     - grt_macro_edges.rst
   * - pins on tracks, SRAM top edges moved
     - 5caa70d
     - 11_global_route
     - -1.216
     - -6.927
     - +0.051 (ff)
     - 0
     - not run
     - 2,402,269
     - grt_macro_edges.rst, synth_latency_subtract.rst
   * - pins on tracks, SRAM top edges moved
     - 5caa70d
     - 9_place
     - -0.894
     - -1.472
     - not run
     - not run
     - not run
     - not read
     - synth_latency_subtract.rst
   * - as above, synthesis without arithmetic sharing
     - 3850393
     - 9_place
     - +0.037
     - 0.000
     - not run
     - not run
     - not run
     - not read
     - synth_latency_subtract.rst
   * - event record registers clocked later at the tree
     - after 5caa70d
     - 11_global_route
     - -0.484
     - -0.919
     - +0.047 (ff)
     - 0
     - not run
     - 2,403,739
     - grt_event_record_skew.rst
   * - as above, synthesis without arithmetic sharing
     - after 3850393
     - 11_global_route
     - -0.115
     - -0.115
     - +0.048 (ff)
     - 0
     - not run
     - 2,408,761
     - grt_event_record_skew.rst
   * - first routing and full sign-off
     - after 3850393
     - sign-off (FAIL)
     - +0.126
     - 0.000
     - -0.056 (tt)
     - 0
     - 26
     - 2,352,929
     - signoff_first.rst
   * - second routing, scan-enable repair, clock splits
     - 139d3e3
     - sign-off, stopped after placement
     - -0.255
     - -0.255
     - met
     - 0
     - not run
     - not read
     - signoff_second.rst
   * - record checks at E4, stock ABC script
     - 0ed9828
     - 11_global_route, stopped
     - -1.171 (9_place)
     - -3.967 (9_place)
     - +0.092 (ff, 10_cts)
     - not read
     - not run
     - not read
     - synth_abc_dc2.rst
   * - synthesis without ABC's dc2
     - a571608
     - 11_global_route
     - -0.425
     - -0.425
     - +0.085 (ff)
     - 0
     - not run
     - 2,483,625
     - synth_abc_dc2.rst, grt_read_port_paths.rst
   * - make signoff from a clean checkout
     - a571608
     - sign-off (FAIL: slack, clocks)
     - -0.079
     - -0.079
     - -0.010 (ff)
     - 0
     - 0
     - 2,483,958
     - signoff_third.rst
   * - ECO stage on a copy of the above
     - c6761e0, scratch
     - 12_eco
     - +0.110
     - 0.000
     - +0.044 (ff)
     - 0
     - 0 (router)
     - 2,484,543
     - signoff_third.rst
   * - frozen RTL, routed ECO, make signoff
     - ff66263 RTL, c6761e0 flow
     - sign-off, stopped in DRC (FAIL: slack, routing)
     - -0.168 (shift), +0.034 (func)
     - -0.168
     - +0.056 (ff)
     - 0
     - 1,593 (met3 min area)
     - 2,485,876
     - signoff_fourth.rst
   * - fifth sign-off, assembled from restarted runs: as above, ECO saves before extracting,
       repairs with scan_mode at 1
     - ff66263 RTL, 5ad32d3 flow
     - sign-off (SIGNOFF PASS, 29 passed; faults, record and rebuilt not judged)
     - +0.033
     - 0.000
     - +0.055 (ff)
     - 0
     - 0
     - 2,485,885
     - signoff_fifth.rst
   * - FIFO read registers held by their pins, APB handshake pins by apb_rst_n, incremental ECO
       route (trial, partly restarted)
     - 9c4f97a
     - sign-off (SIGNOFF PASS, 29 passed; faults, record and rebuilt not judged)
     - +0.370
     - 0.000
     - +0.051 (ff)
     - 0
     - 0
     - 2,486,129
     - worst_paths.rst, eco_incremental_route.rst
   * - first uninterrupted make signoff, APB pins as before
     - 01e8ce8
     - sign-off (SIGNOFF FAIL: clocks, scan port skew 0.60 ns, and record)
     - +0.190
     - 0.000
     - +0.050 (ff)
     - 0
     - 0
     - 2,481,990
     - signoff_sixth.rst
   * - second uninterrupted make signoff, gated registers off the chain ends
     - 20cd26c (layout c061ea4)
     - sign-off (SIGNOFF FAIL on the record alone, excepted endpoints 18,374 against 18,322;
       30 passed, faults 12 of 12; the project's checks pass)
     - +0.192
     - 0.000
     - +0.052 (ff)
     - 0
     - 0
     - 2,482,402
     - signoff_seventh.rst
   * - release run on that build, record renewed
     - 2e4ff87
     - sign-off with release bars (SIGNOFF PASS, 32 passed, nothing open)
     - +0.192
     - 0.000
     - +0.052 (ff)
     - 0
     - 0
     - 2,482,402
     - release_1_0.rst
   * - uninterrupted make signoff for release 1.1, layout inputs unchanged
     - b392e9f (layout c061ea4)
     - sign-off (SIGNOFF PASS, 31 passed, lock not applicable without the locked limits beside
       the clone; record 19 of 19, faults 13 of 13; the project's 7 checks pass)
     - +0.192
     - 0.000
     - +0.052 (ff)
     - 0
     - 0
     - 2,482,402
     - release_1_1.rst
   * - release run on that build
     - b392e9f
     - sign-off with release bars (SIGNOFF PASS, 32 passed, nothing open)
     - +0.192
     - 0.000
     - +0.052 (ff)
     - 0
     - 0
     - 2,482,402
     - release_1_1.rst
   * - clock tree trial e2 on the release 1.1 placement: ``clkbuf_8`` leaves
     - e8d1b50 settings
     - 10_cts
     - +1.898
     - 0.000
     - +0.088 (ff)
     - not run
     - not run
     - 550,114 (cells)
     - power_recovery.rst
   * - clock tree trial e6: ``clkbuf_8`` leaves and trunk
     - e8d1b50 settings
     - 10_cts
     - +1.628
     - 0.000
     - +0.088 (ff)
     - not run
     - not run
     - 543,700 (cells)
     - power_recovery.rst
   * - clock tree trial e13: ``clkbuf_8`` leaves, trees behind the gates sized by slew
     - e8d1b50
     - 10_cts
     - +1.898
     - 0.000
     - +0.094 (ff)
     - not run
     - not run
     - 538,715 (cells)
     - power_recovery.rst
   * - first layout of release 1.2: SRAM gates, tree sized to its load, 30% margins, diodes after routing
     - 7bec519
     - sign-off without sources, DRC, LVS and faults (FAIL: clocks, port skew and clock slew)
     - +0.215
     - 0.000
     - +0.052 (ff)
     - 0
     - not run
     - 578,455 (cells)
     - power_recovery.rst
   * - second layout: scan chains restitched by leaf, jumpers, gated trees to 0.16 ns, port registers delayed in the ECO
     - af4e99d
     - the same groups (FAIL: clocks, port skew and clock slew; electrical)
     - +0.330
     - 0.000
     - +0.055 (ff)
     - 0
     - not run
     - 576,434 (cells)
     - power_recovery.rst
   * - third layout: the second's routed database with the ECO redone
     - c95e918
     - the same groups (FAIL: clocks, port skew; electrical)
     - +0.330
     - 0.000
     - +0.056 (ff)
     - 0
     - not run
     - 576,726 (cells)
     - power_recovery.rst
   * - fourth layout: scan chain ends as port registers, driver sizing after the ECO
     - 4c196b6
     - the same groups with ``--record`` (PASS but for the pending rows of the fixed misses),
       then the groups left out in a second run (PARTIAL, 12 passed), so every group passed
     - +0.330
     - 0.000
     - +0.056 (ff)
     - 0
     - not run
     - 576,829 (cells)
     - power_recovery.rst
   * - uninterrupted ``make signoff`` of release 1.2, with the locked limits beside the clone
     - 89193b7
     - sign-off, every group (SIGNOFF PASS, 32 passed, lock judged; record 19 of 19, faults
       13 of 13; the project's 7 checks pass)
     - +0.330
     - 0.000
     - +0.056 (ff)
     - 0
     - 0
     - 576,829 (cells)
     - release_1_2.rst
   * - release 1.2: ``signoff run --release`` on that build
     - 89193b7
     - sign-off, every group (SIGNOFF PASS, 32 passed, nothing open)
     - +0.330
     - 0.000
     - +0.056 (ff)
     - 0
     - 0
     - 576,829 (cells)
     - release_1_2.rst
   * - release 1.2 layout with ``hold4623`` taken out, scratch timing sessions only
     - 89193b7
     - sign-off timing, every corner and mode, no rebuild
     - +1.069
     - 0.000
     - +0.056 (ff)
     - not run
     - not run
     - 576,819 (cells)
     - hold_cell_fifo_rd_en.rst
   * - forced trigger ECO, run 5: reset term on the FIFO's forced write
     - before 53a6bef
     - ECO to the filled database, the flow's figures only
     - +0.462 (flow, ``func``)
     - 0.000
     - +0.056 (ff)
     - not read
     - 0 (router)
     - 577,638 (cells)
     - eco_force_trigger.rst
   * - forced trigger ECO, run 6: sizing in the session that extracted
     - 53a6bef
     - ECO to the filled database and views; the LEF lost a met3 patch of ``scan_in[7]``
     - +0.768 (flow, ``func``)
     - 0.000
     - +0.056 (ff)
     - not read
     - 0 (router)
     - 577,604 (cells)
     - eco_force_trigger.rst
   * - forced trigger ECO, run 7: three sessions
     - 7726ba4
     - sign-off of the ECO, every group (FAIL: ``electrical`` 18 pins over 0.75 ns of slew,
       ``frozen`` an unmatched exception, ``record`` no row)
     - +0.330
     - 0.000
     - +0.056 (ff)
     - not read
     - 0
     - 577,604 (cells)
     - eco_force_trigger.rst
   * - forced trigger ECO, run 8: new loads behind buffers of their own
     - c473eb9
     - sign-off of the ECO, every group with ``--record`` (SIGNOFF PASS, 32 passed, 307 nets
       rerouted); the project's checks pass on its layout
     - +0.330
     - 0.000
     - +0.056 (ff)
     - not read
     - 0
     - 577,848 (cells)
     - eco_force_trigger.rst
   * - release 1.3 with the holding register change: uninterrupted ``make signoff``
     - 5ac007b
     - both layouts from an empty build; release 1.2 SIGNOFF PASS (32 passed); the ECO failed
       ``rebuilt`` (views of the forced trigger alone) and ``record``; 18 of 19 checks pass
     - +0.330
     - 0.000
     - +0.056 (ff)
     - not read
     - 0
     - 577,880 (cells)
     - eco_apb_holding_enable.rst
   * - release 1.3, views renewed, ``--record``
     - a0cc53f
     - sign-off of the ECO, every group (SIGNOFF PASS, 32 passed, 324 nets rerouted)
     - +0.330
     - 0.000
     - +0.056 (ff)
     - not read
     - 0
     - 577,880 (cells)
     - eco_apb_holding_enable.rst
   * - release 1.3, release run of the ECO's configuration
     - d768be6
     - sign-off of the ECO with ``--release`` (SIGNOFF PASS, 33 passed, nothing pending)
     - +0.330
     - 0.000
     - +0.056 (ff)
     - not read
     - 0
     - 577,880 (cells)
     - eco_apb_holding_enable.rst
   * - release 1.3 build, release run of the release 1.2 configuration
     - 32355b2
     - sign-off of release 1.2 with ``--release`` (SIGNOFF PASS, 32 passed, nothing pending)
     - +0.330
     - 0.000
     - +0.056 (ff)
     - not read
     - 0
     - 576,829 (cells)
     - eco_apb_holding_enable.rst

   * - release 1.2 flow rebuilt on this machine, GDS antenna check
     - 8ac444c
     - GDS: 30 nets over an antenna ratio on met3 (sign-off ``antenna`` had passed)
     - not run
     - not run
     - not run
     - not read
     - not run
     - not read
     - antenna_diode_gate_area.rst
   * - corrected diode and SRAM gate areas, routed repair with a 10% margin
     - 4be3a8c
     - sign-off with ``--record``: FAIL ``electrical``, one pin at 0.7616 ns of 0.75 ns slew
     - +0.334
     - 0.000
     - +0.055 (ff)
     - not read
     - 0
     - 577,807 (cells)
     - antenna_diode_gate_area.rst
   * - sizing stage in passes, a buffer halfway along a wire
     - 8762be9
     - sign-off with ``--record`` (SIGNOFF PASS, 31 passed); GDS: no net over an antenna ratio
     - +0.334
     - 0.000
     - +0.055 (ff)
     - not read
     - 0
     - 577,824 (cells)
     - antenna_diode_gate_area.rst
   * - forced trigger ECO on the layout of 8762be9
     - 8762be9
     - sign-off of the ECO with ``--record`` (SIGNOFF PASS, 32 passed); GDS: no net over an antenna ratio
     - +0.334
     - 0.000
     - +0.055 (ff)
     - not read
     - 0
     - 579,036 (cells)
     - antenna_diode_gate_area.rst
   * - both layouts of 8762be9, views and figures committed
     - 0b0ee8c
     - sign-off of both configurations (SIGNOFF PASS, 32 and 33 passed, ``record`` compared)
     - +0.334
     - 0.000
     - +0.055 (ff)
     - not read
     - 0
     - 577,824 and 579,036 (cells)
     - antenna_diode_gate_area.rst

Sign-off verdicts
-----------------

The sixth run, the first uninterrupted ``make signoff``, failed the clock check because two
gated configuration registers sat at the ends of scan chains 2 and 3. Commit c061ea4 keeps such
registers off the chain ends. The seventh run missed only the record, because one recorded
figure had moved. As the sign-off allows in that case, ``runs/signoff.csv`` was renewed by a
``--record`` run on the same build, and the sign-off command was then run again on it with the
release bars, which is release 1.0.

Release 1.1 and release 1.2 were each judged by one uninterrupted ``make signoff`` from an empty
build and a release run on that build. The uninterrupted run of release 1.1 had no locked
limits beside its clone, so ``lock`` had nothing to judge there and the release run judged it.
Both runs of release 1.2 judged ``lock``. Before them, the four layouts of release 1.2 were
judged on the dev build in partial runs, and the fourth passed every group over two runs.

The uninterrupted ``make signoff`` of the release 1.3 ECO with the holding register change
passed release 1.2 and failed the ECO's ``rebuilt`` and ``record``, because the committed ECO
views and figures were those of the forced trigger alone. The views were renewed, and a
``--record`` run and release runs of both configurations on the same build passed.

The GDS of the release 1.2 layout broke the antenna rule on 30 nets that the sign-off's
``antenna`` check had passed, because the router's checker counted the kit's diodes as gates.
Both layouts of 8762be9 passed with ``--record`` after their views were renewed, and no
uninterrupted ``make signoff`` has judged them.
