#!/usr/bin/env python3
"""Check sets of continuous integration and of the full sign-off"""

import argparse
import subprocess
import sys
import time

# Checks in the order CI runs them
CI_CHECKS = [
    ("model tests", ["make", "test-model"]),
    ("approved cell list rejects a forbidden cell", ["make", "test-cells"]),
    ("sign-off lock, design, bench, coverage and mutants", ["make", "signoff-ci"]),
    ("forced trigger ECO: model tests on the patched model", ["make", "test-model-force"]),
    ("forced trigger ECO: sign-off lock, design and bench on the patched RTL", ["make", "signoff-ci-force"]),
    ("four-state reset simulation", ["make", "reset-x-sim"]),
    ("four-state reset simulation rejects a missing reset", ["make", "test-reset-x-sim"]),
    ("testbench runs with SRAM collision monitors, counter wraps and SRAM gate edges", ["make", "inside-bench"]),
    ("inside testbench rejects a shadow collision, a narrowed coarse time, a lost count bit and SRAM gates "
     "without their edges", ["make", "test-inside-bench"]),
    ("proof that four counter pulses need no valid term", ["make", "valid-term-proof"]),
    ("valid term proof fails with scan_mode free", ["make", "test-valid-term-proof"]),
    ("flow stops on a bad constraint, macro or supply", ["make", "test-flow-checks"]),
    ("flow through placement", ["make", "place"]),
    ("reset reach check finds the APB holding registers' enable in the release 1.2 netlist",
     ["make", "test-reset-reach"]),
    ("sign-off bench and placement on the placed layout", ["make", "signoff-placed"]),
    ("approved cells in the placed design", ["make", "check-cells"]),
    ("floorplan and scan targets", ["make", "check-floorplan"]),
    ("floorplan check rejects a bad input", ["make", "test-floorplan"]),
    ("GDS antenna check finds two of three long wires on a small layout", ["make", "test-antenna-gds"]),
    ("scan shift through every chain of the placed netlist", ["make", "scan-sim"]),
    ("early sign-off on the placed database", ["make", "early"]),
]

# The sign-off command on the finished layout, then the checks that it leaves to the project
SIGNOFF_CHECKS = [
    ("sign-off, every group in both modes at every corner", ["make", "signoff-run"]),
    ("clock report of the finished layout, both modes at ss and ff", ["make", "clock-report"]),
    ("hand-off views agree with each other and the RTL", ["make", "check-views"]),
    ("hand-off view check rejects a damaged view", ["make", "test-check-views"]),
    ("approved cells in the routed netlist, fill and taps included", ["make", "check-cells-final"]),
    ("antenna ratios of the GDS, with the gates and metal inside cells and SRAMs", ["make", "antenna-gds"]),
    ("utilization of the L core and floorplan targets on the routed layout", ["make", "check-floorplan-final"]),
    ("scan shift through every chain of the routed netlist", ["make", "scan-sim-final"]),
    ("four-state reset simulation", ["make", "reset-x-sim"]),
    ("testbench runs with SRAM collision monitors, counter wraps and SRAM gate edges", ["make", "inside-bench"]),
    ("forced trigger ECO: sign-off of the ECO'd layout, every group in both modes at every corner",
     ["make", "eco-signoff-run"]),
    ("forced trigger ECO: clock report, both modes at ss and ff", ["make", "eco-clock-report"]),
    ("forced trigger ECO: hand-off views agree with each other and the patched RTL", ["make", "eco-check-views"]),
    ("forced trigger ECO: approved cells in the routed netlist", ["make", "eco-check-cells"]),
    ("forced trigger ECO: antenna ratios of the GDS, with the gates and metal inside cells and SRAMs",
     ["make", "eco-antenna-gds"]),
    ("forced trigger ECO: floorplan targets on the routed layout", ["make", "eco-check-floorplan"]),
    ("forced trigger ECO: scan shift through every chain of the routed netlist", ["make", "eco-scan-sim"]),
    ("forced trigger ECO: four-state reset simulation of the patched RTL", ["make", "eco-reset-x-sim"]),
    ("forced trigger ECO: testbench runs with SRAM monitors, counter wraps, SRAM gate edges and APB holding loads "
     "on the patched RTL", ["make", "eco-inside-bench"]),
    ("forced trigger ECO: inside testbench rejects holding registers loaded only outside the APB reset",
     ["make", "eco-test-inside-bench"]),
    ("forced trigger ECO: no reset reaches an input of storage that it does not reset, in the routed netlist",
     ["make", "eco-reset-reach"]),
]

CHECK_SETS = {"ci": CI_CHECKS, "signoff": SIGNOFF_CHECKS}


def run(name, command, log_folder):
    """Run one check and return True when it passes."""
    started = time.time()
    print(f"check: {name} ({' '.join(command)})", flush=True)
    log_path = f"{log_folder}/{name.replace(' ', '_').replace(',', '')}.log"
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - started
    passed = result.returncode == 0
    print(f"  {'PASS' if passed else 'FAIL'} in {seconds:.0f} s, log {log_path}", flush=True)
    if not passed:
        with open(log_path) as log:
            lines = log.readlines()
        sys.stdout.writelines("    " + line for line in lines[-40:])
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--set", choices=sorted(CHECK_SETS), default="ci")
    parser.add_argument("--log-folder", default="build/checks")
    parser.add_argument("--keep-going", action="store_true",
                        help="run every check even after a failure")
    arguments = parser.parse_args()

    subprocess.run(["mkdir", "-p", arguments.log_folder], check=True)
    passed = 0
    failed = 0
    checks = CHECK_SETS[arguments.set]
    for name, command in checks:
        if run(name, command, arguments.log_folder):
            passed += 1
        else:
            failed += 1
            if not arguments.keep_going:
                break
    not_run = len(checks) - passed - failed
    if not_run:
        print(f"checks not run after the failure: {not_run}")
    print(f"checks: {passed} passed, {failed + not_run} failed")
    return 0 if failed == 0 and not_run == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
