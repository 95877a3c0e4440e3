#!/usr/bin/env python3
"""Tests of the approved cell list and its checks"""

import argparse
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPT = HERE.parent.parent / "scripts" / "approved_cells.py"

# Each forbidden cell of the fixture and the rule that must catch it
EXPECTED = {
    "case_wide_1": "five_or_more_inputs",
    "case_select_1": "mux4",
    "case_hold_1": "latch",
    "case_store_1": "set_and_reset",
    "case_capture_1": "falling_edge",
    "case_guard_1": "lpflow",
    "case_buf_16": "drive_12_16",
}


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", type=Path, default=Path("build/kit"))
    args = parser.parse_args()
    passed = 0
    failed = 0

    def verdict(ok, name, detail=""):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail and not ok else ''}", flush=True)
        passed += ok
        failed += not ok

    # The built libraries hold approved cells only
    code, output = run("check", *sorted(args.kit.glob("approved_*.lib")))
    verdict(code == 0 and "0 forbidden cells" in output, "approved libraries pass", output[-400:])

    # The fixture must be rejected, each forbidden cell by its own rule, the allowed one kept
    code, output = run("check", HERE / "forbidden_cells.lib")
    verdict(code == 1, "fixture with forbidden cells is rejected", f"exit {code}")
    for cell, rule in EXPECTED.items():
        verdict(f"FORBIDDEN {cell}: {rule}" in output, f"{cell} caught as {rule}", output[-400:])
    verdict("case_and2_1" not in output, "case_and2_1 kept")

    # Instances: a netlist with an unapproved cell and a clock buffer off the clock must be rejected
    code, output = run("instances", HERE / "unapproved_instances.v", "--kit", args.kit)
    verdict(code == 1, "netlist with unapproved instances is rejected", f"exit {code}")
    verdict("UNAPPROVED u_bad_mux (sky130_fd_sc_hd__mux4_1)" in output, "mux4 instance caught", output[-400:])
    verdict("UNAPPROVED u_bad_flop (sky130_fd_sc_hd__dfbbp_1)" in output, "set-and-reset flop caught", output[-400:])
    verdict("OFF CLOCK TREE u_data_buffer (sky130_fd_sc_hd__clkbuf_16)" in output, "clkbuf_16 on data caught", output[-400:])
    verdict("u_tree_buffer" not in output, "clkbuf_16 on the clock accepted", output[-400:])

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
