Hold cell on fifo_rd_en in release 1.2
======================================

In release 1.2 the worst ``func`` setup path at ss_100C_1v60 (+0.574 ns) starts at
``fifo_rd_en`` and passes ``hold4623``, a ``dlygate4sd3_1`` that sits between the port and its
input buffer ``input130``. Every endpoint of the port lies behind that buffer, so the cell delays
the FIFO's read data registers as well as the read control. The clock tree stage inserted it.
Every figure comes from the release 1.2 build (``make signoff`` of 89193b7) or from the scratch
sessions listed at the end, which read that build and never wrote into it.

Cause
-----

A copy of ``flow/scripts/10_cts.tcl`` was run on a copy of the build's ``9_place.odb``, once as
it stands and once stopped before ``repair_both_corners`` to save the database and time it. The
plain rerun wrote a log equal to the build's own, with the same 739 hold buffers and the same
figures. With ``set_debug_level RSZ repair_hold 3`` the repair names the endpoint that it was
fixing when it made the cell::

    [DEBUG RSZ-repair_hold] repair end u_summary_fifo.popped$_SDFF_PP0_/D hold_slack=-0.176 setup_slack=6.028
    [DEBUG RSZ-repair_hold]  fifo_rd_en hold_slack=-0.142/-0.176 setup_slack=2.054/2.318 fanouts=1
    [DEBUG RSZ-repair_hold]  insert hold4623

The check is the hold of ``fifo_rd_en`` into ``u_summary_fifo.popped`` in ``func``, the only mode
that the stage reads. It failed at both loaded corners, by 0.176 ns at ss_100C_1v60 (falling
data) and by 0.142 ns at ff_n40C_1v95 (rising data), against the stage's target of +0.1 ns
(``HOLD_MARGIN``). Before the repair 25 endpoints of the port were under that target at
ff_n40C_1v95, eight of them below zero (``popped``, ``fifo_empty``, ``read_pending``,
``spare_valid`` and four ``spare_data`` bits). At ss_100C_1v60 only ``popped`` and
``fifo_empty`` were under it.

The input delay counts from the clock pin of a register near the registers' mean arrival, with
a minimum of 0.0 ns. ``popped`` is clocked from the branch ``clkbuf_4_12_0_core_clk_regs``,
``clkbuf_6_50_0_core_clk_regs`` and ``clkbuf_leaf_411_core_clk_regs`` at the bottom edge, and on
the placement estimate its clock came 0.94 ns (ss) and 0.38 ns (ff) after that of the reference
register. About 0.43 ns (ss) and 0.17 ns (ff) of that gap is the 5% early and late derate on the
two clock paths. They share only the port and the root buffer, and the report gives no
reconvergence credit for a reference pin (0.000). The data path (port, ``input130``,
``_49022_``, ``_49922_``) is only 0.61 ns (ss) and 0.25 ns (ff) long.

.. list-table:: Hold of fifo_rd_en into popped (ns)
   :header-rows: 1

   * - Term
     - Stage, ss_100C_1v60
     - Stage, ff_n40C_1v95
     - Sign-off without the cell, ss_100C_1v60
     - Sign-off without the cell, ff_n40C_1v95
   * - Reference register clock, early
     - 3.861
     - 1.501
     - 4.026
     - 1.431
   * - ``popped`` clock, late
     - 4.799
     - 1.883
     - 4.435
     - 1.595
   * - Data path from the port
     - 0.613
     - 0.248
     - 0.650
     - 0.259
   * - Library hold time
     - -0.199
     - -0.042
     - -0.200
     - -0.042
   * - Hold uncertainty
     - 0.050
     - 0.050
     - 0.050
     - 0.050
   * - Slack
     - -0.176
     - -0.142
     - +0.391
     - +0.087

The repair walks the failing path from its start and buffers the first driver whose loads fail
and have the setup slack to spare. Here that driver is the port itself, whose only load,
``input130/A``, had 2.05 ns of setup at ss_100C_1v60, so the cell went in front of the whole
fan-out. The hold cell gives 0.35 to 0.40 ns at ff_n40C_1v95 but 1.09 to 1.13 ns at
ss_100C_1v60, where 0.28 ns was needed. Setup from the port fell from +2.054 ns to +0.969 ns
in the stage's own report, where the path was already the worst, and to +0.574 ns at sign-off.
The loss after the clock tree stage was not traced.

On the routed layout the branch to ``popped`` is lighter than the estimate had it.
``clkbuf_4_12_0_core_clk_regs`` drives 165 fF at ff_n40C_1v95 against 237 fF estimated, and
``clkbuf_6_50_0_core_clk_regs`` 126 fF against 162 fF. ``popped`` is clocked 0.29 ns earlier
at ff_n40C_1v95, and the check holds without the cell (table above).

These causes were ruled out:

- Several corners in one session. On the saved database before the repair, with the reference
  pin picked afresh, a session with ss_100C_1v60 alone gives -0.118 ns at the pin and one with
  ff_n40C_1v95 alone -0.112 ns. A session with both corners gives -0.115 ns at each.
- The reference pin that the stage picked (``g_condition[7].u_condition.address_high_1[10]``).
  The SDC is read straight after the tree is built, before the trees behind the clock gates are
  sized, and the pin kept by then was 0.03 ns (ff) to 0.06 ns (ss) worse than a fresh pick. This
  adds to the miss but does not make it.
- The scan mode. ``shift`` gives the same hold at the pin in every session, and the stage does
  not read it.
- The clock gate enables. The gating checks of both read clock gates from ``fifo_rd_en`` held
  +0.55 ns and +0.65 ns at ff_n40C_1v95 before the repair.

Sign-off without the cell
-------------------------

The cell was taken out of a scratch session on sign-off's own database, with ``input130/A``
reconnected to the port net. In a copy of sign-off's SPEF of each corner the two nets were
folded into one, with the wire on each side of the cell kept in series. Each session loads one
corner and mode as sign-off does (its libraries, SPEF read before and after the SDC, propagated
clocks, OCV, gating checks). With the cell, the design figures equal sign-off's own results
(setup +0.574 and +0.330 ns at ss_100C_1v60, hold +0.056, +0.088 and +0.202 ns). The flow's
own ``12_eco_size`` SPEF gave the same figures to the picosecond.

.. list-table:: Release 1.2 layout with and without hold4623 (ns)
   :header-rows: 1

   * - Check
     - With the cell
     - Without the cell
   * - Hold at ``fifo_rd_en``, ff_n40C_1v95, ``func`` and ``shift``
     - +0.442
     - +0.087
   * - Hold at ``fifo_rd_en``, tt_025C_1v80, ``func`` and ``shift``
     - +0.696
     - +0.167
   * - Hold at ``fifo_rd_en``, ss_100C_1v60, ``func`` and ``shift``
     - +1.485
     - +0.391
   * - Setup from ``fifo_rd_en``, ``func``, ss_100C_1v60
     - +0.574
     - +1.685
   * - Setup WNS, ``func``, ss_100C_1v60
     - +0.574
     - +1.069
   * - Setup WNS, ``shift``, ss_100C_1v60
     - +0.330
     - +0.330
   * - Hold WNS of the design, ff_n40C_1v95
     - +0.056
     - +0.056

The worst endpoint of the port stays ``popped`` at every corner. The sign-off corners do not
need the cell, and taking it out would gain 1.11 ns on the port's path and 0.495 ns on the
``func`` WNS at ss_100C_1v60. The next worst path runs from
``u_header_intake.header_data[127]`` to the tag table's word 3 SRAM. Note that the +0.087 ns at
ff_n40C_1v95 is above the routed ECO's hold margin (0.05 ns) but below the 0.1 ns of the clock
tree and global routing stages.

Fix
---

The base flow scripts stay as they are, so that release 1.2 rebuilds exactly, and the fix is
open for a later base release. Proposed: the clock tree and global routing stages should leave
the hold of the data input ports to the routed ECO, which times it on extracted wires (a
flow-only ``set_false_path -hold -from`` those ports around their ``repair_timing -hold``,
removed with ``unset_path_exceptions`` straight after). On this layout the ECO would then have
had nothing to add at ``fifo_rd_en``. A ``set_dont_touch`` on the port net alone is no fix. In a
rerun of the stage with it, the repair put the same cell after ``input130`` on all four of its
loads (1.29 ns at ss_100C_1v60), and setup at the stage fell to +0.730 ns.

What was run and what was not
-----------------------------

Run, at 4 threads or fewer, in a scratch folder outside the checkout:

- ``10_cts.tcl`` on a copy of ``9_place.odb``, unchanged (107 s, log equal to the build's), then
  stopped before the repair to save and time the database, then with the repair's debug lines,
  and once with ``fifo_rd_en`` held by ``set_dont_touch``.
- Timing of the saved database with the flow's libraries and placement estimate, ss_100C_1v60
  and ff_n40C_1v95 each alone and both together, ``func`` and ``shift``.
- Timing of sign-off's database and SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 in
  ``func`` and ``shift``, with and without the cell, and at ss and ff in ``func`` with the
  flow's ``12_eco_size`` SPEF.

Not run: a rebuild or a ``signoff run`` of a layout without the cell. The folded SPEF keeps the
routed wire of both nets, about 3 um more than a direct connection. The proposed fix was not
tried, and it would move the hold cells of the header inputs, which the clock tree stage also
repaired, to the ECO as well. Those cells were not examined.
