#!/usr/bin/env python3
"""Testbench runs with SRAM collision monitors, counter starts, SRAM gate edge checks and, on request, APB holding loads, in Verilator"""

import argparse
import json
import re
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TOP = "trigger_engine_inside_tb"
INSIDE_BENCH = ROOT / "tb" / "trigger_engine_inside_tb.sv"
GATE_EDGES = ROOT / "tb" / "sram_gate_edges.sv"
HOLDING_LOADS = ROOT / "tb" / "apb_holding_loads.sv"

# Runs that need the counter starts, beside every run of the sign-off bench
COUNTER_RUNS = ["+test=wrap +seed=13", "+test=counts +seed=14"]
RUN_SECONDS = 40

# Every kind of gated SRAM port must see checked accesses in every run, except where a run leaves
# it idle. The count tests fire no trigger, so they never write or read the FIFO.
GATED_PORTS = ["sram_512x32 write", "sram_512x32 read", "sram_256x32 write", "sram_256x32 read"]
IDLE_GATED_PORTS = {"+test=counts +seed=14": ["sram_256x32 write", "sram_256x32 read"]}
GATE_SUMMARY = re.compile(r"(sram_\d+x32) write (\d+) ports (\d+) accesses read (\d+) ports (\d+) accesses")

# With the holding register loads checked, every run starts transfers, and the APB reset run starts
# some of them as the reset asserts
HOLDING_SUMMARY = re.compile(r"INFO APB holding loads: (\d+) transfer starts, (\d+) with the APB reset asserted")
RESET_START_RUNS = ["+test=reset_apb +seed=11"]

# Cell models without delays, as the sign-off bench simulates them
CELL_DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY="]

VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
                   "--x-assign", "unique", "-j", "4"]


def fail(message):
    print(f"inside_bench: {message}")
    print("FAIL inside testbench runs")
    return 1


def gate_accesses(lines):
    """Return the checked accesses of each kind of gated port from the gate edge summary, or None."""
    summaries = [line for line in lines if line.startswith("INFO SRAM gate edges:")]
    if len(summaries) != 1:
        return None
    accesses = {}
    for kind, _, writes, _, reads in GATE_SUMMARY.findall(summaries[0]):
        accesses[f"{kind} write"] = int(writes)
        accesses[f"{kind} read"] = int(reads)
    return accesses


def holding_starts(lines):
    """Return the transfer starts and those at an APB reset from the holding load summary, or None."""
    found = [HOLDING_SUMMARY.match(line) for line in lines]
    found = [match for match in found if match]
    if len(found) != 1:
        return None
    return int(found[0].group(1)), int(found[0].group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--out", type=Path, default=Path("build/vscripts/inside_bench"))
    parser.add_argument("--holding-loads", action="store_true",
                        help="also check that the APB holding registers load at every transfer start")
    args = parser.parse_args()
    started = time.time()

    # Check the tool and the inputs
    if shutil.which("verilator") is None:
        return fail("verilator not found")
    design = json.loads(args.design.read_text())
    bench = design["bench"]
    files = [Path(name) if Path(name).is_absolute() else ROOT / name for name in design["files"]]
    bench_files = [ROOT / name for name in bench["files"]] + [INSIDE_BENCH, GATE_EDGES]
    if args.holding_loads:
        bench_files.append(HOLDING_LOADS)
    for path in files + bench_files:
        if not path.is_file():
            return fail(f"missing {path}")
    period = design["clocks"][0]["period_ns"]
    runs = bench["plusargs"] + COUNTER_RUNS
    sim_models.check_kit()
    args.out.mkdir(parents=True, exist_ok=True)
    print(f"inside_bench: {len(files)} RTL files from {args.design}, {len(runs)} runs", flush=True)

    # Build
    models = sim_models.sram_models(args.out / "models")
    includes = [f"-I{ROOT / name}" for name in bench["inc"]]
    simulator = args.out / "obj" / "bench"
    simulator.unlink(missing_ok=True)
    command = (["verilator", *VERILATOR_FLAGS, *CELL_DEFINES, *includes, "--Mdir", args.out / "obj",
                "--top-module", TOP, "-o", "bench"] + sim_models.CELL_MODELS + models + files + bench_files)
    print(f"inside_bench: building {TOP} with Verilator, log {args.out / 'build.log'}", flush=True)
    code, lines, seconds = sim_models.run(command, args.out / "build.log", "inside_bench:   ",
                                          lambda line: line.startswith("%Error"))
    if code != 0 or not simulator.is_file():
        return fail(f"Verilator cannot build the testbench (code {code})")
    print(f"inside_bench: built in {seconds:.0f} s", flush=True)

    # Run each test and judge it as the sign-off judges a bench run
    failed = 0
    totals = dict.fromkeys(GATED_PORTS, 0)
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = args.out / f"run.{name}.log"
        run_command = [simulator, "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"]
        code, lines, seconds = sim_models.run(run_command, log, "    ",
                                              lambda line: line.startswith(("ERROR", "INFO wrap", "INFO counts",
                                                                            "INFO SRAM", "INFO APB holding")))
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        errors = [line for line in lines if line.startswith("ERROR")]
        passed = code == 0 and verdicts == ["BENCH PASS"] and not errors and seconds <= RUN_SECONDS

        # Fail a run whose gate edge checks saw no access of a port that it uses
        accesses = gate_accesses(lines)
        if accesses is None:
            print(f"inside_bench: {plusargs} printed no SRAM gate edge summary", flush=True)
            passed = False
        else:
            for port in GATED_PORTS:
                totals[port] += accesses.get(port, 0)
                if accesses.get(port, 0) == 0 and port not in IDLE_GATED_PORTS.get(plusargs, []):
                    print(f"inside_bench: {plusargs} checked no access of a gated {port} port", flush=True)
                    passed = False
        # Fail a run that started no transfer, or an APB reset run that met no reset at a start edge
        if args.holding_loads:
            starts = holding_starts(lines)
            if starts is None:
                print(f"inside_bench: {plusargs} printed no holding load summary", flush=True)
                passed = False
            elif starts[0] == 0 or (plusargs in RESET_START_RUNS and starts[1] == 0):
                print(f"inside_bench: {plusargs} checked {starts[0]} transfer starts, {starts[1]} at an APB reset",
                      flush=True)
                passed = False
        if seconds > RUN_SECONDS:
            print(f"inside_bench: {plusargs} took {seconds:.0f} s, over {RUN_SECONDS} s", flush=True)
        print(f"inside_bench: {plusargs} {'passed' if passed else 'failed'} in {seconds:.1f} s, log {log}",
              flush=True)
        failed += not passed

    print("inside_bench: SRAM gate edges checked in all runs: "
          + ", ".join(f"{port} {count} accesses" for port, count in totals.items()))
    print(f"inside_bench: {len(runs) - failed} of {len(runs)} runs passed in {time.time() - started:.0f} s")
    if failed:
        print("FAIL inside testbench runs")
        return 1
    print("PASS inside testbench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
