#!/usr/bin/env python3
"""Tests that the flow's own checks stop on planted faults"""

import argparse
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# Each fault and the message that the stage must fail with
FAULTS = {
    "unconstrained": "check_setup found problems in the constraints",
    "unmatched": "a constraint matches nothing",
    "macro": "illegal macro placement",
    "supply": "supply pins unconnected",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path("build/flow"))
    args = parser.parse_args()
    scratch = args.out / "faults"
    passed = 0
    failed = 0
    for fault, message in FAULTS.items():
        environment = dict(os.environ, FAULT=fault, CASES_DIR=str(HERE))
        command = [sys.executable, str(ROOT / "scripts" / "run_stage.py"), f"fault_{fault}", "--out", str(scratch), "--",
                   "openroad", "-no_init", "-no_splash", "-exit", str(HERE / "flow_check_faults.tcl")]
        print(f"test_flow_checks: planting {fault}", flush=True)
        result = subprocess.run(command, env=environment, capture_output=True, text=True)
        log = (scratch / f"fault_{fault}.log").read_text(errors="replace") if (scratch / f"fault_{fault}.log").exists() else ""
        caught = result.returncode != 0 and (message in result.stdout or message in log)
        print(f"{'PASS' if caught else 'FAIL'} {fault} stops the stage: {message}", flush=True)
        if not caught:
            print(result.stdout[-2000:])
        passed += caught
        failed += not caught
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
