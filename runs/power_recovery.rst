Power and area recovery for release 1.2
=======================================

Release 1.1 drew 133.2 mW on the workload at tt_025C_1v80 and placed 622,019 um2 of cells. The
goals of release 1.2 are 120 mW and 590,000 um2 with every target of the specification still
met. The breakdown in power_baseline.rst is the reason for each change below. Figures that rest
on the SRAMs' typical-only views are estimates.

SRAM clock gates
----------------

The SRAM views charge 13.8 pJ (512x32) or 9.6 pJ (256x32) on each edge of a port's clock
whether the port is selected or not, so 28.2 mW of the macros' 28.5 mW is clock energy, and
15.6 mW of it falls in cycles where the port is idle. The review of the plan (design review,
SG-1 to SG-5) found that a gate which stops the clock low straight after an access holds the
accessed row open in the macro, so each gate passes the edge after an access as well. The tag
table's write ports stay free, because the locked inside testbench's collision monitor counts
their clock's edges.

From the workload's selects (toggle rate and duty of every ``csb`` pin in the release 1.1
activity), the gates save:

.. list-table::
   :header-rows: 1

   * - Ports
     - Idle cycles
     - Cycles clocked with the gate
     - Saving at tt_025C_1v80 (estimate)
   * - FIFO, both halves, both ports
     - 97.4%
     - 5.3%
     - 5.8 mW
   * - tag table read ports, four macros
     - 21.9%
     - 78.1%
     - 1.9 mW
   * - shadow write port
     - 58.5%
     - 59.5%
     - 0.9 mW

Clock tree
----------

Every trial below started from the release 1.1 placement (``9_place`` of commit b392e9f) and
ran only the clock tree stage, with its setup and hold repair, at 4 threads. The power is that
of ``scripts/tree_power.tcl`` at tt_025C_1v80 on the release 1.1 workload's activity, with
placement parasitics, for every clock buffer. Latency is of the ``core_clk`` registers at
ss_100C_1v60 after repair.

In release 1.1, 1,547 of the 1,567 tree buffers were ``clkbuf_16``. The tree builder had no
leaf buffer named, so it took the largest one, and it used the root buffer for every trunk and
for the trees behind the 216 configuration clock gates. Those 826 buffers clock registers that
a write enables a few cycles at a time, and drew 0.014 mW for 20,670 um2.

.. list-table::
   :header-rows: 1

   * - Trial
     - Leaves
     - Trunk
     - Behind the gates
     - Tree (mW)
     - Tree (um2)
     - Hold cells
     - Cell area (um2)
     - Latency (ns)
   * - release 1.1
     - ``clkbuf_16``, about 10 registers
     - ``clkbuf_16``
     - ``clkbuf_16``
     - 19.35
     - 38,987
     - 636
     - 549,167
     - 3.84 (3.56 to 4.32)
   * - e2
     - ``clkbuf_8``, 20 within 60 um
     - ``clkbuf_16``
     - ``clkbuf_16``
     - 13.46
     - 30,881
     - 1,542
     - 550,114
     - 4.20 (3.68 to 4.68)
   * - e3
     - ``clkbuf_4``, 12 within 40 um
     - ``clkbuf_16``
     - ``clkbuf_16``
     - 13.10
     - 30,060
     - 1,709
     - 550,957
     - 4.26 (3.67 to 4.92)
   * - e6
     - ``clkbuf_8``, 20 within 60 um
     - ``clkbuf_8`` every 300 um
     - ``clkbuf_8``
     - 12.99
     - 21,009
     - 1,888
     - 543,700
     - 5.50 (4.46 to 6.16)
   * - e7
     - ``clkbuf_8``, 20 within 60 um
     - ``clkbuf_8`` every 200 um
     - ``clkbuf_8``
     - 13.17
     - 21,312
     - 3,192
     - 556,978
     - 5.91 (4.83 to 7.02)
   * - e12
     - ``clkbuf_16``, about 10 registers
     - ``clkbuf_16``
     - sized by slew
     - 18.57
     - 27,765
     - 1,307
     - 544,656
     - 4.28 (3.55 to 4.87)
   * - e13
     - ``clkbuf_8``, 20 within 60 um
     - ``clkbuf_16``
     - sized by slew
     - 13.44
     - 20,681
     - 1,422
     - 538,715
     - 4.23 (3.68 to 4.68)

A ``clkbuf_8`` trunk (e6, e7) drew little less than the ``clkbuf_16`` trunk and spread the
register latency by 1.7 to 2.2 ns, so hold repair grew with it. Leaves of ``clkbuf_4`` (e3) saved
0.4 mW but spread the latency further and cost 0.5 ns of setup slack. Trial e13 was taken: its
leaves save 5.9 mW and its smaller trees behind the gates 10,000 um2 at no power. Its hold cells
are the cost, 786 more than release 1.1, almost all on scan links (SCD pins, 818 of 1,422) and
on the configuration write paths. Four other trials (e4, e5, e9, e10) passed the trunk spacing
as 0, which the tree builder takes as a buffer at every 13 um wire unit: 20 levels and 7.5 ns of
latency. They are not counted.

The tree builder still gives each gate's registers a tree of three or four buffers, because the
16 to 32 registers of one gate spread over up to 380 um. The tree stage then tries ``clkbuf_4``
on each of those buffers and ``clkbuf_8`` where a sink would see more than 0.2 ns at
ss_100C_1v60, and keeps the builder's size where neither passes.

Repair margins
--------------

``scripts/net_parasitics.tcl`` wrote the load and the worst pin slew of every driven net at
ss_100C_1v60 twice on the release 1.1 layout: from the global routes of ``11_global_route``,
as repair saw them, and from the extracted wires of ``12_detail_route``. Of the 43,268 signal
nets with more than 50 ps of slew, the 5,443 that a repair buffer drives or that end at one
came out as follows (extracted over estimated).

.. list-table::
   :header-rows: 1

   * - Quantile
     - Slew ratio, repaired nets
     - Load ratio, repaired nets
     - Slew ratio, every net
   * - median
     - 1.03
     - 1.03
     - 0.94
   * - 90%
     - 1.20
     - 1.21
     - 1.08
   * - 99%
     - 1.39
     - 1.43
     - 1.27
   * - 99.9%
     - 1.67
     - 1.75
     - 1.46

A margin m holds a net to (1 - m) of the limit on the estimate, so it covers a ratio up to
1 / (1 - m). 40% covered 1.67, the 99.9% point. 30% covers 1.43, the 99% point of the repaired
nets' load and more than that of their slew, and leaves the rare net above it to the ECO stage,
which repairs slew and capacitance on the extracted wires. The worst extracted slew of release
1.1 was 0.647 ns against the 0.75 ns limit.

Antenna diodes
--------------

Global routing's repair with a 30% ratio margin found 1,080 nets over the ratio on the global
routes, inserted 394 jumpers and then 2,763 diodes on 732 nets, and detailed routing added 175
more in two rounds. On the finished release 1.1 layout with all 3,110 diodes disconnected,
``check_antennas`` found 255 nets and 338 pins over the ratio. Release 1.2 therefore inserts no
diode at global routing. The detailed routing stage checks the routed wires and repairs the
nets that fail, for up to three rounds, and the ECO stage does the same after its own routing.

Hold cells
----------

The hold cells of the clock tree stage rose with the new leaves, from 636 to 1,422 on the
release 1.1 placement (e13), and 818 of them sit on scan links (``SCD`` pins), the rest on
configuration write paths and the event record copies. A scan link needs one where the next
flop of the chain is clocked later than the one before it, typically a configuration register
behind a clock gate next to a free-running register. The chains are stitched by location at
global placement, before the tree exists. Restitching them by clock arrival after the tree,
which would remove most of these cells, was not tried in this layout.

First layout
------------

The flow was run from synthesis at commit 7bec519 with every change above, at the pinned
thread counts (4, routing 8). The clock tree stage reported, at ss_100C_1v60 with placement
parasitics::

    flow: 625 buffers behind clock gates sized to sky130_fd_sc_hd__clkbuf_4
    flow: 195 buffers behind clock gates sized to sky130_fd_sc_hd__clkbuf_8
    flow: core_clk registers 9546 latency mean 4.314 min 3.735 max 4.870 ns
    flow: core_clk SRAM clock pins 14, from -0.328 to +0.530 ns against the registers' mean
    flow: ss_100C_1v60 setup WNS 0.961 ns, TNS 0.000 ns
    flow: ff_n40C_1v95 hold WNS 0.092 ns, TNS 0.000 ns
    flow: 44996 cells, 536546 um2 without taps and fill

Two earlier tries of that stage hung the SRAM gates straight on the tree. On the input net of
the nearest leaf, the gated pins came 0.78 ns after the register mean, with 0.33 ns of slew at
the gates' clock inputs. One level up with a buffer at the pin, the pin 800 um from its leaf
saw 0.8 ns of slew at that buffer. The stage now puts a ``clkbuf_8`` at each pin, ahead of the
gate on a gated pin, hangs gated pins one level up, and bridges a pin more than 300 um from its
leaf with a second ``clkbuf_8`` halfway.

Global routing took 1,631 s against 2,278 s in release 1.1. Its repair found 5,164 slew misses
against 9,297 and inserted 1,201 buffers against 1,972::

    flow: ss_100C_1v60 setup WNS 0.537 ns, TNS 0.000 ns
    flow: ff_n40C_1v95 hold WNS 0.101 ns, TNS 0.000 ns
    flow: 46243 cells, 573416 um2 without taps and fill

.. list-table::
   :header-rows: 1

   * - After global routing
     - Release 1.1
     - First layout of 1.2
   * - Cells (no taps or fill)
     - 49,158
     - 46,243
   * - Cell area (um2)
     - 621,078, of which 7,342 in 2,934 diodes
     - 573,416, no diodes
   * - Setup WNS, ss_100C_1v60 (ns)
     - +0.949
     - +0.537
   * - Hold WNS, ff_n40C_1v95 (ns)
     - +0.096
     - +0.101

The worst clock slew at a sink after global routing is 0.252 ns at ss_100C_1v60, on a
configuration register behind a gate, against 0.197 ns in release 1.1.
The 14 SRAM clock pins lay from -0.37 to +0.45 ns of the register mean on the global-route
estimate. They are held to the plan's own bound of 0.5 ns, which no sign-off check judges.

Detailed routing found 624 nets over an antenna ratio, then 25 and 2 in its next rounds, and
left none, with 1,866 diodes. The ECO ended at +0.362 ns of setup (ss_100C_1v60) and +0.052 ns of
hold (ff_n40C_1v95) on the extracted wires, with 48,141 cells and 578,455 um2. The sign-off
command was run on the finished layout for every group but the source checks, DRC, LVS and the
faults (``--only bench,size,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,
slack,clocks,electrical,goals``)::

    PASS  power        4 of 4 items passed, 157 s
    FAIL  clocks       13 of 16 items passed, 230 s
        fail port_skew/func/ss_100C_1v60/core_clk: 0.60738 ns (at most 0.5), u_summary_fifo.spare_data[38]$_SDFFE_PP0P_/CLK at 3.592, mean 4.2; 59 of 317 port registers over
        fail slew/func/tt_025C_1v80: 159.53 ps (at most 150), g_condition[5].u_condition.latency_high[25]$_DFF_P_/CLK; 74 of 9632 pins over
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... cell_area_um2=5.7845e+05 ... power_mw=119.16 ... setup_slack_ns=0.21494 hold_slack_ns=0.052085

Both goals were met on this layout (119.16 mW, an estimate on the SRAMs' typical-only views,
and 578,450 um2), with 0.84 mW to spare on the power. Every other group that ran passed. Two
clock items failed:

- All 74 sinks over 150 ps at tt_025C_1v80 are configuration registers behind clock gates,
  whose trees had been sized down to a 0.2 ns bound at ss_100C_1v60 on the placement estimate.
  Those trees are now sized to 0.16 ns.
- 59 port registers, the FIFO's read registers at the bottom edge, came up to 0.61 ns before
  the register mean at ss_100C_1v60 on the extracted wires, where the clock tree stage's
  estimate had them within 0.25 ns. The ECO stage now clocks any port register more than
  0.25 ns early later, on the extracted wires.

Second layout
-------------

The second layout (commit 6fe3384, with the ECO of commit af4e99d) also
restitches the scan chains leaf by leaf at the clock tree stage and puts jumpers on the global
routes before the diodes.

- The restitched chains passed the scan shift simulation on the clock tree stage's netlist
  (``PASS scan shift simulation of 8 chains, 9628 flops``), with 1,431 links between leaves
  over the eight chains. Hold repair at that stage inserted 739 cells against 1,422 in the
  first layout, 165 of them on scan inputs against 818.
- The jumpers took 201 wire segments up a layer on 189 nets. Detailed routing then found 503
  nets over a ratio, against 624 without them.
- Global routing ended at +0.677 ns of setup and 571,487 um2, and the ECO at +0.880 ns and
  +0.055 ns of hold on the extracted wires, with 576,434 um2.

The first ECO that delayed the early port registers (commit ad870f6) made the new clock nets
ahead of the incremental global route, so they got no guides and 25 stayed open (sign-off ``routing`` and
``parasitics``). With the incremental route started first, the sign-off on the finished layout
(same groups as above, with ``--record``) gave::

    PASS  routing      7 of 7 items passed, 282 s
    PASS  power        4 of 4 items passed, 190 s
    FAIL  electrical   9 of 19 items passed, 184 s
        fail slew/func/ss_100C_1v60: 13 pins over; worst u_header_intake.header_data[99]$_DFF_P_/D 2.785 ns (at most 0.75), wire6693/X 2.776 ns (at most 0.75)
    FAIL  clocks       13 of 16 items passed, 286 s
        fail port_skew/func/ss_100C_1v60/core_clk: 0.53083 ns (at most 0.5), u_event_broadcast.g_group[1].header_latency[7]$_DFF_P_/CLK at 3.706, mean 4.237; 1 of 317 port registers over
        fail slew/func/tt_025C_1v80: 221.89 ps (at most 150), u_summary_fifo.spare_data[27]$_SDFFE_PP0P_/CLK; 73 of 9632 pins over
    figures: ... cell_area_um2=5.7643e+05 ... power_mw=119.55 ... setup_slack_ns=0.3302 hold_slack_ns=0.055366

The port skew fell from 0.607 to 0.531 ns and the gated registers' clock slew was cured, but the
fix brought three faults of its own:

- The ECO put a ``clkbuf_4`` at each group of up to 20 delayed registers, which gave 222 ps of
  clock slew at tt_025C_1v80. The chain now ends in a ``clkbuf_8``, as a leaf does.
- The data net of the header register ``header_data[99]`` broke the slew and load limits. The
  ECO now locks every cell that it did not add or resize while it legalizes, on the reading that
  the legalizer had moved the register. The third layout below showed that reading wrong.
- The ECO's mean register latency on the routed stage's extraction was 4.440 ns, against the
  sign-off's 4.237 ns, and one port register of the event record copies, which the ECO did not
  delay, stayed 0.531 ns early. The bound is now 0.15 ns.

Third layout
------------

The third layout (commit c95e918) reran only the ECO and the stages after it on the second
layout's routed database, with the delay chains ending in a ``clkbuf_8`` and the unchanged cells
locked while the ECO legalizes. It ended at +0.886 ns of setup and +0.056 ns of hold on the
extracted wires and 576,726 um2. The sign-off on the same groups gave::

    FAIL  electrical   9 of 19 items passed, 84 s
        fail slew/func/ss_100C_1v60: 6 pins over; worst u_header_intake.header_data[99]$_DFF_P_/D 2.827 ns (at most 0.75), wire6693/X 2.817 ns (at most 0.75)
    FAIL  clocks       15 of 16 items passed, 193 s
        fail port_skew/func/ss_100C_1v60/core_clk: 0.53059 ns (at most 0.5), u_event_broadcast.g_group[1].header_latency[7]$_DFF_P_/CLK at 3.706, mean 4.237; 1 of 317 port registers over
    figures: ... cell_area_um2=5.7673e+05 ... power_mw=119.73 ... setup_slack_ns=0.3302 hold_slack_ns=0.05587

Every sink's clock slew is now within 142.7 ps at tt_025C_1v80. Two misses are left, and neither
was fixed in this revision:

- ``header_data[99]`` sits where routing left it in both layouts, 950 um from its input buffer
  ``input244``. The ECO's slew repair put a ``clkbuf_1`` (``wire6693``) beside the input
  buffer, which then drives the whole wire, 153 fF at ss_100C_1v60. The routed stage's
  report had no miss on that net. The cause was found on the fourth layout.
- One register of the event record copies, ``g_group[1].header_latency[7]``, is a port
  register to the sign-off but was not delayed by the ECO, which found its port registers by
  their paths from the inputs and read a register mean of 4.440 ns on the routed stage's
  extraction against the sign-off's 4.237 ns. It stays 0.031 ns over the bound.

Fourth layout
-------------

The fourth layout (commit 4c196b6) reran the ECO and the stages after it on the same routed
database, with two changes, one for each miss:

- The ECO's port registers now include the first and last flop of each scan chain. The
  sign-off counts the last flop as a port register of ``scan_out``, which has an output delay
  in ``func`` too, and ``header_latency[7]`` ends chain 1. The ECO then delayed 43 leaf nets
  with 63 cells, against 39 and 58 before.
- A new stage after the ECO (``12_eco_size``) reads the ECO's extraction and sizes up every
  driver of a pin over its slew or load limit. The ECO's log shows why its repair made the
  miss: ``[WARNING EST-0027] no estimated parasitics. Using wire load models.`` The repair reads
  the extracted wires, but a net that it creates has no parasitics until it is routed, so the
  buffer that it put beside ``input244`` looked able to drive the register 950 um away. The
  same run of the ECO left two more pins over the limit, which the third layout's sign-off had
  counted among its six: ``wire3200/A`` and ``wire3213/A``, at 0.79 and 0.77 ns, each at the
  end of a long wire from a ``nor3_4``, which has no larger drive.

The sizing stage's log::

    flow: sizing round 1: 3 cells drive overloaded pins
    flow: wire6693 sized from sky130_fd_sc_hd__clkbuf_1 to sky130_fd_sc_hd__clkbuf_2
    flow: _46950_ (sky130_fd_sc_hd__nor3_4) has no larger drive, size_buffer_20689 (sky130_fd_sc_hd__buf_8) put at its output
    flow: _46929_ (sky130_fd_sc_hd__nor3_4) has no larger drive, size_buffer_20668 (sky130_fd_sc_hd__buf_8) put at its output
    flow: sizing round 2: 1 cells drive overloaded pins
    flow: wire6693 sized from sky130_fd_sc_hd__clkbuf_2 to sky130_fd_sc_hd__clkbuf_4
    flow: sizing round 3: 0 cells drive overloaded pins
    flow: 6 nets changed by the repair
    flow: 0 nets left with antenna violations
    flow: ss_100C_1v60 setup WNS 0.768 ns, TNS 0.000 ns
    flow: ff_n40C_1v95 hold WNS 0.056 ns, TNS 0.000 ns

The stage took 865 s, most of it in three detailed routes, since one rerouted net needed a
diode. The sign-off on every group except the source checks, DRC, LVS and the faults, with
``--record``, then gave::

    PASS  electrical   19 of 20 items passed
        fail pending/*: nothing fails under the pending row trigger_engine:electrical:*: remove the row
    PASS  slack        42 of 42 items passed
    FAIL  clocks       16 of 17 items passed
        fail pending/port_skew/func/ss_100C_1v60/core_clk: nothing fails under the pending row trigger_engine:clocks:port_skew/func/ss_100C_1v60/core_clk: remove the row
    PASS  goals        6 of 6 items passed
    figures: ... cell_area_um2=5.7683e+05 ... power_mw=119.77 ... setup_slack_ns=0.3302 hold_slack_ns=0.056047

Each failure is only the pending row that had listed the fixed miss, so the rows were removed.
Port skew is 0.442 ns at ss_100C_1v60 (``header_timestamp[9]``, 0.441 ns after the mean), the
worst slew of a data pin 0.158 ns at an SRAM write mask, and clock slew 142.7 ps at
tt_025C_1v80. The views of this layout and its figures in ``runs/signoff.csv`` were committed in
89193b7.

Release 1.1 against the fourth layout, with counts and power from ``make power-report`` on both:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Fourth layout of 1.2
   * - Power on the workload, tt_025C_1v80 (mW, estimate)
     - 133.2
     - 119.8
   * - SRAMs with the 56 mW allowance / clock network / sequential / combinational (mW)
     - 84.5 / 19.9 / 17.4 / 11.4
     - 75.8 / 15.3 / 17.5 / 11.2
   * - Cell area (um2)
     - 622,019
     - 576,829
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
   * - Hold cells: clock tree stage, global routing, ECO
     - 636, 29, 50 (715)
     - 725, 34, 13 (772)
   * - Setup at ss_100C_1v60, ``func`` / ``shift`` (ns)
     - +0.910 / +0.192
     - +0.574 / +0.330
   * - Hold at ff_n40C_1v95 / tt_025C_1v80 / ss_100C_1v60 (ns)
     - +0.052 / +0.082 / +0.227
     - +0.056 / +0.088 / +0.202
   * - Clock latency / port skew at ss_100C_1v60 (ns)
     - 3.75 / 0.40
     - 4.24 / 0.44
   * - Clock slew at the sinks, tt_025C_1v80 (ps)
     - 106
     - 143

The groups left out above then ran on the same build (``signoff run --only
lock,design,coverage,mutants,gatesim,equiv,rtl,structure,crossings,drc,lvs,faults``)::

    PASS  lvs          11 of 11 items passed, 870 s
    PASS  drc          3 of 3 items passed, 1994 s
    PASS  faults       13 of 13 items passed, 433 s
    SIGNOFF PARTIAL trigger_engine (not signed off): 12 passed; not run: bench, size, ...

So every group passed on the fourth layout, in two runs. The uninterrupted ``make signoff`` of
release 1.2 (release_1_2.rst) judged everything again in one run on a clean build.
