Release 1.2
===========

Release 1.2 recovers workload power and cell area on the release 1.1 block. The outline, pins,
interface, clocks, modes and every target of the specification are unchanged. Its goals, at most
120 mW on the workload and 590,000 um2 of cells, stand as ``[[goal]]`` entries in
``signoff/trigger_engine.toml``. The layout inputs are those of commit 4c196b6, and the changes
are these:

- Clock gates on the SRAM ports that idle most of the time (both FIFO ports, the tag read
  ports and the shadow write port), each open in the cycle of an access and the one after. This
  is the only RTL change (commit bbb6b13, design review SG-1 to SG-5). The SRAM views charge
  every clock edge whether the port is selected or not, so the gates save about 8.6 mW on the
  workload, an estimate on the typical-only views (plan, section SRAM clock gates).
- A clock tree sized to its load: ``clkbuf_8`` leaves of up to 20 registers within 60 um in
  place of ``clkbuf_16`` leaves, and the trees behind the configuration clock gates sized by
  slew (plan, section Clock tree).
- Repair margins after global routing of 30% in place of 40%, derived from the release 1.1
  layout's estimated and extracted nets, jumpers on the global routes, and antenna diodes only
  on the nets that the routed wires break (plan, section Repair margins, diodes and hold).
- Scan chains restitched leaf by leaf at the clock tree stage, which cut that stage's hold
  cells from 1,422 to 739 on the new tree.
- In the ECO, port registers clocked later where the tree reaches them well before its mean,
  and a stage after the ECO that sizes up the drivers that the extracted wires overload.

power_recovery.rst gives each change with its cause and figures, failed attempts included, and
power_baseline.rst (made by ``make power-report``) the breakdown of release 1.1 that gave the
reasons.

Uninterrupted make signoff
--------------------------

``make signoff`` was started once at commit 89193b7, in a fresh clone whose parent folder
also held the locked limits folder, with ``build/`` a link to a new, empty folder outside the
checkout, with the thread counts of ``flow/config.mk`` (4 for the stages, 8 for detailed
routing, the ECO and the sizing stage) and 8 sign-off jobs. Nothing was changed or restarted
while it ran. It took 11,138 s and ended::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    ...
    PASS  lvs          11 of 11 items passed, 1207 s
    PASS  drc          3 of 3 items passed, 2192 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       13 of 13 items passed, 336 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS trigger_engine: 32 passed; not applicable: frozen, levels
    ...
    checks: 8 passed, 0 failed

The last line counts the sign-off command and the project's seven checks. ``lock`` judged the project against the locked limits folder beside
the clone and passed. ``record`` passed without a ``--record`` run: every recorded figure came
out equal to ``runs/signoff.csv``, which the fourth layout's dev build gave. ``goals`` holds the
two goals of release 1.2 (power 119.77 mW against 120, cell area 576,829 um2 against 590,000)
and the four of the specification.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis to scan insertion (1 to 7)
     - 45
   * - global placement
     - 44
   * - placement and repair
     - 458
   * - clock tree
     - 108
   * - global routing, repair and jumpers
     - 1,577
   * - detailed routing, three antenna rounds and extraction
     - 3,001
   * - ECO (port register delays, repair, incremental route of 158 changed nets, three antenna rounds)
     - 1,313
   * - driver sizing (4 cells, incremental route of 6 nets, two antenna rounds)
     - 980
   * - fill, GDS and views (antenna figures, four timing models, two SDC)
     - 333
   * - sign-off command, every group
     - 2,542
   * - the project's own checks (clock report, view check and its damaged views, cells, floorplan, scan shift, four-state reset)
     - 721
   * - whole ``make signoff``, wall clock
     - 11,138

The detailed routing and ECO stages reported the same figures, line for line, as on the dev
build on which the fourth layout was judged. Every sign-off figure equals the one recorded from
that build, the four clock reports equal the dev build's after their first line, and the views
that the run built are byte for byte the ones committed under ``views/`` in 89193b7.

Release run
-----------

The release run is ``signoff run signoff/trigger_engine.toml --release -j 8`` on the same
build and clone, with the locked limits folder beside it. It took 2,467 s and ended::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  clocks       16 of 16 items passed, 333 s
    PASS  lvs          11 of 11 items passed, 1085 s
    PASS  drc          3 of 3 items passed, 2085 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       13 of 13 items passed, 375 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS trigger_engine: 32 passed; not applicable: frozen, levels

It ran while the project's own checks of ``make signoff`` were still running on the same
build, with an output folder of its own.

Figures against release 1.1
---------------------------

Power is the sign-off's figure on the workload at tt_025C_1v80, and it rests on the SRAMs'
typical-only views, as do the split by class and the IR drop, so they are estimates. The split
and the cell counts come from ``make power-report`` on each build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (b392e9f)
     - Release 1.2 (89193b7)
   * - Power on the workload (mW)
     - 133.2
     - 119.8 (goal 120)
   * - SRAMs with the 56 mW allowance / clock network / sequential / combinational (mW)
     - 84.5 / 19.9 / 17.4 / 11.4
     - 75.8 / 15.3 / 17.5 / 11.2
   * - Cell area without fill, decap and taps (um2)
     - 622,019
     - 576,829 (goal 590,000)
   * - Cells placed
     - 49,384
     - 47,586
   * - Clock tree ``clkbuf_16`` / ``clkbuf_8`` / ``clkbuf_4``
     - 1,547 / 20 / 0
     - 130 / 1,186 / 324
   * - ``buf_6`` / ``buf_8``
     - 2,590 / 1,782
     - 2,251 / 1,762
   * - Antenna diodes
     - 3,110
     - 1,761
   * - Hold cells (``dlygate4sd3_1``)
     - 715
     - 772
   * - Setup, ``func``, ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95 (ns)
     - +0.910 / +3.636 / +4.285
     - +0.574 / +3.570 / +4.263
   * - Setup, ``shift``, ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95 (ns)
     - +0.192 / +1.264 / +1.706
     - +0.330 / +1.345 / +1.769
   * - Hold, both modes, ff_n40C_1v95 / tt_025C_1v80 / ss_100C_1v60 (ns)
     - +0.052 / +0.082 / +0.227
     - +0.056 / +0.088 / +0.202
   * - Clock latency at the registers, ss_100C_1v60 (ns)
     - 3.75
     - 4.24
   * - Port skew, ss_100C_1v60 (ns)
     - 0.40
     - 0.44
   * - Clock slew at the sinks, tt_025C_1v80 (ps)
     - 106
     - 143
   * - IR drop, ``VPWR``
     - 0.059%
     - 0.057%
   * - Wire length (m)
     - 3.309
     - 3.364

The recovery spent 0.336 ns of setup in ``func`` at the slow corner. The worst path now runs
from ``fifo_rd_en``, through a 1.13 ns hold delay cell (``hold4623``) that hold repair put at
the input at the clock tree stage, to the FIFO's output register, whose clock the ECO delays by
0.39 ns to hold the port skew. The clock tree stage needed that cell for a hold check at placement that the sign-off corners do not need (run record hold_cell_fifo_rd_en.rst). Setup
in ``shift`` gained 0.138 ns, and hold at the fast corner gained too. Hold cells grew by 57: 89
more at the clock tree stage (725 against 636), 5 more after global routing (34 against 29) and
37 fewer in the ECO (13 against 50).

Views
-----

``make views`` wrote the release's views into ``build/views/``: the GDS, the abstract LEF, the
four timing models, the routed netlist, SPEF at ss_100C_1v60 and ff_n40C_1v95, the SDC of
``func`` and of ``shift``, and the pin order. The LEF, the timing models and the pin order are
committed under ``views/``, and the sign-off's ``rebuilt`` check holds them to the built ones.
The integration notes were read again from the 1.2 layout.

Not run or not covered
----------------------

- Power and IR drop rest on the SRAMs' typical-only views. The power goal is met with 0.2 mW
  to spare.
- The tag table's write ports stay free-running, because the locked inside testbench's
  collision monitor counts their clock's edges (design review SG-1), about 6.4 mW of the views'
  clock energy.
- Nothing tests the edge that each SRAM gate passes after an access to close the macro's row
  (design review SG-2). No model holds the row open, and the sign-off's mutants set aside a
  mutant that drops that edge as a change of a RAM's idle pins.
- Detailed routing with its antenna rounds is the longest stage (3,001 s, against 1,473 s in
  release 1.1), because the diodes that release 1.2 inserts only after routing take up to three
  more routing passes. The time of each pass was not measured separately.
- The sign-off's DRC does not check density, and the SRAM insides are black boxes to DRC and
  LVS.
