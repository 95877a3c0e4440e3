#!/usr/bin/env python3
"""Tests that the inside testbench runs fail on the faults that they are written for"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
SCRIPT = ROOT / "scripts" / "inside_bench.py"

# Patch, a run that must fail with it, and the messages that the run or its judgement must print
GATE_PORTS = ["sram_512x32 write", "sram_512x32 read", "sram_256x32 write", "sram_256x32 read"]
FAULTS = [
    ("shadow_read_collision.patch", "+test=timeout +seed=4", ["undefined SRAM collision"]),
    ("narrow_coarse_time.patch", "+test=wrap +seed=13", ["directed case: trig_out expected 0001 seen 0000"]),
    ("qualified_count_bit20.patch", "+test=counts +seed=14", ["QUALIFIED_COUNT expected 00100003 seen 00000003"]),
    ("sram_gate_without_closing_edge.patch", "+test=fifo +seed=6",
     [f"{port} clock did not pulse in the cycle after" for port in GATE_PORTS]),
    ("sram_gate_without_access_edge.patch", "+test=fifo +seed=6",
     [f"{port} clock did not pulse at the edge of" for port in GATE_PORTS]),
    ("sram_fifo_read_ungated.patch", "+test=fifo +seed=6",
     ["+test=fifo +seed=6 checked no access of a gated sram_256x32 read port"]),
]

# Faults of the forced trigger ECO's RTL, run with the holding load checks
ECO_FAULTS = [
    ("apb_hold_enable_reset.patch", "+test=reset_apb +seed=11",
     ["APB holding registers kept address", "as the APB reset asserted"]),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--out", type=Path, default=Path("build/vscripts/test_inside_bench"))
    parser.add_argument("--eco", action="store_true", help="run the ECO's faults on its patched RTL")
    args = parser.parse_args()
    design = json.loads(args.design.read_text())
    rtl = (ROOT / design["files"][0]).parent
    faults = ECO_FAULTS if args.eco else FAULTS
    extra = ["--holding-loads"] if args.eco else []
    passed = 0
    failed = 0

    def verdict(ok, name):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}", flush=True)
        passed += ok
        failed += not ok

    for patch_name, run, messages in faults:
        # Patch a copy of the RTL
        case = args.out / Path(patch_name).stem
        shutil.rmtree(case, ignore_errors=True)
        shutil.copytree(rtl, case / "rtl")
        applied = subprocess.run(["patch", "-p1", "-d", str(case), "-i", str(HERE / patch_name)],
                                 capture_output=True, text=True)
        if applied.returncode != 0:
            verdict(False, f"{patch_name} applies: {applied.stdout.strip()} {applied.stderr.strip()}")
            continue
        changed = dict(design, files=[str((case / "rtl" / Path(name).name).resolve())
                                      if (ROOT / name).parent == rtl else name for name in design["files"]])
        (case / "design.json").write_text(json.dumps(changed, indent=2))

        # Run every test on it
        print(f"test_inside_bench: {patch_name}", flush=True)
        result = subprocess.run([sys.executable, str(SCRIPT), "--design", str(case / "design.json"),
                                 "--out", str(case / "sim"), *extra], capture_output=True, text=True)
        (case / "run.log").write_text(result.stdout + result.stderr)
        print("\n".join("    " + line for line in result.stdout.splitlines()
                        if " passed in " in line or " failed in " in line or line.startswith(("FAIL", "PASS"))),
              flush=True)
        verdict(result.returncode == 1 and "FAIL inside testbench runs" in result.stdout,
                f"{patch_name} fails the inside testbench runs")
        verdict(f"inside_bench: {run} failed" in result.stdout, f"{run} fails")
        run_log = case / "sim" / f"run.{run.replace('+', '').replace(' ', ',')}.log"
        run_text = (run_log.read_text() if run_log.is_file() else "") + result.stdout
        for message in messages:
            verdict(message in run_text, f"{run} reports: {message}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
