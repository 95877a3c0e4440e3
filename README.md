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

@@VERDICT@@

| Target | Specification | Measured | Run |
|---|---|---|---|
@@TABLE@@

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
| `scripts/` | approved cell list, stage hashing, check runner, floorplan, cell, scan and reset checks |
| `signoff/` | sign-off configuration, locked limits and open items (`signoff/pending`) |
| `doc/` | plan, interface specification, reset derivation, design review, protocol models |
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

@@OPEN@@
