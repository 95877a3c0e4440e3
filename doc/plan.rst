Trigger engine plan
===================

The trigger engine is the hard block of the protocol analyzer that decides when the capture
controller stops. It taps the merged header stream of a PCIe Gen2 x1 link between a host
and an SSD, pairs each completion with its non-posted request, and judges every paired
event against programmable trigger conditions. It is built in sky130 on the foundry's
yield-approved subset of sky130_fd_sc_hd, with seven kit SRAM macros, and closes at 80 MHz.
The chip has one engine, so this block is the full size.

What you see at the ports and registers is in the interface specification (Trigger engine
interface). This document gives the structure behind it: the pipeline, the units, the
clocks and resets, the floorplan, the power grid, the clock tree and the derivation of the
main sizes.

Block at a glance
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top module and level
     - ``trigger_engine``, one flat hard block
   * - Clocks
     - ``core_clk`` 80 MHz, ``apb_clk`` 40 MHz, asynchronous
   * - Modes
     - ``func``, ``shift`` (scan shift, both clocks at 20 MHz)
   * - Throughput
     - one header per cycle, no dead time, 80 M headers/s
   * - Trigger latency
     - 8 cycles, fixed
   * - Conditions
     - ``NUM_CONDITIONS``, 8 to 16
   * - Memories
     - five 512 x 32 (``sky130_sram_2kbyte_1rw1r_32x512_8``), two 256 x 32
       (``sky130_sram_1kbyte_1rw1r_32x256_8``)
   * - Cell library
     - sky130_fd_sc_hd, approved subset, built by ``scripts/approved_cells.py``
   * - Supplies
     - ``VPWR``, ``VGND``; SRAM ``vccd1`` and ``vssd1`` join them

Pipeline
--------

A header is sampled into the intake register at edge E0 and its trigger register is loaded
at E8. Every stage takes one cycle, no stage stalls, and each header takes the same path,
so the latency is fixed.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Stage
     - Edge
     - Work
   * - intake
     - E0
     - register header and timestamp, with nothing ahead of the flops
   * - decode
     - E1
     - classify, form the {side, tag} index, address port 1 of the tag macros, compute the
       forwarding hits against the three younger writes, precompute the completion's bytes
       and the lower-address inputs
   * - read
     - E2
     - register the tag-table read data (the macros give it after the falling edge)
   * - update
     - E3
     - forwarding mux, byte-count check and subtract; load the write-back register W, the
       event record and the forwarded entry fields that the checks read
   * - broadcast
     - E4
     - latency subtract, lower-address and byte-count checks; W writes port 0; the
       finished event record is copied into one register copy per group of four
       conditions and one for the summary path
   * - compare
     - E5
     - masked matches and range comparators of each condition
   * - fire
     - E6
     - qualify and occurrence count; fired vector
   * - sequence
     - E7
     - sequencer levels and windows
   * - trigger
     - E8
     - prescalers, ``trig_out`` register, summary record pushed

Read-modify-write
~~~~~~~~~~~~~~~~~

Port 1 of each tag macro is addressed with header k's index at edge k + 1, and the write of
header k is latched by port 0 at edge k + 4. A read therefore misses the writes of the three
headers before it, and the write of header k - 3 is latched on the same edge as the read of
header k, which the macro does not order. Three forwarding registers hold the index, the
write mask and the words of those headers: W (k - 1), W1 (k - 2) and W2 (k - 3). The newest
hit wins. The hit flags are computed at decode, one stage early, so that the only one-cycle
loop is W, the forwarding mux, the byte-count subtract and compare, and W again. A header
with a requester mismatch writes nothing and is never a forwarding source.

Port 1 reads the entry of every accepted header at E1, so the read enable waits for no
compare. A read of the entry that W writes on the same edge returns undefined data (the
kit's simulation model gives the old or the new word), and W2's forwarding replaces it. The requester ID compares that form the side bit use copies of the
configured IDs registered beside them, because the configuration registers sit at the left
edge. After global routing the read enable and the side bit of the read address had
missed setup at the tag macros by up to 0.43 ns on those trips (run record
grt_read_port_paths.rst).

The checks that feed only the event record are finished one stage later. At E3 the
forwarded request timestamp, address bits, length, byte enables and remaining count are
registered beside the event record, and the latency subtract and the lower-address and
byte-count checks run between E3 and the broadcast copies at E4. The forwarding select
fans out to both tag macro pairs, and with the checks in E3 the lower-address check missed
setup by 0.25 ns after routing (run record signoff_first.rst). The latency stays 8 cycles.

Tag entry
~~~~~~~~~

Each entry is 128 bits, one 32-bit word in each of the four tag macros.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - request timestamp [31:0]
   * - 1
     - address [33:2]
   * - 2
     - address [49:34], length (10), first DW BE (4), high-address flag (1), spare (1)
   * - 3
     - last DW BE (4), type code (5), attributes (3), outstanding (1), byte count
       remaining (12), completion count (7)

A request writes all four words; a completion writes word 3 alone.

Timeout scanner
~~~~~~~~~~~~~~~

The shadow macro holds a valid bit and the 31-bit coarse issue time of each entry. It is
written by the same W register as the tag table and is swept through port 1, one entry per
cycle. When W writes the entry that the sweep reads on the same edge, the sweep takes W's
word instead of the macro's output. A 40-bit cycle counter gives the coarse time, so a lost
completion repeats its timeout events only after 2^40 cycles (design review DR-8).

Units
-----

Every unit is one module in one file under ``rtl/``. SRAMs, clock gates and synchronizers
sit behind the wrappers ``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``header_intake``
     - intake register, decode, index, early forwarding hits
   * - ``tag_table``
     - four ``sram_512x32``, read register, forwarding registers and mux, completion checks,
       event record, clear walk
   * - ``timeout_scanner``
     - ``sram_512x32`` shadow, sweep, 40-bit counter, four limit compares
   * - ``event_broadcast``
     - event-record copies, one for each group of four conditions and one for the record
   * - ``trigger_condition``
     - registers, masked matches, latency, address and split parts, occurrence count
   * - ``trigger_sequencer``
     - four levels of "A, then B within a window" with restart
   * - ``trigger_prescaler``
     - divide-by-N of one output, ``trig_out`` register
   * - ``summary_fifo``
     - two ``sram_256x32``, pointers, two-entry prefetch
   * - ``apb_bridge``
     - APB3 slave in ``apb_clk``, request and acknowledge handshake into ``core_clk``
   * - ``config_registers``
     - global registers and counters, unit decode, pipelined read mux

Clocks
------

``core_clk`` clocks everything except the APB slave. It enters on the notch edge near the
inner corner, close to the middle of its loads, and its tree balances the registers with the
14 SRAM clock pins. Configuration registers sit behind integrated clock gates
(``sdlclkp``), whose test enable is ``scan_en``. The SRAM clock gates below take ``scan_mode``
instead. ``apb_clk`` clocks the APB slave and its
half of the handshake, a small tree at the left edge.

The two clocks are asynchronous. Only the handshake crosses between them: the request level
into ``core_clk`` and the acknowledge level and the core reset state into ``apb_clk``, each
through ``sync_2ff``. The address, write data, direction and read data are held stable by
the handshake while the other side samples them, so they need no synchronizer. The timing
constraints bound each crossing with a maximum delay instead of a false path.

SRAM clock gates
~~~~~~~~~~~~~~~~

The SRAM timing views charge the same energy at every edge of a port's clock, whether the
port's chip select is asserted or not (13.8 pJ on each edge of a ``sram_512x32`` port and 9.6 pJ
on a ``sram_256x32`` port). That is how the typical-only views are characterized, not a measured
property of the macro, so every saving below is an estimate. The wrappers gate the clock of the
ports that idle most of the time, each through its own ``clock_gate`` at the macro's clock pin.

.. list-table::
   :header-rows: 1

   * - Macro
     - Port 0 (write)
     - Port 1 (read)
   * - ``summary_fifo`` low and high halves
     - gated by the record write
     - gated by the record read
   * - ``tag_table`` words 0 to 3
     - free running
     - gated by the header read
   * - ``timeout_scanner`` shadow
     - gated by the shadow write
     - free running, since the sweep reads every cycle

A gate is enabled in a cycle where its port is selected and in the cycle after. The macro
latches its select at the rising edge and keeps its word line and write drivers on while the
clock is low, so a clock that stopped low straight after an access would hold the accessed row
open until the next access. The one deselected edge that follows every access closes it, as
the free-running clock did. The edge that the gate drops always follows a deselected edge,
where every enable inside the macro is already off. The flop that remembers the last cycle's
select runs on the free clock.

The macro therefore latches the same address, data and select at every edge where it is
accessed or has just been accessed, and every cycle at the block's ports stays as it was. The
logic takes a read port's data only in the cycle after a read, so it never sees what the output
shows between reads (unknown after every edge in the macro's model, the last read data once
the clock stops).

The inside testbench checks both edges of every gated port. A checker bound to each wrapper
samples the port's select at each rising edge of ``core_clk`` while ``scan_mode`` is 0, and
requires a rising edge at the macro's clock pin (``clk0`` or ``clk1``) in the cycle of the access
and in the cycle after it. A missing edge fails the run with an ``ERROR`` line that names the
wrapper and port. Every run prints the accesses checked for each kind of wrapper and port, and
a run that checks no access of a gated port fails, except the FIFO ports in the ``counts`` run,
which fires no trigger. You run the check with ``make inside-bench``. ``make test-inside-bench``
shows it failing on copies of the wrappers whose gates lose the term of the cycle after, or the
term of the access cycle, and on a FIFO without read gates.

The gates' test enable is ``scan_mode``, which holds every SRAM clock open in ``shift`` and in
capture, so scan sees the macros exactly as before. Each gate sits at its pin, because its
``sdlclkp_2`` gives 150 ps of slew at ss_100C_1v60 into the pin and about 35 um of wire, and
190 ps with 65 um.

The tag table's write ports stay ungated. Their clock idles in 47% of the workload's cycles on
word 3 and 81% on words 0 to 2, but the inside testbench's collision monitor classifies a
write-read pair on a tag macro from the reads at the write clock's three latest edges, and
would judge the forwarding case wrongly if that clock stopped. Gating them needs that monitor to
count cycles of ``core_clk``, and is left for a later revision.

With the workload's selects, the gated ports draw about 8.6 mW less at tt_025C_1v80 than with a
free clock: 5.8 mW on the FIFO ports, 1.9 mW on the tag read ports and 0.9 mW on the shadow's
write port, after the edge that follows every access.

The clock tree stage places each gate at the macro's clock pin, behind the pin's own
``clkbuf_8``, and hangs that buffer one level above the nearest leaf buffer of the register
tree (see the clock tree section). The enable
must meet the gate's setup at ss_100C_1v60 in both modes, which the sign-off's timing checks as
a clock-gating check. That setup is up to 0.6 ns longer than the 0.1 ns that the macro asks of
its select, and the gate is clocked one buffer earlier than the pin was.

.. include:: reset.rst

Floorplan
---------

The outline is an L. Its bounding box is W by H with W = 2H, and its top-right quarter is
notched out for the front end's decode logic. Headers enter on the two notch edges, the
trigger outputs and the FIFO read port leave on the bottom edge toward the capture
controller, and APB and scan sit on the left edge. Signals use met1 to met4, and met5
carries the power straps that the chip shares.

Macro placement follows the data flow. The tag macros sit about 450 um from the inner
corner, T0 and T1 along the top edge of the left leg and T2 and T3 along the bottom edge
under the notch, so that the decode and update logic at the inner corner reaches all four.
The shadow S sits in the bottom-left corner, unrotated, because its vertical met4 supply bars
must cross the horizontal met5 straps. The FIFO macros F0 and F1 sit on the bottom edge,
left of the trigger and FIFO pin field at the middle of the bottom edge. The conditions fill
the band between the inner corner and the left edge, and APB and the configuration
registers sit at the left edge.

Power grid
----------

The grid has one supply pair, ``VPWR`` and ``VGND``, on three layers of its own and on the
top layer that the chip shares. Signals use met1 to met4 and never met5.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch of each net
     - Where
   * - met1
     - rails along the cell rows
     - 0.48 um
     - 2.72 um (a row)
     - every row
   * - met4
     - vertical straps
     - 1.6 um
     - 27.14 um, offset 13.57 um
     - standard-cell areas only
   * - met5
     - horizontal straps, the block's supply pins
     - 1.6 um
     - 27.2 um, the nets 13.6 um apart
     - the whole L, over the macros too

Each SRAM's vertical met4 supply bars (``vccd1``, ``vssd1``) are joined by a via4 cut to every
met5 strap of their net that crosses them, which is why every macro stands unrotated
(design review DR-5). The sizes follow from the current, the IR budget and the routing budget
below.

**Current.** The specification counts each SRAM as 8 mW. The standard cells take the rest of
the sign-off's power figure of the sustained workload (133.2 mW at tt_025C_1v80, of which
84.5 mW is the SRAMs at their Liberty power plus 8 mW each, in the uninterrupted sign-off of
commit 01e8ce8, run record signoff_sixth.rst).

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current at 1.80 V
   * - Standard cells and clock trees
     - 48.7 mW
     - 27.1 mA
   * - Seven SRAMs at 8 mW
     - 56.0 mW
     - 31.1 mA (4.4 mA each)
   * - Total
     - 104.7 mW
     - 58.2 mA per rail

The rows cover the L core less the macros, 5.195 - 1.804 = 3.39 mm2, so the cells draw
14.4 mW/mm2 on average. The estimates below take four times that (58 mW/mm2) for the
densest logic.

**IR budget.** The specification allows 3% per rail (54 mV at 1.80 V) for the chip and the
block together, since their drops add. The block keeps 0.5% (9 mV) for its drop from the met5
pins to any cell or SRAM pin, and leaves 2.5% (45 mV) to the chip for its drop down to the
block's met5 pins.

.. list-table::
   :header-rows: 1

   * - Part of the block's drop
     - Derivation
     - Drop
   * - met1 rail between two met4 straps
     - 88 nA/um on 0.26 ohm/um over 27.14 um, fed at both ends (i r L^2 / 8)
     - 2 uV
   * - met4 strap between two met5 straps
     - 0.87 uA/um on 0.029 ohm/um over 27.2 um, fed at both ends
     - 2 uV
   * - Via stack from met1 to met4
     - 2.4 uA a crossing through at most 21 ohm of single cuts
     - 50 uV
   * - via4 from met4 strap to met5
     - 24 uA a crossing through 0.38 ohm
     - 9 uV
   * - SRAM supply bars and their via4 cuts
     - 4.4 mA a macro through its bar crossings
     - measured only

So the standard-cell areas stay below 0.1 mV, and the drop of the block is that of the SRAM
connections. The sign-off holds every met5 pin at the supply along its whole length and
measures the rest.

**Straps over the block.** The drop along the met5 straps is the chip's, because the chip
feeds them at the block's edges. A strap of length L and 1.6 um on met5 (0.0285 ohm/sq) has
R = 0.0285 L / 1.6, and a strap that carries I spread along it drops I R / 8 when fed at both
ends and I R / 2 when fed at one end. Each strap carries the current of its 27.2 um band,
with the SRAMs' current shared among the 15 straps of each net that cross a macro.

.. list-table::
   :header-rows: 1

   * - Straps
     - Length, R
     - Current
     - Fed at both ends
     - Fed at one end
   * - Bottom leg, across S, F0, F1, T2 and T3
     - 3,744 um, 66.7 ohm
     - 5 x 4.4 mA / 15 + 0.2 mA of cells = 1.6 mA
     - 13.3 mV (0.74%)
     - 53 mV (2.97%)
   * - Bottom leg, above the macros
     - 3,744 um, 66.7 ohm
     - 0.10 mm2 x 14.4 mW/mm2 = 1.4 mW, 0.8 mA
     - 6.7 mV (0.37%)
     - 27 mV (1.5%)
   * - Left leg, across T0 and T1
     - 1,871 um, 33.3 ohm
     - 2 x 4.4 mA / 15 + 0.1 mA of cells = 0.7 mA
     - 2.9 mV (0.16%)
     - 11.7 mV (0.65%)

Fed at both ends, the worst strap takes 0.74% of the chip's 2.5%. Fed from one end, the
bottom leg alone would use the whole limit, so the chip must feed those straps from the left
and the right edge, as the integration notes (Trigger engine integration, Supplies) ask.

**Widths and pitches.** The IR drop of the standard-cell areas does not bind, so the sizes
come from the current limits of the technology LEF (average DC current) and from the routing
budget.

- The met5 width of 1.6 um is the layer's minimum width. Where it crosses an SRAM bar (a via
  of 1.74 by 1.6 um) it leaves room for one via4 cut, which may carry 2.49 mA. These single cuts carry the SRAMs' current,
  and the highest one carries 1.76 mA in the sign-off's IR analysis (``VGND`` at F0), where
  each SRAM counts at up to 12.5 mW. That is 71% of the limit.
- The met5 pitch of 27.2 um (ten rows) sets how many cuts each SRAM bar gets. The cut current
  grows with the pitch, so the highest cut would reach its limit near 38 um (27.2 x 2.49 /
  1.76). At 27.2 um the straps take 2 x 1.6 / 27.2 = 12% of met5, which the chip shares.
  A 3.1 um strap would get two cuts per crossing and halve both the cut current and the drop
  along the straps, for twice the share of met5.
- A met5 strap carries at most 1.6 mA against 10.17 mA/um x 1.6 um = 16.3 mA (10%). A met4
  strap in the cell areas carries microamperes against 10.9 mA.
- The met4 pitch of 27.14 um (59 sites) brings a met5 strap of the same net to each met4
  strap every 27.2 um. A 1.6 um strap with its spacing blocks three of the 0.92 um met4
  tracks, so the pair takes 6 of 29.5 tracks, 20% of met4 in the cell areas. met4 is the
  least loaded signal layer (349 mm of the 3,309 mm of signal wire after routing, sign-off of
  commit 01e8ce8), and the layout routed with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget or limit
     - Sign-off of 01e8ce8
   * - Static IR drop, ``VPWR``
     - 0.5% of the block, 3% in all
     - 0.059% (1.07 mV), an estimate
   * - Static IR drop, ``VGND``
     - 0.5% of the block, 3% in all
     - 0.055% (0.981 mV), an estimate
   * - Highest via4 cut current
     - 2.49 mA
     - 1.76 mA (``VGND``), 1.54 mA (``VPWR``)
   * - Highest SRAM bar current
     - not judged
     - 2.36 mA (``VGND``), 2.11 mA (``VPWR``)
   * - met4 share of the grid in the cell areas
     - 20% of the tracks
     - 20%, routed clean

The drops and currents come from the sign-off's IR analysis, which rests on the SRAMs'
typical-only power views, so they are estimates. The sign-off does not judge current
density. The comparison with the limits above was read by hand from its current files and is
no check.

Clock tree
----------

Both trees are built by the flow's clock tree stage from the approved clock buffers
(``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``, the last in the tree only). Each buffer is sized
for the load that it drives. ``clkbuf_16`` stands only at the ports and in the trunk.

.. list-table::
   :header-rows: 1

   * - Part
     - ``core_clk``
     - ``apb_clk``
   * - Entry
     - notch's vertical edge, 23 um above the inner corner, beside the intake register
     - left edge, beside the APB slave
   * - Port buffer
     - ``clkbuf_16`` at the pin, so that the port drives a short wire
     - ``clkbuf_16`` at the pin, since the pin lies 800 um from the registers
   * - Trunk
     - H-tree of the tree builder in ``clkbuf_16``, six or seven levels from the port buffer
       to a leaf
     - the same, two levels
   * - Leaves
     - ``clkbuf_8``, each driving up to 20 registers within 60 um: about 390 leaves for the
       4,638 free-running registers
     - ``clkbuf_8``, 86 registers
   * - Clock gates
     - 216 ``sdlclkp_2`` of the configuration registers, on a branch of their own in pairs
       at most 80 um across. Behind each gate a tree of three or four buffers, sized by slew
       (below).
     - none
   * - SRAM clock pins
     - 14, each through its own ``clkbuf_8`` at the pin, so that the macro is clocked with the
       registers around it. The 5 free pins hang on the input net of the nearest leaf buffer.
       The 9 gated pins have their ``sdlclkp_2`` between that buffer and the pin, and hang one
       level further up, so that the gate's delay takes the place of the level that they skip.
       A pin more than 300 um from its nearest leaf, where the macro leaves no registers around
       it, gets a second ``clkbuf_8`` halfway.
     - none
   * - Port registers
     - on leaf clocks. The skew step may clock registers of the tag table's update logic
       later, and the ECO stage gives any input port register that it delayed its leaf clock
       back.
     - on leaf clocks

**Leaves.** A leaf's load is its registers' clock pins (1.66 fF each at ss_100C_1v60) and its
wire (0.215 fF/um on the clock layers' estimate). A ``clkbuf_8`` gives 0.2 ns of slew at
ss_100C_1v60 into about 65 fF with a trunk's input slew, which is 20 pins (33 fF) and 150 um of
wire, the wire that 20 registers within about 60 um need. The cells' slew at tt_025C_1v80 is
about 1/1.55 of that at ss_100C_1v60 for the same load, so 0.2 ns there is about 130 ps at
tt_025C_1v80, inside the sign-off's 150 ps. The tree stage splits any clock net whose sinks
still see more than 0.2 ns at ss_100C_1v60 or ff_n40C_1v95. A ``clkbuf_16`` leaf, as in
release 1.1, has twice the input capacitance and draws about twice the internal energy of a
``clkbuf_8`` at each edge. Most of the tree's power is at the leaves, where the clock toggles
every cycle, so the ``clkbuf_8`` leaves take the tree from 19.3 to 13.4 mW at tt_025C_1v80 on
the workload (power_recovery.rst).

**Trunk.** The leaves sit under an H-tree from the root at the inner corner, whose branches
reach 1.9 mm. The tree builder buffers its branches with ``clkbuf_16``. Tried with ``clkbuf_8``
every 300 um, the trunk drew about 0.5 mW less but spread the register latency from 1.0 to
1.7 ns at ss_100C_1v60, and hold repair grew by a third.

**Behind the clock gates.** The 216 gates clock 4,899 configuration registers, 16 to 32 each,
spread over up to 380 um, so the tree builder gives each gate a small tree. These registers are
clocked only while a write enables them, and in release 1.1 their 826 buffers drew 0.014 mW for
20,670 um2 of ``clkbuf_16``. The tree stage sizes each of them by slew alone: ``clkbuf_4``
where every sink it drives stays within 0.2 ns at ss_100C_1v60, else ``clkbuf_8``, else the
tree builder's choice. Their bound is 0.16 ns, tighter than the split's 0.2 ns, because these
nets spread widest: sized to 0.2 ns, 74 of their registers saw up to 160 ps at tt_025C_1v80
after routing in the first layout of release 1.2, over the sign-off's 150 ps.

**Port registers.** The ECO stage reads the extracted wires and clocks later every port register
of ``core_clk`` that arrives more than 0.25 ns (``PORT_SKEW_BOUND``) before the mean of the
registers at ss_100C_1v60, one leaf net at a time, behind a ``clkbuf_8`` at the registers and
as many ``clkbuf_4`` ahead of it as the delay needs, about 0.25 ns each. A port register is
one with a path from an input or to an output other than the clocks, ``scan_en`` and
``scan_mode``, so the first and last flop of each scan chain count, since ``scan_in`` and
``scan_out`` have port delays in both modes. The ECO legalizes only the cells that it adds or
resizes. In the first layout of release 1.2 the FIFO's read registers
at the bottom edge came 0.61 ns before the mean on the extracted wires, against the sign-off's
0.5 ns, where the clock tree stage's placement estimate had them within 0.25 ns.

**Useful skew.** The skew step delays the leaf clock of a register whose setup slack at the
clock tree stage is under ``SKEW_TARGET`` (1.5 ns), where the paths that the register launches
have that much to give. It was written for the registers at the end of the tag table's update
logic (the event record and the write-back register), which routed parasitics once made up to
1.6 ns slower than the placement estimate. No register was that short after the tree of
release 1.1 or 1.2, so no path has useful skew.

**Insertion delay.** The root sits at the inner corner. The farthest sinks lie in the far
corners of the left leg, about 1,870 um across and 930 um up or down, so 2.8 mm of wire from
the root. A buffered met3 clock wire costs about 1 ns per mm at ss_100C_1v60, and the last
levels of fanout about 0.3 ns each, so the tree needs about 4 ns, and the chip balances its own
tree to this latency. The port budgets count from it.

**Skew.** The port budgets count from the mean clock arrival at the registers, so a port
register that is clocked away from the mean gains or loses the difference. The specification's
sign-off holds port registers within 0.5 ns of the mean in a block with macros, or within 3%
of the period where that is larger (0.75 ns on ``apb_clk``). The same
bound is the target for the SRAM clock pins, since every path of a macro starts or ends at
registers of the tree around it. Sign-off limits the clock slew at every sink to 150 ps at
tt_025C_1v80, and the tree stage splits every clock net whose sinks see more than 150 ps at
ss_100C_1v60 or ff_n40C_1v95. The spread of the registers has no limit of its own, and hold
repair covers it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ss_100C_1v60
     - ff_n40C_1v95
   * - ``core_clk`` register latency, mean (min to max)
     - at most 4.0 ns at ss_100C_1v60
     - 3.759 ns (3.275 to 4.377)
     - 1.384 ns (1.229 to 1.587)
   * - ``core_clk`` port registers of the functional ports, largest offset from the mean
     - 0.5 ns
     - 0.376 ns (FIFO read)
     - 0.119 ns (FIFO read)
   * - ``core_clk`` port registers of the scan ports, largest offset from the mean
     - 0.5 ns
     - 0.602 ns (end of chain 2, start of chain 3)
     - 0.196 ns
   * - SRAM clock pins against the register mean
     - within 0.5 ns
     - -0.493 to +0.137 ns
     - -0.163 to +0.057 ns
   * - Clock gates, mean latency at CLK
     -
     - 3.009 ns
     - 1.105 ns
   * - ``apb_clk`` register latency, mean (min to max)
     -
     - 1.150 ns (1.102 to 1.413)
     - 0.443 ns (0.423 to 0.540)
   * - ``apb_clk`` port registers, largest offset from the mean
     - 0.75 ns
     - 0.263 ns
     - 0.096 ns
   * - Worst clock slew at a sink
     - 150 ps at tt_025C_1v80
     - 104 ps at tt_025C_1v80 (sign-off)
     -

The latencies come from ``make clock-report`` on the layout of the uninterrupted sign-off of
commit 01e8ce8 (run record signoff_sixth.rst), which extracts each corner with the kit's rules
and gives the sign-off's own mean latencies. The clock report covers the functional
interfaces only, and the offsets of the scan ports were read from the sign-off's clock
arrivals at the ends of the chains in ``func``. The last flop of chain 2 and the first flop of
chain 3 (``g_condition[6].u_condition.address_high_0[20]`` and ``[21]``) are configuration
registers behind a clock gate, which the stitching by location placed at the ends of the
chains. Both are clocked 0.602 ns after the register mean at ss_100C_1v60, so the scan ports
miss the 0.5 ns bound, and the sign-off's clock check fails on them. They are the only port
registers over it, and their paths still meet timing (2.110 ns of setup slack to
``scan_out[2]`` at ss_100C_1v60).

Paths through the SRAMs rest on their typical-only timing views, so the SRAM pin latencies are
exact but the slack of those paths is an estimate. The slew at the slow corner after routing
was not measured.

Test
----

Every flop except the two reset synchronizers is a scan flop (``sdfxtp``, the only approved
one), so every flop takes a synchronous reset. In ``shift``, ``scan_en`` and ``scan_mode`` are
1, the clock gates pass the clock and the reset synchronizers are bypassed. Chain 0 holds the
``apb_clk`` flops and chains 1 to 7 the ``core_clk`` flops, stitched by location, so no chain
mixes clocks and no lockup latch is needed. Once the clock tree exists, the clock tree stage
restitches each chain so that the flops of one leaf clock net follow each other, in the order in
which the chain first reached each leaf, with both ends kept. A link inside a leaf has no clock
skew. The routed layout's chain list is ``build/flow/10_cts_scan_chains.txt``.

Checks
~~~~~~

``make check`` is the test command that CI runs. It runs 21 checks in order and ends with a line
of counts: the reference model tests of both releases, the fault tests of the project's own
checks, the sign-off groups that need only the sources (lock, design, bench, coverage and
mutants, and lock, design and bench of the ECO's patched sources), the four-state reset
simulation, the inside testbench and the valid-term proof with their fault tests, the flow
through placement with the reset reach test on its netlist and the cell, floorplan and scan
shift checks on the placed design, the sign-off of the bench and the placed layout, and the
early sign-off. The inside
testbench runs the sign-off bench's runs, plus a counter wrap run (``+test=wrap``) and a count
run (``+test=counts``), with SRAM collision monitors bound to all seven macros.

``make signoff`` builds the GDS and the views, runs the sign-off command with every group, and
then runs the project's own checks on the routed layout and the views, which cover what the
command does not measure.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Seen to fail on
   * - approved cells
     - every instance of the routed netlist, fill and taps included, is on the approved list,
       and drive 12 and 16 sit only on clock nets
     - ``make test-cells`` (a forbidden cell)
   * - floorplan
     - the L outline, utilization of the L core (45% with 3 points either way), macro
       orientation and channels, pin sides and order, routing layers, scan chains
     - ``make test-floorplan`` (bad DEF and settings)
   * - scan shift
     - every scan flop and register clock gate takes its test enable from ``scan_en`` and every
       SRAM port gate from ``scan_mode``, and a shift through all eight chains of the routed
       netlist in Icarus
     - ``make test-scan-sim`` (a broken chain, a chain listed short, swapped gate test enables)
   * - four-state reset
     - no control output is unknown after reset, and every register reads its reset value
       after power-up and after a core reset alone, in Icarus
     - ``make test-reset-x-sim`` (a missing reset)
   * - hand-off views
     - the same ports, directions and widths in the RTL top, netlist, LEF, the four Liberty
       models, SPEF and pin order. The OVERLAP shape equals the L, obstructions lie inside the
       L only, and pins sit on their edges and equal the layout's. Every pin's antenna figures
       are recomputed from the routed DEF and the cells' LEF. In each model, setup and hold or
       clock to output stand against the right clock on every port with a budget in its mode,
       and a header names its corner, mode and layout commit. The SDC stands alone, and each
       view is read back in OpenROAD or OpenSTA.
     - ``make test-check-views`` (20 damaged views, an undeclared unread input)
   * - reset reach
     - no reset reaches the D input of a flop, or the enable of its clock gate, unless the flop's
       D input is a constant while that reset is asserted, and no reset reaches a macro's
       select, write enable, mask, address or data input. Each cell is evaluated from its
       Liberty function with the reset at 1 and every other input unknown. Release 1.3 only
       (``make eco-reset-reach``)
     - ``make test-reset-reach`` (the release 1.2 netlist, whose 43 APB holding registers it
       must report, and nothing else)
   * - antenna ratios of the GDS
     - every gate's ratio of metal side area (li1, met1 to met5) and of cut area to gate area,
       against the limit that the diffusion on its net allows by the technology LEF's PWL
       tables. Gates, diffusion and metal come from the streamed GDS, inside the cells and SRAMs
       too, and each layer is judged on the nets that exist when it is etched, so a driver or
       diode counts only where a lower layer joins it to the gate (``make antenna-gds``,
       ``make eco-antenna-gds``)
     - ``make test-antenna-gds`` (a small layout with two gates over the met3 limit, one of
       them with a diode that only met4 joins)

The SDC sets no slew limit on clock paths (``set_max_transition -clock_path``), so no clock-pin
slew check of the project's own applies, and the sign-off's ``clocks`` check judges clock slew.
The block is one flat level, so flat timing across a hierarchy does not apply either. The scan
bypass of the reset synchronizers is exercised only by the scan shift simulation.

**Mutants at other draws.** Some draws of the sign-off's mutants leave survivors that the
release draw does not. The redundant valid term of four counter pulses (draw 9) is equivalent
while ``scan_mode`` is 0, which ``make valid-term-proof`` proves, so it stays a survivor. Bit 20
of a qualified count (draws 2 and 3) needs 2^20 events, longer than the mutant runs allow, and
only the inside testbench's ``counts`` run catches it. Draw 4 leaves three survivors within the
bar: a configuration gate's clock inverted, bit 1 of the scanner's previous coarse time, and
the reset of the APB request synchronizer.

RTL freeze
----------

The RTL was frozen at commit ff66263. Its last changes came from the routed runs: the record's
checks moved to E4 (design review R3-1), the always-zero bit of the event type left the kept
copies (run record signoff_second.rst), and the read port of the tag macros no longer waits for
compares (run record grt_read_port_paths.rst). From the freeze on, an RTL change needs a reason
from a report, a review or a failing test, and CI runs coverage and mutants on every landing.
Release 1.2 changed the RTL once after the freeze, with the power breakdown of release 1.1 as
its reason: the SRAM wrappers gained their port clock gates (commit bbb6b13, design review SG-1
to SG-5).

Sizes
-----

**Cell count and NUM_CONDITIONS.** The first synthesis at 12 conditions gave 29,612 cells
(flow stage ``1_synth``, commit 9594f1b), of which each condition took about 1,600. The
plan's estimate is 36,000 cells, and the requirements accept 8 to 16 conditions, so the
parameter is set to 16. Each added condition is function that a user programs, and no logic
was added to reach the count. At 16 conditions the frozen RTL gives the following (flow
stage ``1_synth``, commit ff66263).

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Area (um2)
   * - ``trigger_condition``
     - 16
     - 25,472
     - 241,772
   * - ``tag_table``
     - 1
     - 2,235
     - 26,011
   * - ``config_registers``
     - 1
     - 2,174
     - 21,349
   * - ``summary_fifo``
     - 1
     - 1,393
     - 13,867
   * - ``timeout_scanner``
     - 1
     - 1,246
     - 11,595
   * - ``trigger_sequencer``
     - 1
     - 1,103
     - 12,074
   * - ``trigger_prescaler``
     - 4
     - 912
     - 7,737
   * - ``event_broadcast``
     - 1
     - 824
     - 13,947
   * - ``header_intake``
     - 1
     - 745
     - 10,107
   * - wrappers, clock gates, synchronizers, top
     -
     - 803
     - 10,341
   * - total
     -
     - 36,907
     - 368,801

Two synthesis settings move these figures. Arithmetic is not shared between exclusive
operations (run record synth_latency_subtract.rst), and logic is mapped without ABC's dc2
step, which had rewritten the prefix adders into ripple chains (run record
synth_abc_dc2.rst). The second added 3.3% to the cells and 3.8% to the area.

**Outline.** The seven macros take 1.804 mm2 (five of 683.10 x 416.54 um and two of
479.78 x 397.50 um). After the scan swap, taps and repair, the standard cells take about
0.43 mm2. At 45% utilization of the L, counting cells, taps and macros, the L core is
about 5.2 mm2. With W = 2H and the top-right quarter notched, the L is three quarters of
W x H.

The outline was fixed at RTL freeze at H = 1,882.24 um and W = 3,764.48 um, set by
``DIE_HEIGHT`` in ``flow/config.mk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Bounding box
     - 3,764.48 x 1,882.24 um, 7.086 mm2
   * - Die area of the L
     - 5.314 mm2
   * - Core area of the L (margins of 10.12 and 10.88 um)
     - 5.195 mm2
   * - Utilization of the L core, placed (commit ff66263)
     - 45.5%
   * - Height for exactly 45% with the frozen netlist
     - 1,887.68 um

The floorplan stage sizes the L for 45% from the netlist's cell area. The freeze fixed the
height that this gave before the last synthesis change, 5.44 um (two rows) short of what the
final netlist gives, which leaves the placed utilization at 45.5%.

**Bottom row.** The bottom edge carries S, F0, F1, the pin field, T2 and T3. On the placed
design (commit 42c43c7) S starts at x = 38 um, F0 at 781 um, F1 at 1,321 um, T2 at 2,300 um
and T3 at 3,043 um, which leaves the 499 um from 1,801 to 2,300 um for the trigger and FIFO
pin field at the middle of the edge.

Repair margins, diodes and hold
-------------------------------

**Repair after global routing.** Repair on the global routes holds every net's slew and load
to a fraction of its limit (the SDC's 0.75 ns of slew, the Liberty's load limits), so that the
extracted wires still meet the limit. A margin m covers an extracted figure up to 1 / (1 - m)
times the estimate. On the release 1.1 layout, the nets that a repair buffer drives or ends at
came out at 1.39 times the estimated slew and 1.43 times the estimated load at the 99% point,
and at 1.67 and 1.75 at the 99.9% point. ``ROUTE_SLEW_MARGIN`` and ``ROUTE_CAP_MARGIN`` are 30%,
which covers 1.43, and the ECO stage repairs the few nets above it on the extracted wires. The
figures come from ``scripts/net_parasitics.tcl`` run on both stages of that layout
(power_recovery.rst).

**Sizing after the ECO.** The ECO's repair judges the extracted wires, but a net that it makes
has no parasitics until it is routed, so a buffer that it inserts can be left to drive a long
wire. The stage after the ECO (``12_eco_size``) reads the ECO's extraction, sizes up the driver
of every pin over its slew or load limit to the next drive on the approved list, puts a
``buf_8`` at the output of a driver that has no larger drive, routes the changed nets and
extracts again. A new drive leaves the extracted wires in place, so each of up to four rounds
is judged on them again. The routing of the changed nets, and the antenna diodes that it
brings, can leave a pin over again, so the stage repeats on its own extraction, up to three
passes, until no pin is over. A driver that is already at its largest drive then gets a
``buf_8`` halfway between it and the centre of its loads.

**Antenna diodes.** Diodes go only where the routed wires put a net over the kit's ratios. The
router's checker reads the antenna figures of the run-time cell and SRAM LEFs. In them the
diode's pin has no gate area, because the kit's LEF gives it 0.4347 um2 and the checker then
counts every inserted diode as a gate, which divides the very ratio that the diode should
raise the limit of. Each SRAM input carries the gate area that it reaches in the macro's own
layout (0.600 um2, 0.222 um2 on the clocks), which the kit's LEF leaves out. After global
routing, the stage moves long wires up a layer near the gates that they reach (jumpers, three
rounds with no margin), which costs no cell. After detailed routing, and after the routing of
every ECO step, diodes go on every net over 90% of a limit, are routed, and the round repeats
while diodes go in, up to six times, since one round puts at most ten diodes on a gate. The
margin covers the SRAMs' inner metal, which the router's checker does not see, and the
difference between its reading of the wires and the GDS. ``make antenna-gds`` then judges the
streamed GDS itself, with every gate, diffusion and wire inside the cells and SRAMs.

**Hold.** Hold repair runs at ff_n40C_1v95 in both modes with a margin of 0.1 ns
(``HOLD_MARGIN``) over the SDC's 50 ps, at the clock tree stage, after global routing and in
the ECO. Most hold cells sit on scan links (a flop's output into its successor's ``SCD``) where
the successor is clocked later than its predecessor, often a configuration register behind a
clock gate next to a free-running register. The chains are stitched by location before the
tree exists, so the clock tree stage restitches them leaf by leaf (see Test), which leaves a
skew only on the links between leaves.

Forced trigger ECO
------------------

Release 1.3 adds ``FORCE_TRIGGER`` (interface specification, Prescalers and trigger outputs)
to the signed-off release 1.2 layout as a functional ECO, and mends the load enable of the APB
holding registers (section Reset, APB reset). The RTL, constraints and flow of
release 1.2 stay as they are, so that make rebuilds its database exactly. The change is a set
of patches in eco/force_trigger/, which make applies to a copy of the sources, and a script
that edits the finished 1.2 database.

The RTL change adds no register. The write is decoded from the register bus registers that
every unit already reads (``reg_write``, ``global_select``, ``reg_offset`` and
``reg_wdata[3:0]``), and the result loads the ``trig_out`` registers one edge later, which is
the edge at which a written configuration register takes its value. The decode has no reset
term. A write still on the bus as the core reset asserts leaves nothing, because the reset
clears ``trig_out`` and the FIFO's pointers and level at the same edge, and a reset term would
put the core reset's tree, which reaches the left edge 9.6 ns after the clock at ss_100C_1v60,
on the path of the push request into the write pointer.
So no flop joins a scan chain, the clock tree keeps its sinks, and the new paths are ordinary
single-cycle ``core_clk`` paths that need no constraint of their own.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Change
   * - ``config_registers``
     - ``force_pulse[3:0]`` = ``reg_wdata[3:0]`` when a global write to offset 0x11 is on the
       bus. The revision field of ``IDENTIFICATION`` becomes 0x02.
   * - ``trigger_prescaler``
     - The ``trig_out`` register loads ``trig_next`` OR ``force_pulse[n]``. The count logic
       still sees only the level pulse.
   * - ``summary_fifo``
     - The trigger mask and the push request take ``trig_next`` OR ``force_pulse``. Bits 59:0
       of the record are 0 unless some ``trig_next`` bit is 1.
   * - ``apb_bridge``
     - The holding registers load on ``start_transfer`` alone, without ``!apb_reset``.

The netlist patch follows the RTL change gate for gate. It takes each old signal at a register
output, at a pin that the change feeds, or at the one gate that forms the push request, so that
it depends on little of how synthesis built the logic in between. Each pin keeps its own old
net. Where that net holds a register's synchronous reset, as at the D pins of ``trig_out`` and
``global_rdata``, the new term is gated by the core reset too, so the reset cycles match the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - New logic
     - Connected to
   * - ``force_write``: nor4 of ``reg_offset`` bits 1, 2, 3 and 5, and4 of bits 0 and 4 with
       ``reg_write`` and ``global_select``, and2 of the two. Beside it an and3b of the same two
       with the core reset.
     - The gates below. The and3b feeds only the ``trig_out`` registers.
   * - One a21o in front of the D pin of each ``trig_out`` register
     - Old D net OR (``force_write`` outside reset AND ``reg_wdata[n]``). The old net holds the
       register's synchronous reset.
   * - One a21o in front of each of the record's mask pins, din0[31:28] of the high FIFO macro
     - Old pin net OR (``force_write`` AND ``reg_wdata[n]``)
   * - ``sequenced``: or4 of the four ``trig_next`` nets, and one and2 in front of each of the
       record's pins 59:0 (din0[31:0] of the low macro, din0[27:0] of the high one)
     - Old pin net AND ``sequenced``
   * - ``force_trigger_any``: or4 of ``reg_wdata[3:0]`` and and2 with ``force_write``, and an
       and2b behind the nor4 that reads all four ``trig_next`` copies
     - The inverted push request, which feeds the push net, the write pointer, the level count
       and the overflow flag. Synthesis merged the request into the write pointer's logic as
       well as into the push net, so the request is changed at its one source.
   * - Offset 0 select: nor4 of ``reg_offset`` bits 0 to 3, nor2 of bits 4 and 5, and4b with
       ``global_select`` and the core reset. An and2b in front of the D pin of
       ``global_rdata[0]`` and an or2 in front of that of ``global_rdata[1]``
     - Bit 0 loses the select and bit 1 gains it, which turns revision 0x01 into 0x02. Both
       registers have a synchronous reset, which the reset term of the select matches.
   * - ``force_trigger_holding_idle``: nor2 of ``core_reset_seen`` and ``acknowledge_seen``
     - The enable gate of the 43 holding registers, a nand2 of the accept term and a nor3 of
       the same two signals with ``apb_reset``. The nor2 replaces the nor3 at that gate only,
       and the ``request`` flop still reads the nor3. The script finds the gate from the
       holding registers' multiplexers.

The script removes the fill, places each new cell at the pins that it serves, and repairs slew,
capacitance and timing on placement estimates with every release 1.2 cell and net held by
``set_dont_touch``, so that only the new nets get buffers. It then legalizes the new cells with
every other cell locked, routes the changed nets incrementally, repairs antennas, and extracts
both corners. On the extracted wires it sizes the drivers that the wires overload, as the base
flow does after its own ECO, routes and extracts again where that changed anything, and refills
last. The clock tree is not touched.

Testbench of the ECO
~~~~~~~~~~~~~~~~~~~~

The testbench patch adds the ``force`` run (``+test=force +seed=15``), which covers the forced
pulse cases of the specification. The sign-off allows twelve bench runs, so the ECO's design
description runs two release 1.2 tests in one simulation,
``+test=table +seed=3 +test2=fifo +seed2=6``. These are the two shortest runs, at 33,307 ns and
41,397 ns of simulated time against 82,607 ns for ``timeout``, the next one (each run's
``reset asserted`` line on the patched RTL). They also test different units, the tag table and
the summary FIFO. The release 1.2 design description keeps its twelve runs.

After the first test has made its end-of-run checks, the testbench asserts both resets with both
clocks running for at least the minimum length, and restores its own state and its model with
the error count kept. It then places time zero of the second test on a ``core_clk`` period
boundary and stretches one low phase of ``apb_clk``, so that the second test gets the clock
phase, timestamps and random draws of its seed, and releases both resets as at power-up. A
trace of every port at each falling ``core_clk`` edge and rising ``apb_clk`` edge, taken once
from the second test's time zero, was the same as in a run of ``fifo`` alone. Each test prints
its error count, and the run ends with ``BENCH FAIL`` if either has an error.

The three faults that the release 1.2 configuration plants for the ``table`` run
(``tag_table_without_w2_forwarding``, ``mismatch_writes_table`` and
``failed_completion_stays_open``) were applied by hand to the patched RTL. Each fails the folded
run with the same errors as the ``table`` run alone (14, 10 and 4), and the ``fifo`` part of the
run still passes. A FIFO fault made for this check, a full flag that ignores the pop of the
previous cycle, passes the ``table`` part and fails the ``fifo`` part with the same 5 errors as
the ``fifo`` run alone.

The ``force`` run also keeps a ``FORCE_TRIGGER`` write on the bus across an APB reset. The
specification gives a transfer set up in the first ``apb_clk`` cycle after the APB reset 10 or
11 cycles and one set up in the second cycle 9 or 10, four and three more than a transfer to an
idle slave. The testbench therefore expects the slave to take the kept write again at the
fourth edge after the first edge that samples ``apb_rst_n`` high, and its pulse at the fourth
``core_clk`` edge after that. It moves the ``apb_clk`` phase during the reset so that this edge
is at least 0.5 ns from a ``core_clk`` edge.

Writes set up 50 to 125 ns (2 to 5 ``apb_clk`` cycles) after ``core_rst_n`` rises may complete
normally or with ``apb_pslverr``. The testbench accepts either outcome. It requires the pulse at
edge w with a normal completion and none with ``apb_pslverr``, and prints which outcome came. In
the ``force`` run on the patched RTL, the writes set up at most 84.2 ns after the release ended
with ``apb_pslverr`` and those set up 88.0 ns or more after it completed normally, six of each.

The ``reset_apb`` run gains a directed case for the holding registers. After a write to one
register, it sets up a read of another with the slave idle and asserts ``apb_rst_n`` 2 to 10 ns
before the ``apb_clk`` edge that takes the read, eight times with the ``apb_clk`` phase moved.
The read is abandoned, and both registers must keep their values. The ECO's inside testbench
(``make eco-inside-bench``) binds ``tb/apb_holding_loads.sv`` to ``apb_bridge``, which checks at
every edge at which a transfer starts that the holding registers take ``apb_paddr[11:2]``,
``apb_pwrite`` and ``apb_pwdata``, and fails the ``reset_apb`` run if no start met the reset.
``make eco-test-inside-bench`` runs it with the mend taken out and expects the failure.
``make eco-reset-reach`` checks the routed netlist for any flop input that a reset reaches
without resetting the flop, and ``make test-reset-reach`` expects exactly the 43 holding
registers in the release 1.2 netlist.

Three faults were applied by hand to a copy of the patched APB bridge to see these checks fail.
A kept write that is completed after the APB reset without being performed gives 43 errors, a
write refused with ``apb_pslverr`` that still raises its request gives 12, and a write that
completes normally in the first cycles after the core reset without being performed gives 6.
Every error comes from the new cases, and the rest of the run passes.
