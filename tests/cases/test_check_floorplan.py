#!/usr/bin/env python3
"""Tests of the floorplan check"""

import argparse
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
SCRIPT = ROOT / "scripts" / "check_floorplan.py"

# Each planted fault of the broken settings and the line that must report it
EXPECTED = [
    "FAIL utilization of the L core",
    "to the nearest core edge (flush or at least 60",
    "FAIL signals route on met1 to met5",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    args = parser.parse_args()
    common = [sys.executable, str(SCRIPT), "--def", str(args.def_file), "--chains", str(args.chains),
              "--header-order", str(ROOT / "flow" / "header_pins.txt"), "--settings", str(ROOT / "flow" / "config.mk")]
    passed = 0
    failed = 0

    def verdict(ok, name, detail=""):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}", flush=True)
        if not ok and detail:
            print(detail)
        passed += ok
        failed += not ok

    result = subprocess.run(common, capture_output=True, text=True)
    verdict(result.returncode == 0, "placed design meets the floorplan targets", result.stdout[-3000:])

    result = subprocess.run(common + ["--settings", str(HERE / "broken_floorplan.mk")], capture_output=True, text=True)
    verdict(result.returncode == 1, "broken settings are rejected", result.stdout[-3000:])
    for line in EXPECTED:
        verdict(line in result.stdout, f"reported: {line}", result.stdout[-3000:])

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
