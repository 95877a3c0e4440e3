# Kitwe-TRG transaction trigger engine

The transaction trigger engine is the hard block of a PCIe storage protocol analyzer that
tells the capture controller when to stop. It watches the merged header stream of a PCIe
Gen2 x1 link, pairs every completion with its non-posted request in a 512-entry tag table,
judges each event against 16 programmable trigger conditions and a four-level sequencer,
and drives four trigger outputs and a summary FIFO. It accepts one header per cycle at
80 MHz with a fixed trigger latency of 8 cycles. It is built in sky130 on the foundry's
yield-approved subset of sky130_fd_sc_hd, with seven kit SRAM macros, in an L-shaped
outline.

![Routed trigger engine](runs/layout.png)

The design is **signed off and released as 1.2**, a recovery of power and cell area on the
release 1.1 block with the same outline, pins, interface, clocks, modes and targets. The
uninterrupted `make signoff` of commit 89193b7 ran from an empty build, in a clone with the
locked limits beside it, without a change or restart in 3 h 6 min, and ended in
`SIGNOFF PASS trigger_engine: 32 passed; not applicable: frozen, levels`, with all seven of
the project's own checks passing. The release run of the sign-off command on the same build
ended in the same verdict, with nothing in `signoff/pending`. The table gives each target of the specification against that build (run
record runs/release_1_2.rst). Anyone who needs the release 1.1 build takes commit b392e9f.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Header rate, sustained workload | 100% (80 M headers/s) | 100% | sign-off `bench`, run `workload` |
| Trigger latency | fixed, at most 10 cycles | 8 cycles in every run, spread 0 | sign-off `bench`, all 12 runs |
| Cells | about 36,000 (limit 72,000) | 36,943 after synthesis; 47,586 placed with scan, clock trees, buffers and repair, without taps and fill | sign-off `size`, `placement` |
| Outline | bounding box at most 7,085,700 um2 (3,764.48 by 1,882.24 um) | 7,085,655 um2 | sign-off `goals` |
| Setup, `func`, ss_100C_1v60, 12.5 ns, 5% OCV, 0.4 ns uncertainty | 0 or more | +0.574 ns | sign-off `slack` |
| Setup, `shift`, ss_100C_1v60 | 0 or more | +0.330 ns | sign-off `slack` |
| Setup at tt_025C_1v80 and ff_n40C_1v95, both modes | 0 or more | +1.345 ns and +1.769 ns (`shift`), +3.570 ns and +4.263 ns (`func`) | sign-off `slack` |
| Hold, both modes, 50 ps uncertainty | 0 or more | +0.056 ns (ff_n40C_1v95), +0.088 ns (tt), +0.202 ns (ss) | sign-off `slack` |
| Port budgets: header in 5.6 ns, trigger out 6.8 ns, FIFO in 5.0 and out 6.2 ns, APB 10 ns | met | met | sign-off `sdc`, `slack` |
| Skew at the port registers, `core_clk` | 0.5 ns | 0.44 ns at ss_100C_1v60 | sign-off `clocks` |
| Clock slew at the sinks | 150 ps at tt_025C_1v80 | 143 ps | sign-off `clocks` |
| Slew, capacitance, fanout | Liberty and SDC limits | met | sign-off `electrical` |
| Static IR drop, each SRAM at 8 mW | 3% per rail | 0.057% (1.03 mV), an estimate | sign-off `ir` |
| Power, workload, tt_025C_1v80 | release 1.2 goal: at most 120 mW | 119.8 mW, of which 75.8 mW in the SRAMs, an estimate | sign-off `power`, `goals` |
| Cell area without fill, decap and taps | release 1.2 goal: at most 590,000 um2 | 576,829 um2 | sign-off `goals` |
| DRC, LVS | clean | 0 violations; LVS matches | sign-off `drc`, `lvs` |
| Routing, antennas, power grid | met1 to met4 for signals, met5 for power, clean | clean | sign-off `routing`, `antenna`, `grid` |
| Approved list in the routed netlist, fill and taps included | 0 instances outside | 0 of 411,434 instances, drive 12 and 16 on clock nets only | project check |
| Utilization of the L core | 45% at RTL freeze | 46.9% routed | floorplan check |
| Scan | 8 chains, shifted | 8 chains, 9,628 flops, shift passes | project check |
| Four-state reset | no control output unknown after reset | passes | project check |
| Planted faults | each caught | 13 of 13 | sign-off `faults` |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off `mutants` |

Figures that rest on the SRAMs' typical-only timing and power views (setup and hold on
paths through the macros, power, IR drop) are estimates.

## Using the repository

You need the installed EDA tools of this machine: Yosys (with read_slang), OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Magic and Netgen, the sky130A kit in `$PDK_ROOT`
(sky130_fd_sc_hd and sky130_sram_macros), Python 3 with pytest, and the project's sign-off
command `signoff`. Only SIGNOFF PASS from `signoff` counts as sign-off.

| Command | What it does |
|---|---|
| `make check` | the test command: model tests, fault tests of the project's own checks, sign-off of sources (lock, design, bench, coverage, mutants), the inside testbench and the valid-term proof with their fault tests, the flow through placement with its checks, the sign-off of the bench and the placed layout, and the early sign-off; ends with a line of counts |
| `make place` | synthesis, floorplan, macros, pins, taps, grid, scan, placement |
| `make gds` | every stage to the GDS: clock trees, global and detailed routing, the timing ECO on the routed layout, driver sizing on the ECO's extracted wires, fill |
| `make signoff` | `make gds` and `make views`, then `signoff run signoff/trigger_engine.toml` with every group, then the project's own checks on the routed layout and the views; ends with a line of counts |
| `make signoff-run SIGNOFF_FLAGS=--record` | the sign-off command alone, renewing `runs/signoff.csv` |
| `make views` | the hand-off views in `build/views/` (section Hand-off views) |
| `make check-views` | the hand-off views against each other, the RTL top and the routed layout |
| `make clock-report` | clock latency at the registers, gates and SRAM pins, port register skew (scan ports included) and interface slack of the finished layout, one mode and corner a session, in `build/reports/clock_MODE_CORNER.txt` |
| `make inside-bench` | the sign-off bench's runs, plus the counter wrap (`+test=wrap`) and count (`+test=counts`) runs, inside a testbench that binds SRAM collision monitors to all seven macros |
| `make valid-term-proof` | SBY proof that the counter pulses' valid term is redundant while `scan_mode` is 0 |
| `make picture` | the layout picture above, from the GDS |
| `make model` | the protocol models (needs the Debian package `rumur`; outside CI) |

Each stage saves a database in `build/flow/` and reruns only when the content of its inputs
changes. Make `build/` a link to a folder outside the checkout to keep results between
checkouts. A whole `make signoff` takes about three hours on 15 cores: 26 minutes of global routing
and repair, 50 of detailed routing with its antenna rounds, 22 of the ECO, which routes only
the nets that its repair changed (run record runs/eco_incremental_route.rst), 16 of the
driver sizing after it, and 42 of the sign-off command, about half of it the DRC. `scripts/worst_paths.tcl` lists the worst paths of a mode and corner with
the places of their ends (run record runs/worst_paths.rst).

The project's own checks in `make signoff` cover what the command does not measure:

| Check | What it does | Seen to fail on |
|---|---|---|
| approved cells | every instance of the routed netlist, fill and taps included, is on the approved list, and drive 12 and 16 sit only on clock nets | `make test-cells` (a forbidden cell) |
| floorplan | the L outline, utilization of the L core (45% with 3 points either way), macro orientation and channels, pin sides and order, routing layers, scan chains | `make test-floorplan` (bad DEF and settings) |
| scan shift | every scan flop and register clock gate takes its test enable from `scan_en` and every SRAM port gate from `scan_mode`, and a shift through all eight chains of the routed netlist in Icarus | `make test-scan-sim` (a broken chain, a chain listed short, swapped gate test enables) |
| four-state reset | no control output is unknown after reset, and every register reads its reset value after power-up and after a core reset alone, in Icarus | `make test-reset-x-sim` (a missing reset) |
| hand-off views | the same ports, directions and widths in the RTL top, netlist, LEF, the four Liberty models, SPEF and pin order; the OVERLAP shape equal to the L, obstructions inside the L only, pins on their edges and equal to the layout's; every pin's antenna figures recomputed from the routed DEF and the cells' LEF; in each model, setup and hold or clock to output against the right clock on every port with a budget in its mode, and a header that names its corner, mode and layout commit; SDC that stands alone; each view read back in OpenROAD or OpenSTA | `make test-check-views` (20 damaged views, an undeclared unread input) |

The SDC sets no slew limit on clock paths (`set_max_transition -clock_path`), so no clock-pin
slew check of the project's own applies. The sign-off's `clocks` check judges clock slew. The
block is one flat level, so flat timing across a hierarchy does not apply either.

## Hand-off views

`make views` writes the views that chip integration receives into `build/views/`, from the
finished database `build/flow/13_finish.odb`. The LEF, the timing models, the SDC and the pin
order name in their first lines the last commit that changed an input of the layout. The LEF,
the four timing models and the pin order are also committed under `views/`, and the
sign-off's `rebuilt` check holds them to the ones just built, so you must copy them again
whenever the layout changes. `make check-views` holds the views to each other, to the RTL and
to the routed layout, and `make test-check-views` shows it rejecting 20 damaged views and an
undeclared unread input.

| View | File | Contents |
|---|---|---|
| layout | `trigger_engine.gds` | the streamed layout with the kit's cells and SRAMs |
| abstract | `trigger_engine.lef` | SIZE of the bounding box, the L as an OVERLAP obstruction, obstructions on li1 to met4 inside the L, signal pins on their edges with their antenna figures, `VPWR` and `VGND` as the met5 straps |
| timing models | `trigger_engine_MODE_CORNER.lib` | `func` and `shift` at ss_100C_1v60 and ff_n40C_1v95, written by `write_timing_model`, one corner to a session |
| netlist | `trigger_engine.v` | the routed netlist, fill and taps included |
| parasitics | `trigger_engine_ss_100C_1v60.spef`, `trigger_engine_ff_n40C_1v95.spef` | extracted with the kit's maximum and minimum rules |
| constraints | `trigger_engine_func.sdc`, `trigger_engine_shift.sdc` | each mode with every value resolved, for use with the netlist |
| pin order | `trigger_engine_pins.txt` | every port with its direction, side, layer and pin centre in um, clockwise around the L |

The notch is left free for the front end's cells and routing. No obstruction reaches into it,
and each pin is cleared by its layer's spacing so that it can be reached from outside the
block. met5 carries only the block's straps, which are its supply pins, so the chip's straps
can join them. The kit's technology LEF defines no OVERLAP layer. Add `LAYER OVERLAP TYPE
OVERLAP ; END OVERLAP` to the chip's copy, otherwise a reader warns and keeps only the routing
obstructions.

Each signal pin gives the gate area that its net reaches inside the block, the diffusion area
of its driver and diodes, and the block's metal, side and cut area on its net by layer, taken
from the routed wires by `flow/scripts/14_antenna.py`. The view check recomputes them from the
routed DEF.

The timing models are written without the SDC's driving cells, loads, derates and clock
uncertainty, so that no arc includes the delay of a driver that the block's own SDC assumes. Clock-to-output arcs are
tables of the load. Setup and hold are single values taken at an ideal input slew, because
`write_timing_model` writes no input-slew tables, so allow for the slew of your drivers. The
clock insertion delay is given as `min_clock_tree_path` and `max_clock_tree_path` on each clock
pin. Arcs through the SRAMs rest on their typical-only views and are estimates. The inputs that
no logic reads have no arcs (`apb_paddr[1:0]`, `apb_penable` and 13 header bits, listed in
`signoff/trigger_engine.toml`), and neither do `scan_en` and `scan_mode`, which `func` holds at
0.

The SDC of each mode is the block's own, read on the routed layout and written out resolved.
Port delays count from a register clock pin that carries the mean clock arrival, so they are
meant for the block's netlist and SPEF, not for a chip that times the block by its Liberty
model.

## Release

Release 1.2 is commit 89193b7, and its layout is built from the layout inputs of commit
4c196b6. `make signoff` of commit 89193b7 built the layout from an empty build and passed, and
`signoff run signoff/trigger_engine.toml --release` on that build ended in
`SIGNOFF PASS trigger_engine: 32 passed; not applicable: frozen, levels`, with nothing open
(run record runs/release_1_2.rst). Release 1.1 is commit b392e9f (run record
runs/release_1_1.rst), and release 1.0 is commit 2e4ff87 (run record runs/release_1_0.rst).

Release 1.2 recovers power and cell area with the outline, pins, interface, clocks, modes and
every target of the specification unchanged. Its goals, 120 mW on the workload and 590,000 um2
of cells, stand as `[[goal]]` entries in `signoff/trigger_engine.toml`. The breakdown of release
1.1 (runs/power_baseline.rst, made by `make power-report`) gave the reason for each change, and
runs/power_recovery.rst records each change with its figures, failed attempts included:

- Clock gates on the SRAM ports that idle most of the time (both FIFO ports, the tag read
  ports, the shadow write port), each open in the cycle of an access and the one after. The
  SRAM views charge every clock edge whether the port is selected or not, so this saves
  8.7 mW on the workload, an estimate on the typical-only views (doc/plan.rst, SRAM clock
  gates; review SG-1 to SG-5 in doc/design_review.rst).
- A clock tree sized to its load: `clkbuf_8` leaves of up to 20 registers within 60 um in
  place of `clkbuf_16` leaves, and the trees behind the configuration clock gates sized by
  slew (doc/plan.rst, Clock tree).
- Repair margins after global routing of 30% in place of 40%, derived from the release 1.1
  layout's estimated and extracted nets, jumpers on the global routes, and antenna diodes only
  on the nets that the routed wires break.
- Scan chains restitched leaf by leaf at the clock tree stage, which cut that stage's hold
  cells from 1,422 to 739 on the new tree.
- In the ECO, port registers clocked later where the tree reaches them well before its mean,
  and a stage after the ECO that sizes up the drivers that the extracted wires overload.

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Power, total (mW, tt_025C_1v80, workload, estimate) | 133.2 | 119.8 |
| of which SRAMs, with the 56 mW allowance | 84.5 | 75.8 |
| of which clock network | 19.9 | 15.3 |
| of which sequential | 17.4 | 17.5 |
| of which combinational | 11.4 | 11.2 |
| Cell area (um2) | 622,019 | 576,829 |
| Cells placed | 49,384 | 47,586 |
| Clock tree buffers (`clkbuf_16` / `clkbuf_8` / `clkbuf_4`) | 1,547 / 20 / 0 | 130 / 1,186 / 324 |
| `buf_6` / `buf_8` | 2,590 / 1,782 | 2,251 / 1,762 |
| Antenna diodes | 3,110 | 1,761 |
| Hold cells (`dlygate4sd3_1`) | 715 | 772 |
| Setup, `func` / `shift`, ss_100C_1v60 (ns) | +0.910 / +0.192 | +0.574 / +0.330 |
| Setup, `func` / `shift`, ff_n40C_1v95 (ns) | +4.285 / +1.706 | +4.263 / +1.769 |
| Hold, ff_n40C_1v95 / tt_025C_1v80 / ss_100C_1v60, both modes (ns) | +0.052 / +0.082 / +0.227 | +0.056 / +0.088 / +0.202 |
| Clock latency at the registers, ss_100C_1v60 (ns) | 3.75 | 4.24 |
| Port skew, ss_100C_1v60 (ns) | 0.40 | 0.44 (limit 0.5) |
| Clock slew at the sinks, tt_025C_1v80 (ps) | 106 | 143 (limit 150) |
| IR drop, `VPWR` (estimate) | 0.059% | 0.057% |

Power is the sign-off's figure on the workload, and the split by class and the counts come from
`make power-report` on each build. Setup in `func` at ss_100C_1v60 gave up 0.336 ns. Its worst
path runs from `fifo_rd_en` to the FIFO's output register, through a hold delay cell of
1.13 ns at the input that hold repair put there at the clock tree stage. Why that stage needed
it was not traced. Setup in `shift` gained 0.138 ns. Hold cells grew by 57: 89 more at the
clock tree stage (725 against 636), 5 more after global routing and 37 fewer in the ECO. `make views` writes the release's views into `build/views/`: the GDS, the abstract
LEF, the four timing models, the routed netlist, SPEF at ss_100C_1v60 and ff_n40C_1v95, the SDC
of `func` and of `shift`, and the pin order. The LEF, the timing models and the pin order are
committed under `views/`, and the sign-off's `rebuilt` check holds them to the built ones. The
integration notes (doc/integration.rst) were read again from the 1.2 layout.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `trigger_engine` |
| `tb/` | self-checking top-level testbench, twelve runs |
| `model/` | reference model in Python, case generator, protocol models in Murphi |
| `tests/cases/` | generated and hand-written test inputs, tests of the project's checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl library and stage scripts for Yosys and OpenROAD |
| `scripts/` | approved cell list, stage hashing, check runner, floorplan, cell, scan, reset and view checks, clock report, worst paths |
| `views/` | the committed abstract, timing models and pin order |
| `signoff/` | sign-off configuration, locked limits and open items (`signoff/pending`) |
| `doc/` | plan, interface specification, integration notes, reset derivation, design review, protocol models |
| `runs/` | run table, run records, sign-off figures (`runs/signoff.csv`), layout picture |

## RTL freeze

The RTL is frozen at commit ff66263. Its last changes came from the routed runs: the record's
checks moved to E4 (design review R3-1), the always-zero bit of the event type left the kept
copies (run record signoff_second.rst), and the read port of the tag macros no longer waits
for compares (run record grt_read_port_paths.rst). From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, and CI runs coverage and mutants on every
landing. Release 1.2 changed the RTL once after the freeze, with the power breakdown of release
1.1 as its reason: the SRAM wrappers gained their port clock gates (commit bbb6b13, design
review SG-1 to SG-5). The outline that 45% utilization gave is in doc/plan.rst, section Sizes:
3,764.48 by 1,882.24 um, a bounding box of 7.086 mm2 and an L of 5.314 mm2.

## What is closed and what is open

Closed: the specification and the design reviews, the protocol models (`make model`), the
reference model and its cases, every unit at full size, the testbench with its twelve runs
and the inside testbench around it, the approved cell list, the constraints for both modes,
the flow from synthesis to the GDS with an incremental timing ECO, the hand-off views and
their check, the integration notes, and the planted faults that the sign-off judges. CI
(`make check`) passed all 17 checks in 18 minutes on a clean clone of commit a55e154, run by
`.ci/run` with an empty home folder.

Sign-off runs, in order (run table runs/runs.rst):

| Run | Commit | Verdict | Record |
|---|---|---|---|
| fifth, assembled from restarted runs | 5ad32d3 | SIGNOFF PASS, 29 passed; faults, record and rebuilt not judged | runs/signoff_fifth.rst |
| trial of the FIFO placement and the incremental ECO, partly restarted | 9c4f97a | SIGNOFF PASS, 29 passed; faults, record and rebuilt not judged | runs/worst_paths.rst |
| sixth, the first uninterrupted `make signoff` | 01e8ce8 | SIGNOFF FAIL: clocks (scan port skew 0.60 ns), record | runs/signoff_sixth.rst |
| seventh, the second uninterrupted `make signoff` | 20cd26c | SIGNOFF FAIL on the record alone (excepted endpoints 18,374 against 18,322); 30 passed, faults 12 of 12; the project's checks pass | runs/signoff_seventh.rst |
| release, on the seventh's build after `--record` | 2e4ff87 | SIGNOFF PASS, 32 passed, nothing open | runs/release_1_0.rst |
| uninterrupted `make signoff` for release 1.1 | b392e9f | SIGNOFF PASS, 31 passed (lock not applicable without the locked limits beside the clone), record 19 of 19, faults 13 of 13; the project's 7 checks pass | runs/release_1_1.rst |
| release 1.1, on that build | b392e9f | SIGNOFF PASS, 32 passed, nothing open | runs/release_1_1.rst |
| release 1.2 layouts one to three, every group but sources, DRC, LVS and faults | 7bec519, af4e99d, c95e918 | SIGNOFF FAIL: clocks (port skew), electrical on the second and third | runs/power_recovery.rst |
| release 1.2, fourth layout, in two partial runs with `--record` | 4c196b6 | every group passed | runs/power_recovery.rst |
| uninterrupted `make signoff` for release 1.2, with the locked limits beside the clone | 89193b7 | SIGNOFF PASS, 32 passed (lock judged), record 19 of 19, faults 13 of 13; the project's 7 checks pass | runs/release_1_2.rst |
| release 1.2, on that build | 89193b7 | SIGNOFF PASS, 32 passed, nothing open | runs/release_1_2.rst |

The sixth run's clock miss came from two gated configuration registers at the ends of scan
chains, and commit c061ea4 keeps such registers off the chain ends. The seventh run missed
only the record, because one recorded figure had moved. As the sign-off allows in that case,
`runs/signoff.csv` was renewed by a `--record` run on the same build, and the sign-off command
was run again on it, with the release bars.

Open and weak points:

- The power goal of release 1.2 is met with 0.2 mW to spare and rests on the SRAMs'
  typical-only views, so it is an estimate.
- The tag table's write ports stay free-running although they idle in 47% (word 3) and 81%
  (words 0 to 2) of the workload's cycles, because the locked inside testbench's collision
  monitor counts their clock's edges (design review SG-1). That is 6.4 mW of the views' clock
  energy.
- Nothing tests the edge that each SRAM gate passes after an access to close the macro's row
  (design review SG-2): no model holds the row open, and the sign-off's mutants set aside a
  mutant that drops that edge as a change of a RAM's idle pins.
- After routing, the SRAM clock pins of the first 1.2 layout lay from -0.37 to +0.45 ns of the
  register mean at the global-route estimate, and a pin more than 300 um from its nearest
  leaf needs a second buffer. The bound of 0.5 ns is the plan's own, not a sign-off check.
- The clock tree's latency grew from 3.75 to 4.24 ns at ss_100C_1v60 in the sign-off's terms,
  and the port skew from 0.40 to 0.44 ns of its 0.5 ns limit. The FIFO read-port clock gates
  capture `fifo_rd_en` 0.67 ns before the register mean, which the clock report shows and the
  sign-off's port skew, taken over registers, does not count.
- The ECO's repair sees no parasitics on the nets that it creates (EST-0027), so the sizing
  stage after it catches what that leaves. It sizes and buffers drivers only, and a miss that
  needs a buffer along a wire would stay for the sign-off to find.
- The timing models' setup and hold values do not follow the input slew, and their
  clock-to-output tables do not follow the clock slew. Whether OpenROAD's antenna checker adds
  a block pin's partial metal areas to the chip's metal was not tested. Whether a placer uses
  the OVERLAP shape to put cells in the notch has not been tried. The view check does not read
  the GDS, which the sign-off's DRC and LVS judge.
- Setup slack in `shift` is the smallest: +0.330 ns (+0.192 ns in release 1.1) from
  `apb_rst_n` through the reset bypass to `apb_pready`. In an earlier trial, moving the
  APB handshake pins beside `apb_rst_n` raised it to +0.533 ns but spread the `apb_clk` tree
  (clock slew 139.7 ps against 150), so the pin order was kept (run record
  runs/worst_paths.rst).
- Detailed routing with its antenna rounds is now the longest stage (50 minutes, against 25 in
  release 1.1), because the diodes that release 1.2 inserts only after routing take up to three
  more routing passes. The time of each pass was not measured separately.
- The outline is fixed at 1,882.24 um of height, two rows short of 45% for the final
  netlist (doc/plan.rst, Sizes).
- The sign-off's DRC does not check density, and the SRAM insides are black boxes to DRC and
  LVS (doc/integration.rst).
- Mutants at other draws: the redundant valid term of four counter pulses (draw 9) is
  equivalent while `scan_mode` is 0, proved by `make valid-term-proof`, and stays a survivor.
  Bit 20 of a qualified count (draws 2 and 3) needs 2^20 events, longer than the mutant runs
  allow; only the inside testbench's `counts` run catches it. Draw 4 leaves three survivors
  within the bar (a configuration gate's clock inverted, bit 1 of the scanner's previous
  coarse time, the reset of the APB request synchronizer).
- A `LEVEL_n_WINDOW` write while a level waits for B applies from the next A of the level, and
  the open window keeps the length taken at its latest A (interface specification,
  Sequencer). The bench's `sequencer` run writes the register while the window is open, to
  lengthen, shorten, set and clear it, and the planted fault `sequencer_window_follows_register`
  fails that run. The bench writes only the current level's register, and never within a few
  cycles of an A.
- The kit's SRAM model prints its same-address warning for every defined same-edge access on
  the tag macros, with no switch to silence it. The inside testbench's monitors count each
  such access as defined and fail any undefined one on all seven macros (design review R4-2).
- The scan bypass of the reset synchronizers is exercised only by the scan shift
  simulation.
- The clock report (`make clock-report`, run by `make signoff` in both modes at ss and ff)
  counts the registers at the scan ports, as the sign-off's clock check does. Its figures in
  doc/integration.rst are those of the release layout. Figures there that name no run, such as
  pin positions and chain lengths, were read from the sixth sign-off's layout (01e8ce8).
