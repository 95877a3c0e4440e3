# Kitwe-TRG transaction trigger engine

The transaction trigger engine is the hard block of a PCIe storage protocol analyzer that
tells the capture controller when to stop. It watches the merged header stream of a PCIe
Gen2 x1 link, pairs every completion with its non-posted request in a 512-entry tag table,
judges each event against 16 programmable trigger conditions and a four-level sequencer,
and drives four trigger outputs and a summary FIFO. It accepts one header per cycle at
80 MHz with a fixed trigger latency of 8 cycles. It is built in sky130 on the foundry's
yield-approved subset of sky130_fd_sc_hd, with seven kit SRAM macros, in an L-shaped
outline.

![Placed trigger engine](runs/layout.png)

The design is **not signed off**. The table below gives each target of the specification
against what has been measured, and the run that measured it. Open items stand in
`signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Header rate, sustained workload | 100% | 100% | bench `workload`, commit 42c43c7 |
| Trigger latency | fixed, at most 10 cycles | 8 cycles in every run, spread 0 | bench, all 12 runs, commit 42c43c7 |
| Cells | about 36,000 (limit 72,000) | 36,096 after synthesis, 16 conditions | flow `1_synth`, synthesis without arithmetic sharing |
| Setup at ss_100C_1v60, func, placed | WNS 0 | +0.037 ns, TNS 0 (ideal clocks) | flow `9_place`, synthesis without arithmetic sharing |
| Setup at ss_100C_1v60, func, after clock tree | WNS 0 | +0.125 ns (before the macro move of 5caa70d) | flow `10_cts`, runs/cts_sram_clocks.rst |
| Setup at ss_100C_1v60, func, global route | WNS 0 | -1.216 ns, TNS -6.927 ns (open; before synthesis stopped sharing arithmetic) | flow `11_global_route`, commit 5caa70d |
| Hold at ff_n40C_1v95, global route | 0 | +0.051 ns | flow `11_global_route`, commit 5caa70d |
| Global route overflow | 0 | 0 | flow `11_global_route`, commit 5caa70d |
| Utilization of the L core | 45% at RTL freeze | 45.1% | floorplan check, commit 42c43c7 |
| Routed DRC, LVS, antennas, static IR drop (3%), approved list in the routed netlist | clean, 3% | not run yet | |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | sign-off `coverage`, commit 06cef59 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 (default draw); at least 28 and 19 at seeds 1 to 3 | sign-off `mutants`, commit 06cef59 |

## Using the repository

You need the installed EDA tools of this machine: Yosys (with read_slang), OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Magic and Netgen, the sky130A kit in `$PDK_ROOT`
(sky130_fd_sc_hd and sky130_sram_macros), Python 3 with pytest, and the project's sign-off
command `signoff`. Only SIGNOFF PASS from `signoff` counts as sign-off.

| Command | What it does |
|---|---|
| `make check` | the test command: model tests, fault tests of the project's own checks, sign-off of sources (lock, design, bench, goals, coverage, mutants), the flow through placement with its checks, and the early sign-off; ends with a line of counts |
| `make place` | synthesis, floorplan, macros, pins, taps, grid, scan, placement |
| `make model` | the protocol models (needs the Debian package `rumur`; outside CI) |
| `make signoff` | every stage to GDS, then `signoff run signoff/trigger_engine.toml` and the project's own checks |

Each stage saves a database in `build/flow/` and reruns only when the content of its inputs
changes. Make `build/` a link to a folder outside the checkout to keep results between
checkouts.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `trigger_engine` |
| `tb/` | self-checking top-level testbench, twelve runs |
| `model/` | reference model in Python, case generator, protocol models in Murphi |
| `tests/cases/` | generated and hand-written test inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl library and stage scripts for Yosys and OpenROAD |
| `scripts/` | approved cell list, stage hashing, floorplan and cell checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface specification, reset derivation, design review, protocol models |
| `runs/` | run table and run records |

The block is one flat level, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed, with the runs above: the specification and the design review, the protocol models
(`make model`, no error in either model, and each bypass shown necessary), the reference model
and its cases, every unit at full size, the testbench with its twelve runs, the approved cell
list, the constraints for both modes, and the flow through placement, where timing at the slow
corner is met with ideal clocks. CI (`make check`) passes all 12 checks in about 11 minutes on
a clean clone.

Open: detailed routing, fill, the GDS and the full sign-off in both modes have not run, so
the sign-off verdict, DRC, LVS, IR drop, routed timing and power are not yet measured. After
global routing, setup missed by 1.22 ns at the slow corner on the latency subtract of the tag
table. Synthesis no longer shares that subtract behind the forwarding select, which recovers
placement, but global routing has not been rerun, and the subtract is still a carry chain
(runs/synth_latency_subtract.rst gives the runs and the planned RTL change). The RTL is not frozen, because that change is still to
come. Two mutants at other draws survive for reasons listed in the bench (a redundant valid
term, and a 2^20 count that no short run reaches), and the scan bypass of the reset
synchronizers is exercised only by the scan shift simulation.
