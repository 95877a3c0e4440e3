Forced trigger ECO
==================

Release 1.3 adds ``FORCE_TRIGGER`` (interface specification, Prescalers and trigger outputs) to
the signed-off release 1.2 layout as a functional ECO. The RTL, constraints and flow of release
1.2 are unchanged, so ``make`` rebuilds its database exactly. The change is three patches in
``eco/force_trigger/`` (RTL, reference model, testbench), which ``make eco-sources`` applies to a
copy under ``build/force_trigger/src``, and three scripts that edit the finished database
``build/flow/13_finish.odb``: ``force_trigger.tcl`` (the netlist patch, repair of the new nets
and their routing), ``size.tcl`` (driver sizing on the extracted wires) and ``finish.tcl``
(fill). ``make eco-flow`` runs them, ``make eco-views`` writes the views, and
``signoff/trigger_engine_force.toml`` signs the result off with the locked limits, a
``[frozen]`` table and its own goals. The plan (section Forced trigger ECO) lists every gate of
the patch.

The netlist patch
-----------------

No tool computes a functional patch, so the script builds it from the RTL change, gate for gate,
and takes each old signal where the 1.2 netlist has it under a name that synthesis keeps: the
register bus flops of ``config_registers``, the four ``trig_next`` nets, the core reset net, the
D pins of ``trig_out`` and ``global_rdata``, and the ``din0`` pins of the two FIFO macros. Each
new gate takes its inputs from the copy of the signal, behind the signal's own buffers, whose
driver is nearest, and is placed at the pins that it serves. The patch adds 81 cells and no flop,
so the scan chains and the clock tree sinks stay as they are.

The push request needed a look at the netlist. Synthesis had merged the request into the write
pointer's logic as well as into the push net::

    sky130_fd_sc_hd__nor2b_4 _49046_ (.A(net5856), .B_N(_22894_), .Y(\u_summary_fifo.push ));
    sky130_fd_sc_hd__and4b_1 _49430_ (.A_N(net5856), .B(_22894_), .C(\u_summary_fifo.write_pointer[1] ), ...

so a gate at the push net would have left the write pointer behind (design review FT-7). The
request is changed instead at its one source, the nor4 that reads all four ``trig_next`` copies.
The script finds that gate by query and stops unless there is exactly one::

    eco: push request from _49044_ (sky130_fd_sc_hd__nor4_4)

An edit-only run (the patch, written out before any repair) was checked against the patched
RTL's synthesis with the sign-off's ``equiv``, ``rtl`` and ``structure`` before any routing. All
three passed (``equiv`` in 22 s, ``rtl`` in 67 s).

Steps and failed attempts
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - What happened
     - Cause and what followed
   * - 1
     - Make rebuilt the clock tree stage of the development build.
     - That build's clock tree stage was older than a comment change in flow/lib/eco.tcl, so its
       input hash differed. Stopped within two minutes, and the ECO was developed on a copy of
       the clean release 1.2 build, whose stage hashes all match.
   * - 2
     - ``eco: no register u_config_registers.reg_offset[0]`` after 35 s.
     - The database escapes the brackets of instance and net names. The lookups strip and add
       the escapes.
   * - 3
     - Stopped in detailed routing.
     - The push net fix of FT-7 above: the first script put an OR at the push net.
   * - 4
     - The edit-only netlist failed ``equiv``: ``ERROR: Failed to detect width for identifier
       \force_trigger_record_32``.
     - Each new net had its cell's name, which Verilog does not allow. The nets are named
       ``CELL_out``.
   * - 5
     - Routed in 1,148 s. Setup WNS at ss_100C_1v60 fell from +0.768 to +0.462 ns on the flow's
       extraction.
     - The worst path ran from the core reset synchronizer through the reset tree, which
       reaches the left edge 9.6 ns after the clock edge, into the decode's reset term, the
       push request and the write pointer's adder. The FIFO needs no reset term, because the
       reset clears its pointers and level at the same edge, so the RTL patch and the script
       dropped it there and keep it only for the ``trig_out`` registers. The run also ended on
       a quoting error in its last line.
   * - 6
     - Routed and sized in one session in 1,085 s, setup back at +0.768 ns. The views' LEF
       differed from release 1.2's in two antenna figures of ``scan_in[7]``.
     - The script extracted and then went on to size in the same session, and the extraction
       rewrites every wire and drops the router's patches, here a met3 patch on
       ``scan_in[7]``. The base flow avoids this by saving each stage before it extracts and
       starting the next stage from the saved database. The ECO was split the same way into
       its three scripts.
   * - 7
     - Commit 7726ba4. Patch and routing 777 s, sizing 403 s, fill 109 s. LEF and pin order
       equal to release 1.2's apart from the header line. The sign-off failed three checks:
       ``electrical`` (18 pins over the SDC's 0.75 ns slew limit at ss_100C_1v60, worst
       ``force_trigger_output_1/A2`` at 0.847 ns), ``frozen`` (``frozen.except names that
       match no change: FILLER_*``) and ``record`` (no row yet). Power was 119.772 mW, cell
       area 577,604 um2, 295 nets rerouted, and every other group passed.
     - The patch had hung its new loads on old nets, the nearest copies of ``reg_wdata``, and
       held every old net with ``set_dont_touch``, so the repair could not buffer them. The
       sizing step buffered the two ``buf_8`` drivers on the flow's extraction, which the
       sign-off's extraction still put over the limit. Each old signal now reaches its new
       loads through a ``buf_4`` of its own beside the driver of its nearest copy, so the old
       nets gain a short stub and the new wiring is on new nets that the repair may buffer.
       The sign-off counts no start cell as changed when the fill is put back, so the
       exception was dropped.
   * - 8
     - Commit c473eb9. Patch and routing 726 s, sizing 47 s (nothing overloaded), fill 113 s.
     - The layout of the forced trigger alone. The ECO of release 1.3 adds the holding
       register change to it (run record APB holding register enable).

Run 8 in figures
----------------

The patch step removed 318,872 fill cells and added the 81 cells of the patch and 26 branch
buffers. Its repair on placement estimates, with every release 1.2 cell and net held by
``set_dont_touch``, resized 8 new cells and put 6 buffers on 3 new nets. Legalization moved the
new cells by 7.8 um at most. The router changed 200 nets and ended with no violation, and one
antenna round put in 76 diodes, after which the router again ended with none. On the extracted
wires no driver was over its limit, so the sizing step changed nothing. The fill step put back
318,791 fill cells.

The timing that the flow reads on its own extraction is that of release 1.2:

.. list-table::
   :header-rows: 1

   * - Flow figure
     - Release 1.2 (13_finish)
     - Release 1.3 (force_trigger)
   * - Setup WNS, ss_100C_1v60
     - +0.768 ns
     - +0.767 ns
   * - Hold WNS, ss_100C_1v60 and ff_n40C_1v95
     - +0.202 and +0.056 ns
     - +0.202 and +0.056 ns
   * - Cells without taps and fill
     - 47,586
     - 47,775
   * - Cell area without taps and fill
     - 576,829 um2
     - 577,848 um2

Sign-off
--------

``make eco-signoff-run SIGNOFF_FLAGS=--record`` on the development build (a copy of the clean
release 1.2 build, with the ECO of commit c473eb9 and the views of the commit after it) ended in
``SIGNOFF PASS trigger_engine_force: 32 passed; not applicable: levels, record`` after 2,641 s
with 8 jobs. ``record`` wrote the ECO's 17 figures to ``runs/signoff.csv``. ``frozen`` passed
with ports, pins, pin order, outline, clock tree and placement kept, and no exception. ``equiv``
compared the ECO'd netlist with the patched RTL's synthesis, ``rtl`` with the patched RTL, and
the bench, gate-level runs, coverage, mutants and the planted fault ran on the patched RTL with
the patched bench. The release 1.2 figures are those of its release build.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.2
     - Release 1.3
   * - Setup, ``func``, ss / tt / ff
     - +0.574 / +3.570 / +4.263 ns
     - +0.573 / +3.568 / +4.261 ns
   * - Setup, ``shift``, ss / tt / ff
     - +0.330 / +1.345 / +1.769 ns
     - +0.330 / +1.345 / +1.769 ns
   * - Hold, ``func`` and ``shift``, ss / tt / ff
     - +0.202 / +0.088 / +0.056 ns
     - +0.202 / +0.088 / +0.056 ns
   * - Power on the workload (estimate), goal 120 mW
     - 119.770 mW
     - 119.778 mW
   * - Cell area, goal 590,000 um2
     - 576,829 um2
     - 577,848 um2
   * - Cells added, removed, resized, moved
     -
     - 113, 0, 0, 0
   * - Nets rerouted, goal at most 500
     -
     - 307
   * - Port register skew, clock slew at tt, IR drop
     - 0.442 ns, 142.7 ps, 0.057%
     - 0.441 ns, 142.6 ps, 0.057%
   * - Wire length
     - 3,363,991 um
     - 3,379,046 um
   * - Time to the finished database
     - 7,653 s (synthesis to GDS)
     - 886 s (ECO), with 46 s for the GDS

The project's own checks on the ECO'd layout passed on the same build: the views check (121
checks), the approved cell list (411,542 instances, none outside the list), the floorplan and
scan targets, the scan shift of all 8 chains (9,628 flops), the clock report of both modes at
both corners, and the four-state reset simulation and the inside testbench (14 runs) on the
patched RTL. The clock report differs from release 1.2's by at most 2 ps in each mean and bound
(for example the ``fifo_read`` port registers' spread at ss_100C_1v60, 0.666 to 0.664 ns).

Views
-----

``make eco-views`` writes the views of the ECO'd layout into ``build/force_trigger/views``, and
the LEF, the four timing models and the pin order are committed under ``views/force_trigger/``.
The LEF and the pin order equal those of release 1.2 apart from their header line::

    $ diff views/trigger_engine.lef views/force_trigger/trigger_engine.lef
    2c2
    < # Generated by flow/scripts/14_views.tcl from the routed layout of commit 4c196b6e94f6ff2b83de3bcba6226c8d33349f79.
    ---
    > # Generated by flow/scripts/14_views.tcl from the routed layout of commit 7726ba4e3509ccb5c99c905a6f957b7b1efa79a5.
    $ diff views/trigger_engine_pins.txt views/force_trigger/trigger_engine_pins.txt
    2c2
    < # Generated by flow/scripts/14_views.tcl from the routed layout of commit 4c196b6e94f6ff2b83de3bcba6226c8d33349f79.
    ---
    > # Generated by flow/scripts/14_views.tcl from the routed layout of commit 7726ba4e3509ccb5c99c905a6f957b7b1efa79a5.

The timing models differ in about 1,570 lines each, most by fractions of a picosecond (for
example 3.23838 to 3.23864 ns), and in the area figure. The largest differences are on
``hdr_timestamp[16]``, 25 ps in its setup and hold constraints at ss_100C_1v60 and 8 ps at
ff_n40C_1v95, read later by comparing every arc of the committed models. The new wires change
the coupling of old ones, which was not traced net by net.

In a fresh clone of commit e7470e3 with a copy of the clean release 1.2 build, ``make
eco-views`` rebuilt the ECO in 836 s (713 s, 36 s and 87 s for its three steps), and its DEF and
netlist were byte for byte those of the development build. In that clone, with the locked limits
beside it, ``make eco-signoff-run`` then ended in ``SIGNOFF PASS trigger_engine_force: 33
passed; not applicable: levels``, with ``lock`` and ``record`` (19 of 19 figures as recorded)
judged, and the eight project checks of the ECO'd layout in ``make signoff`` passed. The base
layout was not rebuilt in that clone.

Not run
-------

The uninterrupted ``make signoff`` of both layouts from an empty build, and the release run, were
not run for this record. They were run on the ECO with the holding register change (run record
APB holding register enable). Power and IR drop rest on the SRAMs' typical-only views and are
estimates. The three faults that the force run's cases were tried against by hand are not
``[[fault]]`` entries of the configuration. The force run prints the ``apb_pslverr`` outcome of a
write whose core reset falls after edge w without checking it, since the specification allows
both outcomes.
