# Kitwe-TRG transaction trigger engine

The transaction trigger engine is the hard block of a PCIe storage protocol analyzer that tells
the capture controller when to stop. It watches the merged header stream of a PCIe Gen2 x1 link,
pairs every completion with its non-posted request in a 512-entry tag table, judges each event
against 16 programmable trigger conditions and a four-level sequencer, and drives four trigger
outputs and a summary FIFO. It accepts one header per cycle at 80 MHz with a fixed trigger
latency of 8 cycles. It is built in sky130 on the foundry's yield-approved subset of
sky130_fd_sc_hd, with seven kit SRAM macros, in an L-shaped outline.

![Routed trigger engine](runs/layout.png)

Release 1.2 passed sign-off, but the GDS of its layout breaks the kit's antenna rule on 30 met3
nets, which the sign-off's `antenna` check does not see. The kit's LEF gives the antenna diode a
gate area, so the router's checker counted every diode that it inserted as a gate ([run
record](runs/antenna_diode_gate_area.rst)). The flow now reads a corrected copy of that LEF, and
the layout of commit 8762be9 has no net over a limit in its GDS (`make antenna-gds`). The
sign-off command passes on that layout (`SIGNOFF PASS trigger_engine: 31 passed; not applicable:
frozen, levels, record`, with `--record`), but no uninterrupted `make signoff` has
judged it yet, so it is **not released**. The table gives each target against that build.
Figures that rest on the SRAMs' typical-only views are estimates. Release 1.3, the forced
trigger and a mend of the APB holding registers as a functional ECO on that layout, passes its
own sign-off (`SIGNOFF PASS trigger_engine_force: 32 passed; not applicable: levels, record`)
and is **not released** either (section Release 1.3 below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Header rate, sustained workload | 100% (80 M headers/s) | 100% | sign-off `bench`, run `workload` |
| Trigger latency | fixed, at most 10 cycles | 8 cycles in every run, spread 0 | sign-off `bench`, all 12 runs |
| Cells | about 36,000 (limit 72,000) | 36,943 after synthesis; 47,967 placed with scan, clock trees, buffers and repair, without taps and fill | sign-off `size`, `placement` |
| Outline | bounding box at most 7,085,700 um2 (3,764.48 by 1,882.24 um) | 7,085,655 um2 | sign-off `goals` |
| Setup, `func`, ss_100C_1v60, 12.5 ns, 5% OCV, 0.4 ns uncertainty | 0 or more | +0.571 ns | sign-off `slack` |
| Setup, `shift`, ss_100C_1v60 | 0 or more | +0.334 ns | sign-off `slack` |
| Setup at tt_025C_1v80 and ff_n40C_1v95, both modes | 0 or more | +1.347 ns and +1.770 ns (`shift`), +3.554 ns and +4.252 ns (`func`) | sign-off `slack` |
| Hold, both modes, 50 ps uncertainty | 0 or more | +0.055 ns (ff_n40C_1v95), +0.088 ns (tt), +0.199 ns (ss) | sign-off `slack` |
| Port budgets: header in 5.6 ns, trigger out 6.8 ns, FIFO in 5.0 and out 6.2 ns, APB 10 ns | met | met | sign-off `sdc`, `slack` |
| Skew at the port registers, `core_clk` | 0.5 ns | 0.43 ns at ss_100C_1v60 | sign-off `clocks` |
| Clock slew at the sinks | 150 ps at tt_025C_1v80 | 141 ps | sign-off `clocks` |
| Slew, capacitance, fanout | Liberty and SDC limits | met | sign-off `electrical` |
| Static IR drop, each SRAM at 8 mW | 3% per rail | 0.057% (1.03 mV), an estimate | sign-off `ir` |
| Power, workload, tt_025C_1v80 | release 1.2 goal: at most 120 mW | 119.8 mW, of which 75.8 mW in the SRAMs, an estimate | sign-off `power`, `goals` |
| Cell area without fill, decap and taps | release 1.2 goal: at most 590,000 um2 | 577,824 um2 | sign-off `goals` |
| DRC, LVS | clean | 0 violations; LVS matches | sign-off `drc`, `lvs` |
| Routing, antennas, power grid | met1 to met4 for signals, met5 for power, clean | clean; no net over an antenna ratio in the GDS | sign-off `routing`, `antenna`, `grid`; `make antenna-gds` |
| Approved list in the routed netlist, fill and taps included | 0 instances outside | 0 of 411,672 instances, drive 12 and 16 on clock nets only | project check |
| Utilization of the L core | 45% at RTL freeze | 46.9% routed | floorplan check |
| Scan | 8 chains, shifted | 8 chains, 9,628 flops, shift passes | project check |
| Four-state reset | no control output unknown after reset | passes | project check |
| Planted faults | each caught | 13 of 13 | sign-off `faults` |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off `mutants` |

## Using the repository

You need the installed EDA tools of this machine: Yosys (with read_slang), OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Magic and Netgen, the sky130A kit in `$PDK_ROOT`
(sky130_fd_sc_hd and sky130_sram_macros), Python 3 with pytest, and the project's sign-off
command `signoff`. Only SIGNOFF PASS from `signoff` counts as sign-off.

| Command | What it does |
|---|---|
| `make check` | the test command that CI calls: 21 checks, from the model tests (of both releases) through the flow to placement and the early sign-off, ending with a line of counts |
| `make place` | synthesis, floorplan, macros, pins, taps, grid, scan insertion and placement |
| `make flow` (or `make gds`) | every stage to the GDS: clock trees, routing, the timing ECO, driver sizing after it, fill |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, four timing models, netlist, SPEF, SDC, pin order |
| `make signoff` | both layouts and their views, then the sign-off command on each with every group, and the project's own checks on each; ends with a line of counts |
| `make signoff-run SIGNOFF_FLAGS=--record` | the sign-off command alone, renewing `runs/signoff.csv` |
| `make check-views` | the hand-off views against each other, the RTL top and the routed layout |
| `make antenna-gds`, `make eco-antenna-gds` | the antenna ratios of each layout's GDS, with the gates, diffusion and metal inside the cells and SRAMs, which the sign-off's antenna check does not see |
| `make clock-report` | clock latency, port register skew and interface slack of the finished layout |
| `make inside-bench` | the bench's runs with SRAM collision monitors on all seven macros and a check that each SRAM clock gate passes the access edge and the edge after, plus counter wrap and count runs |
| `make valid-term-proof` | SBY proof that the counter pulses' valid term is redundant while `scan_mode` is 0 |
| `make eco-flow` | release 1.3: the forced trigger ECO on the finished 1.2 database, in `build/force_trigger/` |
| `make eco-views`, `make eco-signoff-run` | release 1.3: its views, and the sign-off command on it with `signoff/trigger_engine_force.toml` |
| `make eco-inside-bench`, `make eco-reset-reach` | release 1.3: the inside testbench with the APB holding load check, and the check that no reset reaches storage that it does not reset |
| `make picture` | the layout picture above, from the GDS |
| `make model` | the protocol models (Debian package `rumur`, outside CI) |

Each stage saves a database in `build/flow/` and reruns only when its inputs change. Make
`build/` a link to a folder outside the checkout to keep results. A whole `make signoff` takes
about three hours on 15 cores. The checks are described in the [plan](doc/plan.rst) (section
Checks) and the views in the [integration notes](doc/integration.rst) (section Hand-off views).
The RTL is in `rtl/`, the testbench in `tb/`, the models in `model/`, test inputs in `tests/cases/`,
the SDC in `constraints/`, the flow in `flow/`, scripts in `scripts/` and views in `views/`.

## Releases

| Release | Commit | Layout inputs | Run record |
|---|---|---|---|
| 1.0 | 2e4ff87 | c061ea4 | [Release 1.0](runs/release_1_0.rst) |
| 1.1 | b392e9f | c061ea4 | [Release 1.1](runs/release_1_1.rst) |
| 1.2 | 89193b7 | 4c196b6 | [Release 1.2](runs/release_1_2.rst) |
| 1.3 | not yet released | 8762be9, with the ECO | [Forced trigger ECO](runs/eco_force_trigger.rst), [APB holding register enable](runs/eco_apb_holding_enable.rst), [Antenna ratios in the GDS](runs/antenna_diode_gate_area.rst) |

Release 1.2 recovers power and cell area with the outline, pins, interface, clocks, modes and
targets unchanged. Its record gives the changes, the goals and the figures against release 1.1.
The RTL is frozen at commit ff66263, and the SRAM port clock gates of release 1.2 are its one
change since (plan, section RTL freeze).

## Release 1.3

Release 1.3 adds a forced trigger, so that software can stop a capture on demand and still find
the stop in the summary FIFO. Each bit of `FORCE_TRIGGER` (0x044) written as 1 pulses
`trig_out[n]` once, in the cycle that begins at the edge where the core domain performs the
write, whatever the sequencer and prescalers hold. A cycle with forced pulses alone pushes a
record with the forced bits as its mask and bits 59:0 at 0, and `IDENTIFICATION` reads revision
0x02 ([interface specification](doc/interface.rst)). It is a functional ECO on the finished base
layout, whose inputs differ from release 1.2's only in the antenna repair and the sizing stage.
`rtl/` and the constraints stay as they are, the RTL, model and testbench changes are patches in
`eco/force_trigger/`, and three scripts there edit the finished base database with no new flop,
no moved or removed cell and the clock tree untouched. Its views are in
`views/force_trigger/`, and its LEF and pin order equal the base layout's.

The same ECO mends the load of the APB holding registers. Release 1.2 loads them only outside
the APB reset, so an APB reset that asserts at the edge that takes a transfer can load some bits
and not others while the request still rises, and the core can then perform a write of mixed
address and data. Release 1.3 loads them at every transfer start, one nor2 in the netlist, so
such a transfer is performed with its own address and data or not at all. No other flop or SRAM
input is reached by a reset that does not reset it (`make eco-reset-reach`). The ECO's inside
testbench checks the holding registers at every transfer start, fails without the mend, and
passes with it ([run record](runs/eco_apb_holding_enable.rst)).

Both layouts were built from the layout inputs of commit 8762be9 and judged with their views
renewed: `make signoff-run SIGNOFF_FLAGS=--record` gave `SIGNOFF PASS trigger_engine: 31 passed;
not applicable: frozen, levels, record`, and `make eco-signoff-run SIGNOFF_FLAGS=--record` gave
`SIGNOFF PASS trigger_engine_force: 32 passed; not applicable: levels, record`, and the GDS
antenna check found no net over a ratio in either layout. With the views and figures committed
(0b0ee8c), plain runs on the same build gave `SIGNOFF PASS trigger_engine: 32 passed; not
applicable: frozen, levels` and `SIGNOFF PASS trigger_engine_force: 33 passed; not applicable:
levels`. No uninterrupted `make signoff` has judged them. Release 1.2's own release build keeps the figures of its run record, and its GDS
breaks the antenna rule on 30 nets. Power and IR drop are estimates.

| Figure | Limit or goal | Base layout, 8762be9 | ECO'd layout, 8762be9 |
|---|---|---|---|
| Setup, `func`, ss / tt / ff | 0 or more | +0.571 / +3.554 / +4.252 ns | +0.570 / +3.555 / +4.252 ns |
| Setup, `shift`, ss / tt / ff | 0 or more | +0.334 / +1.347 / +1.770 ns | +0.334 / +1.347 / +1.770 ns |
| Hold, both modes, ss / tt / ff | 0 or more | +0.199 / +0.088 / +0.055 ns | +0.199 / +0.088 / +0.055 ns |
| Port skew, clock slew at tt, IR drop | 0.5 ns, 150 ps, 3% | 0.434 ns, 141.0 ps, 0.057% | 0.434 ns, 141.0 ps, 0.057% |
| Power on the workload | at most 120 mW | 119.785 mW | 119.791 mW |
| Cell area | at most 590,000 um2 | 577,824 um2 | 579,036 um2 |
| Cells added, removed, resized, moved (sign-off `frozen`, diodes not counted) | | | 116, 0, 0, 0, and 146 antenna diodes |
| Nets rerouted | at most 500 | | 350 |
| DRC, LVS, antennas in the GDS, approved list | clean | clean | clean |

## What is closed and what is open

Closed: the specification and design reviews, the protocol and reference models, every unit at
full size, both testbenches, the cell list, the constraints, the flow to the GDS with its ECO, the
views and their check, the integration notes, the planted faults, and release 1.3's patches,
model tests, `force` bench run, holding register mend, ECO scripts, views and sign-off
configuration. CI (`make check`) passed all 21 checks in 1,295 s on a clean clone of commit
2229dcf, run by `.ci/run` with an empty home folder while layout runs shared the machine. Every sign-off run and its verdict is in the
run table ([Runs](runs/runs.rst)).

Open and weak points, detailed in the plan, integration notes, design review and run records:

- Release 1.3 is not released. Its layouts of 8762be9 passed the sign-off command with
  `--record` after their views were renewed, but no uninterrupted `make signoff` has judged both
  layouts with nothing failed.
- Release 1.2's own layout breaks the kit's antenna rule on 30 met3 nets in its GDS, and stays
  as it was released.
- No simulation places an APB reset inside the flops' setup and hold window, so the holding
  register mend rests on its argument and the reset reach check. Release 1.2 keeps the defect.
- The sign-off allows twelve bench runs, so the ECO's bench runs `table` and `fifo` one after the
  other in one run. The `force` run prints, without checking, whether a write whose core reset
  falls after its edge w ends with `apb_pslverr`, since the specification allows both.
- The power goal is met with 0.2 mW to spare on both layouts of 8762be9, and that figure is an
  estimate.
- The tag table's write ports stay free-running (6.4 mW of the views' clock energy), because the
  locked inside testbench counts their clock's edges (design review SG-1).
- The clock tree stage put a 1.13 ns hold cell on `fifo_rd_en` for a hold miss on placement
  estimates that the sign-off corners do not have. Taking it out would give 0.495 ns of `func`
  setup at ss, which is left for a later base release ([run record](runs/hold_cell_fifo_rd_en.rst)).
- The FIFO read-port clock gates capture `fifo_rd_en` 0.67 ns before the register mean, which the
  sign-off's port skew, taken over registers only, does not count.
- The ECO's repair sees no parasitics on the nets that it creates (EST-0027). The sizing stage
  after it splits a wire only once, halfway, and does not find the best place for the buffer.
- The SRAM clock pins' 0.5 ns bound against the register mean is the plan's, not a sign-off check.
  Clock latency grew from 3.75 to 4.24 ns and port skew to 0.44 ns of 0.5 in release 1.2.
- The timing models follow neither the input slew nor the clock slew. Whether OpenROAD's antenna
  checker adds a pin's partial metal areas to the chip's was not tested, nor whether a placer uses
  the OVERLAP shape to put cells in the notch. The view check does not read the GDS.
- Setup slack in `shift` is the smallest (+0.330 ns, `apb_rst_n` through the reset bypass to
  `apb_pready`).
- Detailed routing with its antenna rounds is the longest stage (43 minutes).
- The sign-off's `antenna` check reads the router's database, which knows the SRAMs' and the
  diode's antenna figures only from the run-time LEFs. `make antenna-gds` judges the GDS itself
  and stands in for what that check cannot see. It reads no cumulative ratio, since the kit's
  technology LEF gives none.
- The outline is fixed at 1,882.24 um of height, two rows short of 45% for the final netlist.
- The sign-off's DRC does not check density, and the SRAM insides are black boxes to DRC and LVS.
- Mutant draws other than the release's leave survivors (plan, section Checks).
- A `LEVEL_n_WINDOW` write while a level waits for B applies from its next A, and the bench writes
  only the current level's register, never within a few cycles of an A.
- The scan bypass of the reset synchronizers is exercised only by the scan shift simulation.
- The kit's SRAM model warns at every defined same-edge access on the tag macros (design review
  R4-2).
- Figures in the integration notes that name no run, such as pin positions and chain lengths,
  were read from the sixth sign-off's layout (01e8ce8).
