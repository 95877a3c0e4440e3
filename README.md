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

The design is **signed off**: `make signoff` at commit 5ad32d3 ended with
`SIGNOFF PASS trigger_engine: 29 passed` (not applicable: frozen, rebuilt, levels, faults,
record) and all five of the project's own checks passed. Nothing stands in
`signoff/pending`. The table gives each target of the specification against that run
(run record runs/signoff_fifth.rst) unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Header rate, sustained workload | 100% (80 M headers/s) | 100% | sign-off `bench`, run `workload` |
| Trigger latency | fixed, at most 10 cycles | 8 cycles in every run, spread 0 | sign-off `bench`, all 12 runs |
| Cells | about 36,000 (limit 72,000) | 36,907 after synthesis; 49,427 placed with scan, clock trees, buffers and repair, without taps and fill | flow `1_synth`, `12_eco` |
| Setup, `func`, ss_100C_1v60, 12.5 ns, 5% OCV, 0.4 ns uncertainty | 0 or more | +0.033 ns | sign-off `slack` |
| Setup, `shift`, ss_100C_1v60 | 0 or more | +0.048 ns | sign-off `slack` |
| Setup at tt_025C_1v80 and ff_n40C_1v95, both modes | 0 or more | +1.197 ns and +1.672 ns (`shift`), +3.350 ns and +4.234 ns (`func`) | sign-off `slack` |
| Hold, both modes, 50 ps uncertainty | 0 or more | +0.055 ns (ff_n40C_1v95), +0.098 ns (tt), +0.244 ns (ss) | sign-off `slack` |
| Port budgets: header in 5.6 ns, trigger out 6.8 ns, FIFO in 5.0 and out 6.2 ns, APB 10 ns | met | met, skew at the port registers 0.39 ns | sign-off `sdc`, `slack`, `clocks` |
| Clock slew at the sinks | 150 ps at tt_025C_1v80 | 96 ps | sign-off `clocks` |
| Slew, capacitance, fanout | Liberty and SDC limits | met | sign-off `electrical` |
| Static IR drop, each SRAM at 8 mW | 3% per rail | 0.059% (1.07 mV), an estimate | sign-off `ir` |
| Power, workload | | 133.6 mW, of which 84.5 mW in the SRAMs, an estimate | sign-off `power` |
| DRC, LVS | clean | 0 violations; LVS matches | sign-off `drc`, `lvs` |
| Routing, antennas, power grid | met1 to met4 for signals, met5 for power, clean | clean | sign-off `routing`, `antenna`, `grid` |
| Approved list in the routed netlist, fill and taps included | 0 instances outside | 0 of 408,148 instances, drive 12 and 16 on clock nets only | project check |
| Utilization of the L core | 45% at RTL freeze | 45.5% placed, 47.9% routed | floorplan check |
| Scan | 8 chains, shifted | 8 chains, 9,619 flops, shift passes | project check |
| Four-state reset | no control output unknown after reset | passes | project check |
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
| `make check` | the test command: model tests, fault tests of the project's own checks, sign-off of sources (lock, design, bench, goals, coverage, mutants), the flow through placement with its checks, and the early sign-off; ends with a line of counts |
| `make place` | synthesis, floorplan, macros, pins, taps, grid, scan, placement |
| `make gds` | every stage to the GDS: clock trees, global and detailed routing, the timing ECO on the routed layout, fill |
| `make signoff` | `make gds`, then `signoff run signoff/trigger_engine.toml` with every group, then the project's own checks on the routed layout; ends with a line of counts |
| `make signoff-run SIGNOFF_FLAGS=--record` | the sign-off command alone, renewing `runs/signoff.csv` |
| `make views` | the hand-off views in `build/views/`: GDS, abstract LEF, slow-corner Liberty model, netlist, SPEF and SDC of the slow corner, header pin order |
| `make clock-report` | clock latency at the registers, gates and SRAM pins, port register skew and interface slack of the finished layout, one corner a session, in `build/reports/clock_CORNER.txt` |
| `make picture` | the layout picture above, from the GDS |
| `make model` | the protocol models (needs the Debian package `rumur`; outside CI) |

Each stage saves a database in `build/flow/` and reruns only when the content of its inputs
changes. Make `build/` a link to a folder outside the checkout to keep results between
checkouts. A whole `make signoff` takes about three hours on 15 cores, most of it in the
detailed routing (twice, since the ECO routes again) and the sign-off's DRC.

The project's own checks in `make signoff` cover what the command does not measure:

| Check | What it does | Seen to fail on |
|---|---|---|
| approved cells | every instance of the routed netlist, fill and taps included, is on the approved list, and drive 12 and 16 sit only on clock nets | `make test-cells` (a forbidden cell) |
| floorplan | the L outline, utilization of the L core (45% with 3 points either way), macro orientation and channels, pin sides and order, routing layers, scan chains | `make test-floorplan` (bad DEF and settings) |
| scan shift | a shift through all eight chains of the routed netlist in Icarus | `make test-scan-sim` (a broken chain) |
| four-state reset | no control output is unknown after reset, in Icarus | `make test-reset-x-sim` (a missing reset) |

The SDC sets no slew limit on clock paths (`set_max_transition -clock_path`), so no clock-pin
slew check of the project's own applies. The sign-off's `clocks` check judges clock slew. The
block is one flat level, so flat timing across a hierarchy does not apply either.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `trigger_engine` |
| `tb/` | self-checking top-level testbench, twelve runs |
| `model/` | reference model in Python, case generator, protocol models in Murphi |
| `tests/cases/` | generated and hand-written test inputs, tests of the project's checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl library and stage scripts for Yosys and OpenROAD |
| `scripts/` | approved cell list, stage hashing, check runner, floorplan, cell, scan and reset checks, clock report |
| `signoff/` | sign-off configuration, locked limits and open items (`signoff/pending`) |
| `doc/` | plan, interface specification, integration notes, reset derivation, design review, protocol models |
| `runs/` | run table, run records, sign-off figures (`runs/signoff.csv`), layout picture |

## RTL freeze

The RTL is frozen at commit ff66263. Its last changes came from the routed runs: the record's
checks moved to E4 (design review R3-1), the always-zero bit of the event type left the kept
copies (run record signoff_second.rst), and the read port of the tag macros no longer waits
for compares (run record grt_read_port_paths.rst). From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, and CI runs coverage and mutants on every
landing. The outline that 45% utilization gave is in doc/plan.rst, section Sizes:
3,764.48 by 1,882.24 um, a bounding box of 7.086 mm2 and an L of 5.314 mm2.

## What is closed and what is open

Closed: the specification and the design reviews, the protocol models (`make model`), the
reference model and its cases, every unit at full size, the testbench with its twelve runs,
the approved cell list, the constraints for both modes, the flow from synthesis to the GDS
with the timing ECO, and the full sign-off in `func` and `shift` at three corners. CI
(`make check`) passes all 12 checks in about 13 minutes on a clean clone.

How the signed-off run was made: `make signoff` was started from a clean checkout of the
frozen RTL (commit ff66263) with `build/` empty. It ran every stage through detailed routing.
The ECO stage was then changed three times (commits c6761e0, c2c7c3e and 5ad32d3), and each
time `make signoff` was started again in the same checkout after a pull. The content hashes
kept synthesis through detailed routing, so the final invocation at 5ad32d3 ran the ECO,
fill, the GDS, the sign-off command and the project's checks. No uninterrupted run of the
final commit has been made yet. The earlier misses and their fixes are in runs/.

Open and weak points:

- `make views` writes the hand-off views from the signed-off layout, but nothing checks them
  yet. The LEF abstract gives the bounding box, so the notch is not marked free, and the
  Liberty model was written with the SDC's driving cells on the inputs. The integration
  notes are in doc/integration.rst.
- The ECO routes every signal net again from its guides when the repair changes anything,
  since the router stopped on the kept wires (DRT-1010). That doubles the routing time.
- Setup slack at the slow corner is thin. In `func` the worst path runs from the
  `fifo_rd_en` input, after its 5.0 ns budget, to the FIFO's read pointer (+0.033 ns). In
  `shift` it runs from `apb_rst_n` through the reset bypass to `apb_pready` (+0.048 ns).
- The outline is fixed at 1,882.24 um of height, two rows short of 45% for the final
  netlist (doc/plan.rst, Sizes).
- The sign-off's DRC does not check density.
- At other mutant draws the bench leaves two survivors: a redundant valid term, and bit 20
  of a condition's qualified count, which no short run reaches.
- The bench logs carry the SRAM model's same-address warnings on the tag macros, which
  would hide an unintended collision on another macro (design review R4-2).
- The scan bypass of the reset synchronizers is exercised only by the scan shift
  simulation, and the 2^40 wrap of the scanner's time (design review DR-8) by model tests
  only.
