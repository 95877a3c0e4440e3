Trigger engine integration
==========================

The trigger engine is one flat hard block, ``trigger_engine``, in sky130 on the approved
subset of sky130_fd_sc_hd, with seven kit SRAM macros. It has an L-shaped outline whose notch
holds the front end's decode logic, two asynchronous clocks (``core_clk`` at 80 MHz and
``apb_clk`` at 40 MHz), two asynchronous resets, eight scan chains and one supply pair
(``VPWR``, ``VGND``) on met5 straps that your chip's straps continue. This guide gives what
you need to place, power, clock, time, reset and test the block. What the block does at its
ports is in the interface specification (Trigger engine interface), and how it is built is in
the plan (Trigger engine plan).

This guide describes release 1.2, whose layout is built from the layout inputs of commit
4c196b6 (run record release_1_2.rst). Release 1.2 keeps the outline, pins, supplies, clocks and
port budgets of release 1.1 and adds clock gates on the SRAM ports that idle, so the clock
tree, the clock latency and the interface slack differ. The clock, interface, supply and
antenna figures here were read from the release 1.2 layout: the clock and interface figures
from ``make clock-report`` in both modes at both corners, the supply figures from the
sign-off's IR drop analysis, and the antenna figures from the abstract. Unless a table names
another run, the other figures (outline, macros, pins and straps, which release 1.2 did not
change) were read from the layout of the sign-off of commit 01e8ce8 (run record
signoff_sixth.rst).

The GDS of the release 1.2 layout breaks the kit's antenna rule on 30 met3 nets inside the
block. The views under ``views/`` are now those of the layout of commit 8762be9, which repairs
them with 380 more diodes and one more buffer, and keeps the outline, pins, netlist function,
clocks and port budgets (run record Antenna ratios in the GDS). Its sign-off figures are in the
README. The clock and interface figures in this guide were not read again from it.

Release 1.3
-----------

Release 1.3 adds the forced trigger to release 1.2 as a functional ECO on its routed layout,
and mends the APB holding registers' load in the same ECO (run records Forced trigger ECO and
APB holding register enable). You see these changes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change in release 1.3
   * - ``FORCE_TRIGGER`` at 0x044
     - New, write-only. Each bit of [3:0] written as 1 pulses ``trig_out[n]`` once, in the
       cycle that begins at the edge where the core domain performs the write. In release 1.2
       the address reads 0 and ignores writes.
   * - ``IDENTIFICATION``
     - Revision 0x02 in place of 0x01, so that software can tell the releases apart.
   * - Summary FIFO records
     - A cycle with forced pulses alone pushes a record whose trigger mask holds the forced
       bits and whose bits 59:0 are 0. A forced bit in a cycle with a sequenced pulse is added
       to that record's mask. A forced push at a full FIFO is dropped and counted in
       ``OVERFLOW_COUNT``.
   * - APB reset at the edge that takes a transfer
     - The transfer is performed with its own address and data, or not at all. Release 1.2 can
       perform a write whose address and data mix it with the previous transfer.
   * - ``apb_rst_n`` setup in ``shift``
     - 1.654 ns rising and 1.859 ns falling at ss_100C_1v60 (release 1.2: 2.542 and 2.314 ns),
       because the reset no longer reaches the holding registers through the reset bypass.

Nothing else that you see changes. The outline, the pins and their order, the supplies, the
clock trees, the scan chains, the port budgets and the trigger latency of header and timeout
events are those of release 1.2, and the ECO adds no flop. The release 1.3 views are committed
under ``views/force_trigger/`` beside the release 1.2 views in ``views/``. Their LEF and pin
order equal those of release 1.2 apart from the commit named in their header lines. Apart from
the ``apb_rst_n`` arcs above, the timing models' arcs differ from release 1.2's by at most 25 ps
at ss_100C_1v60 and 8 ps at ff_n40C_1v95, the largest on ``hdr_timestamp[16]``, where the ECO's
new wires change the coupling of old ones (not traced net by net). The clock report's means and
bounds differ by at most 2 ps. The clock,
interface, supply and antenna figures in the rest of this guide were read from the release 1.2
layout and hold for release 1.3 to that precision.

Outline and placement
---------------------

The die is a polygon of six corners. The bounding box is 3,764.48 by 1,882.24 um, and its
top-right quarter is notched out. Coordinates are in um from the block's origin, the
bottom-left corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Corners or size
   * - Die outline
     - (0, 0), (3764.48, 0), (3764.48, 941.12), (1882.24, 941.12), (1882.24, 1882.24),
       (0, 1882.24)
   * - Notch
     - (1882.24, 941.12) to (3764.48, 1882.24), 1,882.24 by 941.12 um
   * - Inner corner
     - (1882.24, 941.12)
   * - Core (rows)
     - (10.12, 10.88), (3754.06, 10.88), (3754.06, 930.24), (1871.74, 930.24),
       (1871.74, 1871.36), (10.12, 1871.36)
   * - Area of the L
     - 5.314 mm2 (bounding box 7.086 mm2)

The SRAM macros lie along the long edges. You need their places for metal density and fill
(section Not covered by the block's sign-off).

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Master
     - Lower left
     - Orientation
   * - T0
     - ``u_tag_table.g_entry_word[0].u_tag_sram.u_macro``
     - 32x512
     - (414.00, 1425.96)
     - MX
   * - T1
     - ``u_tag_table.g_entry_word[1].u_tag_sram.u_macro``
     - 32x512
     - (1159.20, 1425.96)
     - MX
   * - S
     - ``u_timeout_scanner.u_shadow_sram.u_macro``
     - 32x512
     - (41.40, 39.06)
     - R0
   * - F0
     - ``u_summary_fifo.u_high_half.u_macro``
     - 32x256
     - (789.82, 44.30)
     - MX
   * - F1
     - ``u_summary_fifo.u_low_half.u_macro``
     - 32x256
     - (1334.92, 44.30)
     - MX
   * - T2
     - ``u_tag_table.g_entry_word[2].u_tag_sram.u_macro``
     - 32x512
     - (2297.70, 39.06)
     - R0
   * - T3
     - ``u_tag_table.u_word3_sram.u_macro``
     - 32x512
     - (3042.90, 39.06)
     - R0

The 32x512 macro is ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.10 by 416.54 um) and the
32x256 macro is ``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.78 by 397.50 um).

Place the block unrotated (R0), with the notch toward the front end, the bottom edge toward
the capture controller and the left edge toward the APB master and the tester. Only R0 was
checked. The header pin order is written for it, and a turned block would run its met5
straps upright, across your own. Put the origin on a multiple of 0.46 um in x and 2.72 um in
y. The block's pins then sit on your routing tracks, if your tracks start at the chip origin
with the offsets that the block uses (met2 at x = 0.23 + 0.46k, met3 at y = 0.34 + 0.68k). The
y position also fixes where your met5 straps must lie (section Supplies).

Your logic in the notch can come as close as the die outline. The block has no wires outside
its L, and every signal pin reaches 1 um into the die from its edge. Route none of your
signals over the block. It uses met1 to met4 for its own signals and met5 for the straps that
your grid continues.

Pins
----

Every signal pin is a 1 um long rectangle on the die edge, 0.28 um wide on met2 or 0.6 um
wide on met3, centred on a routing track.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Span
     - Pitch
   * - Header intake, part
     - ``hdr_valid``, ``hdr_data[127:64]``, ``core_rst_n``, ``core_clk``
     - notch, vertical edge (x = 1882.24)
     - met3
     - y = 964.58 to 1395.70
     - about 6.5 um
   * - Header intake, rest
     - ``hdr_data[63:0]``, ``hdr_timestamp[31:0]``
     - notch, horizontal edge (y = 941.12)
     - met2
     - x = 1911.99 to 3734.97
     - about 19.2 um
   * - Triggers and FIFO read
     - ``trig_out[3:0]``, ``fifo_rd_en``, ``fifo_empty``, ``fifo_rd_data[63:0]``
     - bottom (y = 0)
     - met2
     - x = 1847.59 to 2264.81
     - about 6.0 um
   * - APB, APB clock and reset, scan
     - ``apb_clk``, ``apb_rst_n``, APB3 ports, ``scan_en``, ``scan_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - left (x = 0)
     - met3
     - y = 489.94 to 1855.38
     - 13.6 um

The left edge holds, from the bottom up: ``apb_clk``, ``apb_rst_n``, ``apb_psel``,
``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, ``scan_en``, ``scan_mode``,
``scan_in[7:0]`` and ``scan_out[7:0]``. The bottom field holds, from left to right:
``trig_out[3:0]``, ``fifo_rd_en``, ``fifo_empty`` and ``fifo_rd_data[63:0]``. Buses are
placed most significant bit first in each of these lists.

Header pin order
~~~~~~~~~~~~~~~~

The header pins follow the header format of the interface specification (Header intake,
Header fields), in which the TLP header arrives as four doublewords, DW0 in
``hdr_data[127:96]`` down to DW3 in ``hdr_data[31:0]``. Walking the notch from its top end
down to the inner corner and then along the horizontal edge to the right end of the block,
you meet the pins in this order, with the most significant bit of each field first.

.. list-table::
   :header-rows: 1

   * - Position
     - Edge
     - Pins
     - Header content
   * - 1
     - vertical, top end (y = 1395.70)
     - ``hdr_valid``
     - header valid
   * - 2 to 33
     - vertical
     - ``hdr_data[127:96]``
     - DW0 (Fmt, Type, Attr, Length)
   * - 34 to 65
     - vertical
     - ``hdr_data[95:64]``
     - DW1
   * - 66, 67
     - vertical, at the inner corner (y = 970.70, 964.58)
     - ``core_rst_n``, ``core_clk``
     - core reset and clock
   * - 68 to 99
     - horizontal, from the inner corner (x = 1911.99)
     - ``hdr_data[63:32]``
     - DW2
   * - 100 to 131
     - horizontal
     - ``hdr_data[31:0]``
     - DW3
   * - 132 to 163
     - horizontal, to the right end (x = 3734.97)
     - ``hdr_timestamp[31:0]``
     - timestamp

The order is kept in ``flow/header_pins.txt``, from which the pin placement reads it, and
``make views`` copies it beside the other views. The floorplan check of ``make signoff``
compares the placed pins with it.

Supplies
--------

``VPWR`` and ``VGND`` are the only supplies. The SRAM supplies ``vccd1`` and ``vssd1`` are
joined to them inside the block. The block pins of both nets are its met5 straps, which run
horizontally across the L. Your met5 straps must continue them on the same lines.

.. list-table::
   :header-rows: 1

   * - Strap set
     - Centre lines (k = 0 to 67)
     - Width
     - Extent in x
   * - ``VGND``
     - y = 24.48 + 27.2k um
     - 1.6 um
     - 10.12 to 3754.06 for k = 0 to 33, 10.12 to 1880.64 for k = 34 to 67
   * - ``VPWR``
     - y = 38.08 + 27.2k um
     - 1.6 um
     - the same
   * - ``VPWR``, extra
     - y = 18.70 um
     - 1.6 um
     - six pieces between x = 117.88 and 3376.28

So each net has a strap every 27.2 um, and the two nets alternate 13.6 um apart. The grid
settings are ``MET5_STRAP_WIDTH`` = 1.6, ``MET5_STRAP_PITCH`` = 27.2 and
``MET5_STRAP_OFFSET`` = 13.6 in ``flow/config.mk``, used by ``flow/lib/grid.tcl``. The
lines above are the ones in the database. The straps stop 10.12 um inside the left edge,
10.42 um inside the right edge and 1.6 um inside the notch's vertical edge, so your straps
must reach into the outline to meet them. The short ``VPWR`` pieces at y = 18.70 um lie
below the bottom macro row, and joining them is optional. Inside the block, met4 straps of
1.6 um every 27.14 um join the met5 straps to the cell rails, and the SRAMs' vertical met4
supply bars are joined to every met5 strap that crosses them.

The sign-off's static IR drop analysis gives the block's own share of the limit.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Of 1.80 V
     - Share of the 3% limit
     - Where
   * - ``VPWR``
     - 1.03 mV
     - 0.057%
     - 1.9%
     - T0 (755.55, 1634.23)
   * - ``VGND``
     - 0.943 mV
     - 0.052%
     - 1.7%
     - T3 (3384.45, 247.33)

These figures are estimates, and they rest on what the analysis assumes:

- every met5 pin shape (74 of ``VPWR``, 68 of ``VGND``) is held at the ideal supply along
  its whole length,
- the power is that of the bench's sustained workload at tt_025C_1v80 and 1.80 V, 119.8 mW,
  in which each SRAM counts at its typical Liberty power plus the specification's 8 mW.

The specification's limit of 3% per rail covers the chip and the block together, because
their drops add. The block uses 0.06%, so your grid has 2.94% of 1.80 V (52.9 mV) per rail
from the supply to every point of the block's met5 pins. The drop along the straps inside the
block's outline is yours, since the analysis held them ideal. The plan (Trigger engine plan,
Power grid) estimates it for the bottom leg, whose straps are 3,744 um long and cross five
SRAMs: about 0.7% per rail when you feed every strap at both ends, and about 3% when you feed
it from one end only. Feed the bottom leg's straps from both the left and the right edge.

Clocks
------

Each clock enters on a met3 pin and drives a ``clkbuf_16`` placed at that pin, so the pin's
load is that buffer's input (7.5 fF) and a few um of wire.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period, ``func``
     - Period, ``shift``
     - Sinks
   * - ``core_clk``
     - notch, vertical edge, (1882.24, 964.58), 23 um above the inner corner
     - 12.5 ns
     - 50 ns
     - 9,546 registers, 225 clock gates, 14 SRAM clock pins
   * - ``apb_clk``
     - left edge, (0, 489.94)
     - 25 ns
     - 50 ns
     - 86 registers

The two clocks are asynchronous. In both modes the SDC bounds every crossing between them by a
maximum delay of 12.5 ns (one functional ``core_clk`` period) and checks no hold across them, so
you need no relation between them.

The insertion delay and the skew at the port registers were measured by ``make clock-report``
on the release 1.2 layout. It runs
``scripts/clock_report.tcl`` once for each mode and corner, extracts the routed wires with the
kit's rules for that corner, reads the SDC of the mode with the tree built and writes
``build/reports/clock_MODE_CORNER.txt``. Latency counts from the clock pin, driven by the
SDC's driving cell (``buf_4``), to the clock pin of the sink. The port registers of an
interface are those that capture from its inputs or launch its outputs, the scan ports
included, and the clock gates whose enable comes from an input. The offset is their largest
distance from the mean of the clock's registers. These are its lines for ``func`` at
ss_100C_1v60::

    clock      sinks                               count      min    mean     max
    core_clk   registers                            9546    3.324   4.238   4.687
    core_clk   clock gates (CLK)                     225    2.941   3.351   4.192
    core_clk   SRAM clock pins                        14    3.642   4.171   4.689
    apb_clk    registers                              86    1.193   1.213   1.249

    interface  clock       count      min    mean     max    offset
    header     core_clk      148    4.019   4.180   4.679     0.442
    trigger    core_clk        4    4.020   4.097   4.157     0.218
    fifo_read  core_clk      156    3.572   4.184   4.539     0.666
    apb        apb_clk        79    1.193   1.214   1.249     0.036
    scan_apb   apb_clk         2    1.201   1.225   1.249     0.036
    scan_core  core_clk       14    4.090   4.270   4.539     0.301

and at ff_n40C_1v95::

    clock      sinks                               count      min    mean     max
    core_clk   registers                            9546    1.203   1.506   1.662
    core_clk   clock gates (CLK)                     225    1.039   1.193   1.482
    core_clk   SRAM clock pins                        14    1.300   1.479   1.663
    apb_clk    registers                              86    0.450   0.459   0.475

    interface  clock       count      min    mean     max    offset
    header     core_clk      148    1.451   1.509   1.649     0.143
    trigger    core_clk        4    1.452   1.482   1.503     0.054
    fifo_read  core_clk      156    1.276   1.511   1.602     0.230
    apb        apb_clk        79    0.450   0.459   0.475     0.016
    scan_apb   apb_clk         2    0.454   0.464   0.475     0.016
    scan_core  core_clk       14    1.478   1.525   1.602     0.096

In ``shift`` the latencies and offsets are the same, and the ``apb`` row counts 78 port
registers against 79 in ``func``. The ``fifo_read`` row includes the two FIFO read-port clock
gates, whose enable is timed from ``fifo_rd_en``. They sit one tree level above the macros'
clock pins, so their clock comes early, and they set the row's offset of 0.666 ns. Over the
registers alone, the largest offset is 0.442 ns at a header register at ss_100C_1v60, which is
the port skew that the sign-off reports against its 0.5 ns limit. The sign-off gives a worst
clock slew at the sinks of 143 ps at tt_025C_1v80. Balance your clock tree to the mean register
latency of each clock (``core_clk``: 4.238 ns at ss_100C_1v60, 1.506 ns at ff_n40C_1v95). The port budgets below count from that mean, so a
difference between your tree and the block's latency at a corner comes off the slack of the
header and FIFO ports.

Clock gates and scan controls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers are clocked through 216 integrated clock gates (``sdlclkp_2``),
one for each write enable. Each gate is also enabled while the core reset is asserted. The
test enable (SCE) of each of these gates is ``scan_en``, so they pass the clock while
``scan_en`` is 1. Nine more gates clock the SRAM ports that idle most of the time: both ports
of the two FIFO macros, the read ports of the four tag macros and the write port of the
timeout shadow. Each is enabled by its port's select in that cycle and the one before, and its
test enable is ``scan_mode``, so the SRAMs are clocked at every edge in shift and in capture.
``scan_mode`` also makes both
reset synchronizers pass their reset pins straight through, so the tester drives the resets.
Both pins must be 0 in functional operation. Tie them low in the chip, or drive them from the
test controller, and keep them static while the clocks run.

Interface timing
----------------

The SDC (``constraints/trigger_engine.sdc``) gives each interface the part of the cycle that
lies outside the block, counted from the mean clock arrival at the block's registers. Inputs
are driven by a ``buf_4`` and outputs see the load given in the table. The slack is what the
block leaves in that budget, with 5% OCV derates, 10% on the SRAMs' typical-only timing, and
the SDC's clock uncertainty (setup 0.4 ns on ``core_clk``, 0.75 ns on ``apb_clk``, hold 50 ps).
The slack is the worst of the interface's paths in the clock reports of ``func`` above, which
time every path from the inputs and to the outputs.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block, max (min)
     - Load
     - Setup slack, ss
     - Hold slack, ss
     - Setup slack, ff
     - Hold slack, ff
   * - Header in
     - ``core_clk``
     - input 5.6 ns (0 ns)
     - 10 fF
     - 2.798 ns
     - 0.848 ns
     - 5.341 ns
     - 0.254 ns
   * - Triggers out
     - ``core_clk``
     - output 6.8 ns (0 ns)
     - 20 fF
     - 3.507 ns
     - 1.099 ns
     - 4.713 ns
     - 0.360 ns
   * - FIFO read in
     - ``core_clk``
     - input 5.0 ns (0 ns)
     - 20 fF
     - 0.574 ns
     - 1.484 ns
     - 4.887 ns
     - 0.442 ns
   * - FIFO read out
     - ``core_clk``
     - output 6.2 ns (0 ns)
     - 20 fF
     - 4.558 ns
     - 0.677 ns
     - 5.446 ns
     - 0.192 ns
   * - APB in
     - ``apb_clk``
     - input 10.0 ns (0 ns)
     - 20 fF
     - 10.388 ns
     - 0.460 ns
     - 12.994 ns
     - 0.109 ns
   * - APB out
     - ``apb_clk``
     - output 10.0 ns (0 ns)
     - 20 fF
     - 11.920 ns
     - 0.911 ns
     - 13.480 ns
     - 0.265 ns

The FIFO read input has the least setup margin, 0.574 ns at the slow corner, so ``fifo_rd_en``
must arrive within 5.0 ns of the mean ``core_clk`` edge at the block's registers. Every
interface can absorb at least 0.1 ns of clock mismatch at both corners, and the least is the
hold slack of the APB inputs at ff_n40C_1v95 (0.109 ns). The minimum budgets of 0 ns mean
that an input may change at the clock edge itself, and the hold slack says how much earlier
it may change.

The resets are asynchronous inputs. The SDC bounds every path from a reset pin by 12.5 ns, so
that an assertion reaches both stages of its synchronizer within a ``core_clk`` cycle, and has
no hold check on them. In ``shift`` the scan ports
get 20 ns of the 50 ns period outside the block (40%), and in ``func`` half of their clock's
period. Their worst slack in ``shift`` is 26.305 ns for setup at ss_100C_1v60 and 0.253 ns for
hold at ff_n40C_1v95, both at inputs, from the clock reports of ``shift``.

Resets
------

Both resets are active low, assert asynchronously and are released inside the block by a
two-flop synchronizer in their own clock domain. No order between them is required. Both
clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Minimum length
     - Alone, it
   * - ``core_rst_n``
     - notch, vertical edge, (1882.24, 970.70)
     - 4 ``apb_clk`` cycles (100 ns)
     - clears every ``core_clk`` flop and the configuration, drops the FIFO's records and
       pending triggers, holds ``trig_out`` low and ``fifo_empty`` high, and ends APB
       transfers with ``apb_pslverr``. After the release the clear walk takes 512 cycles,
       and the first header is accepted at the 520th ``core_clk`` edge after the edge that
       samples the release (``STATUS.ready`` then reads 1).
   * - ``apb_rst_n``
     - left edge, (0, 503.54)
     - 4 ``apb_clk`` cycles (100 ns)
     - returns the APB slave to idle and abandons a transfer in progress. A write that the
       core side has already taken still takes effect. The core domain and its traffic are
       not disturbed.

At power-up, assert both resets with both clocks running, hold them for at least 100 ns and
release them in any order. Headers sent before the clear walk ends are ignored. The lengths
are derived in the plan (Trigger engine plan, Reset), and the outcome of every transfer across
a reset is in the interface specification (Clocks and resets).

Scan
----

Every flop except the two reset synchronizers is a scan flop (``sdfxtp``). The chains are
stitched by location, one clock domain to a chain, so no chain needs a lockup latch.
``scan_out`` of each chain is driven by a buffer from its last flop.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Input
     - Output
   * - 0
     - ``apb_clk``
     - 84
     - ``scan_in[0]``
     - ``scan_out[0]``
   * - 1 to 6
     - ``core_clk``
     - 1,363 each
     - ``scan_in[1]`` to ``scan_in[6]``
     - ``scan_out[1]`` to ``scan_out[6]``
   * - 7
     - ``core_clk``
     - 1,357
     - ``scan_in[7]``
     - ``scan_out[7]``

The order of the flops in each chain, from ``scan_in`` to ``scan_out``, is written by the flow
to ``build/flow/scan_chains.txt``. A full load takes 1,363 shift cycles.

.. list-table::
   :header-rows: 1

   * - Shift setting
     - Value
   * - ``scan_en``, ``scan_mode``
     - 1, 1
   * - ``core_clk``, ``apb_clk``
     - 50 ns (20 MHz) each
   * - ``scan_in`` input, ``scan_out`` output
     - 20 ns of the period outside the block, counted from the mean clock arrival
   * - ``core_rst_n``, ``apb_rst_n``
     - held high and steady while shifting, since ``scan_mode`` passes them straight to
       the logic

The ``shift`` mode met setup and hold at every corner in the sign-off, and a shift through all
eight chains of the routed netlist passed in simulation. Capture with ``scan_en`` at 0 and
``scan_mode`` at 1 is not timed by the sign-off, and no test patterns are delivered. Scan shift
writes the SRAMs at random, so apply ``core_rst_n`` after a test to run the clear walk before
functional use.

In ``func`` the scan ports keep half of their clock's period outside the block, and the
sign-off holds the registers at them to the same 0.5 ns bound as the other port registers. The
flow keeps registers behind a clock gate off both ends of every chain, because such a
register arrives late: in the layout of 01e8ce8 two of them ended chains 2 and 3 and arrived
0.602 ns after the mean ``core_clk`` arrival at ss_100C_1v60. In the release the registers at
the scan ports lie within 0.321 ns of the mean at ss_100C_1v60 (rows ``scan_apb`` and
``scan_core`` of the clock report).

Not covered by the block's sign-off
-----------------------------------

The chip's sign-off must cover the following.

- Metal density and fill. The block's DRC ran without the density rules, and the block holds
  no metal fill. Only cell fill (decap and fill cells) is placed in its rows. Fill your chip,
  the block's area included, and check density over it.
- The insides of the SRAM macros. DRC and LVS took the seven macros as black boxes, so their
  layouts were checked only at their boundaries and pins. The chip's full DRC and LVS with the
  kit's SRAM layouts must include them.
- The estimates that rest on the SRAMs' typical-only views. The kit gives the SRAMs timing
  and power at one typical condition, so the slack of paths through the macros (derated by
  10%), the power and the IR drop above are estimates.
- The drop along the met5 straps inside the block's outline and everything above its met5
  pins, as stated under Supplies.
- Current density. The sign-off judges no electromigration limit. The plan (Power grid)
  compares the highest currents of its IR analysis with the technology's limits.

Hand-off views
--------------

``make views`` writes the views of the finished layout (``build/flow/13_finish.odb``) into
``build/views``. The LEF, the timing models, the SDC and the pin order name in their first
lines the last commit that changed an input of the layout. The LEF, the four timing models and
the pin order are also committed under ``views/``, and the sign-off's ``rebuilt`` check holds
them to the ones just built, so they must be copied again whenever the layout changes.
``make check-views`` holds the views to each other, to the RTL and to the routed layout, and
``make test-check-views`` shows it rejecting 20 damaged views and an undeclared unread input.
The view check does not read the GDS, which the sign-off's DRC and LVS judge.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - GDS
     - ``trigger_engine.gds``
     - the layout with the kit's cell and SRAM layouts streamed in
   * - Abstract LEF
     - ``trigger_engine.lef``
     - SIZE of the bounding box, the L as an OVERLAP obstruction, obstructions on li1 to met4
       inside the L, signal pins on their edges with their antenna figures, and ``VPWR`` and
       ``VGND`` as the met5 straps, for your placement and routing
   * - Liberty, four models
     - ``trigger_engine_MODE_CORNER.lib``
     - timing models of ``func`` and ``shift`` at ss_100C_1v60 and ff_n40C_1v95
   * - Netlist
     - ``trigger_engine.v``
     - the routed netlist with fill and taps, for gate-level simulation and flat timing. It
       has no supply pins, so your LVS netlist must join the cells' ``VPWR`` and ``VGND`` to
       the block's supplies.
   * - SPEF, ss and ff
     - ``trigger_engine_ss_100C_1v60.spef``, ``trigger_engine_ff_n40C_1v95.spef``
     - the block's parasitics, extracted with the kit's maximum and minimum rules, for flat
       timing at the slow and fast corners
   * - SDC, one for each mode
     - ``trigger_engine_func.sdc``, ``trigger_engine_shift.sdc``
     - the block's own constraints for ``func`` and ``shift``, with every value resolved, for
       use with the netlist
   * - Pin order table
     - ``trigger_engine_pins.txt``
     - every port with its direction, side, layer and pin centre in um, clockwise around the
       L, so that the header pins follow the order above

The notch is left free for the front end's cells and routing. No obstruction reaches into it,
and each pin is cleared by its layer's spacing so that it can be reached from outside the
block. met5 carries only the block's straps, which are its supply pins, so your straps can join
them. The kit's technology LEF defines no OVERLAP layer. Add ``LAYER OVERLAP TYPE OVERLAP ;
END OVERLAP`` to your copy, otherwise a reader warns and keeps only the routing obstructions.
Whether a placer uses the OVERLAP shape to put cells in the notch has not been tried.

The SDC of each mode is the block's own, read on the routed layout and written out resolved.
Its port delays count from a register clock pin that carries the mean clock arrival, so they are
meant for the block's netlist and SPEF, not for a chip that times the block by its Liberty
model.

Timing models
~~~~~~~~~~~~~

Each model is named ``trigger_engine_MODE_CORNER.lib`` and serves one check at the chip.

.. list-table::
   :header-rows: 1

   * - Model
     - Use it for
   * - ``trigger_engine_func_ss_100C_1v60.lib``
     - setup of the functional paths into and out of the block
   * - ``trigger_engine_func_ff_n40C_1v95.lib``
     - hold of the functional paths
   * - ``trigger_engine_shift_ss_100C_1v60.lib``
     - setup in scan shift, the scan ports included
   * - ``trigger_engine_shift_ff_n40C_1v95.lib``
     - hold in scan shift

Each model is written by ``write_timing_model`` in an OpenROAD session of its own with only
its corner loaded, since with several corners loaded the fast model would carry the slow
clock-to-output delays and hide hold misses at your level. The block's SDC is read without
its driving cells, loads, derates and clock uncertainty, so the arcs hold the block's own
delays and you apply your own drivers, loads, OCV and uncertainty once. The models give
setup and hold against the clock pin for every input and a clock-to-output table for every
output. ``write_timing_model`` leaves out input-slew tables: setup and hold are single values
taken at an ideal input slew, and the clock-to-output tables are indexed by load alone, so
the slew of your driver at an input and the slew of your clock at the clock pin are not
modelled. The clock insertion delay is given as ``min_clock_tree_path`` and
``max_clock_tree_path`` on each clock pin. The inputs that no logic reads have no arcs
(``apb_paddr[1:0]``, ``apb_penable`` and 13 header bits, listed in
``signoff/trigger_engine.toml``), and neither do ``scan_en`` and ``scan_mode``, which ``func``
holds at 0. Arcs through the SRAMs rest on their typical-only timing and are estimates. For a
hold check with margin to spare, or where a port's slack at your level is small, time the
block flat from the netlist, the SPEF and the SDC instead.

Antenna figures
~~~~~~~~~~~~~~~

Every signal pin of the abstract carries the figures that LEF 5.8 defines for a block pin,
taken by ``flow/scripts/14_antenna.py`` from the cells' antenna data and the routed wires of
the pin's net:

.. list-table::
   :header-rows: 1

   * - Statement
     - Value on the pin
   * - ``ANTENNAGATEAREA``, after ``ANTENNAMODEL OXIDE1``
     - the gate area of every cell input that the pin's net reaches inside the block (207
       inputs, 0.126 to 1.238 um2)
   * - ``ANTENNADIFFAREA``
     - the diffusion area of the driver of each output and of any diode on the net (111
       outputs, 0.891 um2 each). Four input nets carry a diode (``scan_en``, ``scan_in[3]``,
       ``scan_in[5]`` and ``scan_in[6]``, 0.435 um2 each).
   * - ``ANTENNAPARTIALMETALAREA`` by layer
     - the block's own metal on the pin's net, the pin shape included
   * - ``ANTENNAPARTIALMETALSIDEAREA`` by layer
     - the perimeter of that metal times the layer's thickness, since the kit's rules for
       li1 and met1 to met5 count side area
   * - ``ANTENNAPARTIALCUTAREA`` by layer
     - the cut area of the contacts and vias on the pin's net

The view check recomputes every figure from the routed DEF and the cells' LEF, with its own
reading of the wires, and fails on any figure that differs by more than the rounding.

Your router and antenna checker (OpenROAD's ``check_antennas`` and ``repair_antennas``)
treat the block's input pin as a gate of the given area. The ratio of your net's metal on each
layer to that gate area is held to the kit's rules, so a long wire of yours into a block input
is judged by the gate that it charges, and your repair acts on it. Without the figure the checker sees no gate at the pin and passes such a net, which then
breaks the rule in the merged GDS. The diffusion of an output's driver counts as protection,
which raises the allowed ratio of the net that it drives through the kit's PWL rules. The
partial areas serve a checker that follows the LEF's hierarchical method: it adds the block's
metal on a layer to yours on the same layer before it takes the ratio. The block's wires on
these nets are short next to a chip route, the largest being 75.7 um2 of met3 on
``scan_in[5]``. OpenROAD reads every gate and diffusion figure into its database (read back by
the view check), and it reads the partial areas without a warning. Whether its checker adds
the partial areas to your metal was not tested.

Note that the kit's LEF gives the pin of ``sky130_fd_sc_hd__diode_2`` a gate area of 0.4347 um2,
so a checker that reads it counts every diode as a gate and reports ratios several times too
low on a net that carries diodes. The block's flow reads a copy without that gate area, and
gives each SRAM input the gate area that it reaches in the macro's layout (0.600 um2, 0.222 um2
on the clocks), which the kit's LEF leaves out. Read your top level's ratios the same way, or
from the GDS (``scripts/antenna_gds.py`` reads any layout of this kit).
