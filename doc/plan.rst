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
clocks and resets, the floorplan and the derivation of the main sizes.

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
(``sdlclkp``), whose test enable is ``scan_en``. ``apb_clk`` clocks the APB slave and its
half of the handshake, a small tree at the left edge.

The two clocks are asynchronous. Only the handshake crosses between them: the request level
into ``core_clk`` and the acknowledge level and the core reset state into ``apb_clk``, each
through ``sync_2ff``. The address, write data, direction and read data are held stable by
the handshake while the other side samples them, so they need no synchronizer. The timing
constraints bound each crossing with a maximum delay instead of a false path.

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

Test
----

Every flop except the two reset synchronizers is a scan flop (``sdfxtp``, the only approved
one), so every flop takes a synchronous reset. In ``shift``, ``scan_en`` and ``scan_mode`` are
1, the clock gates pass the clock and the reset synchronizers are bypassed. Chain 0 holds the
``apb_clk`` flops and chains 1 to 7 the ``core_clk`` flops, stitched by location, so no chain
mixes clocks and no lockup latch is needed.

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
