#!/usr/bin/env python3
"""Tests that the four-state reset simulation fails when a control flop loses its reset"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
SCRIPT = ROOT / "scripts" / "reset_x_sim.py"

# RTL file, flop whose reset value is removed, and the message that must follow
FAULTS = [
    ("rtl/summary_fifo.sv", "fifo_empty", "fifo_empty is x"),
    ("rtl/trigger_prescaler.sv", "trig_out", "trig_out is x"),
]


def drop_reset(source, signal, out):
    """Copy an RTL file with the reset assignment of one flop removed."""
    text = source.read_text()
    pattern = re.compile(r"(if \(reset\) begin\n(?:(?!\s*end\b)[^\n]*\n)*?)[ \t]*" + re.escape(signal)
                         + r"\s*<=[^;]*;\n")
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"test_reset_x_sim: {source} has {len(matches)} reset assignments of {signal}")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(pattern.sub(r"\1", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--out", type=Path, default=Path("build/vscripts/test_reset_x"))
    args = parser.parse_args()
    design = json.loads(args.design.read_text())
    passed = 0
    failed = 0

    def verdict(ok, name):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}", flush=True)
        passed += ok
        failed += not ok

    for file_name, signal, message in FAULTS:
        case = args.out / f"no_reset_{signal}"
        copy = case / "rtl" / Path(file_name).name
        drop_reset(ROOT / file_name, signal, copy)
        changed = dict(design, files=[str(copy.resolve()) if name == file_name else name for name in design["files"]])
        (case / "design.json").write_text(json.dumps(changed, indent=2))
        print(f"test_reset_x_sim: {file_name} without the reset of {signal}", flush=True)
        result = subprocess.run([sys.executable, str(SCRIPT), "--design", str(case / "design.json"),
                                 "--out", str(case / "sim")], capture_output=True, text=True)
        (case / "run.log").write_text(result.stdout + result.stderr)
        print("\n".join("    " + line for line in result.stdout.splitlines()
                        if "first failed" in line or "phases passed" in line or line.startswith(("FAIL", "PASS"))),
              flush=True)
        verdict(result.returncode == 1 and "FAIL four-state reset simulation" in result.stdout,
                f"{signal} without reset fails the simulation")
        verdict(message in result.stdout, f"reported: {message}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
