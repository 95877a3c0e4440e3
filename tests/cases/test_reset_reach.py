#!/usr/bin/env python3
"""Reset reach check on the release 1.2 netlist"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SCRIPT = ROOT / "scripts" / "reset_reach.py"

# The release 1.2 APB holding registers take a load enable that the APB reset reaches. No other
# storage input may be reported.
HOLDING = re.compile(r"reset_reach: flop \\u_apb_bridge\.hold_(address\[\d\]|wdata\[\d+\]|write)\S* D is reached by apb_reset")
HOLDING_REGISTERS = 43


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--liberty", type=Path, required=True)
    args = parser.parse_args()

    print(f"test_reset_reach: running the check on {args.netlist}", flush=True)
    result = subprocess.run([sys.executable, str(SCRIPT), str(args.netlist), "--liberty", str(args.liberty),
                             "--reset", "apb_reset", "--reset", "core_reset"], capture_output=True, text=True)
    lines = result.stdout.splitlines()
    findings = [line for line in lines if " is reached by " in line]
    holding = [line for line in findings if HOLDING.match(line)]
    checks = [
        (result.returncode == 1 and "FAIL reset reach" in lines, "the check fails"),
        (len(holding) == HOLDING_REGISTERS, f"{len(holding)} holding registers reported, {HOLDING_REGISTERS} expected"),
        (len(findings) == len(holding), f"{len(findings) - len(holding)} other storage inputs reported, none expected"),
    ]
    for line in findings[:3] + [line for line in findings if not HOLDING.match(line)]:
        print(f"    {line}")
    failed = 0
    for ok, name in checks:
        print(f"{'PASS' if ok else 'FAIL'} {name}", flush=True)
        failed += not ok
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
