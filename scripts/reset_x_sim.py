#!/usr/bin/env python3
"""Four-state reset simulation of the RTL in Icarus"""

import argparse
import json
import re
import shutil
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "reset_x_tb.sv"

# Phases of apb_clk against core_clk, in ps; none puts an apb_clk edge on a core_clk edge or on the
# reset edges
APB_PHASES_PS = [1300, 5900, 9400, 14200, 21700]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--out", type=Path, default=Path("build/vscripts/reset_x"))
    parser.add_argument("--phases", type=int, nargs="+", default=APB_PHASES_PS, help="apb_clk phases in ps")
    args = parser.parse_args()
    started = time.time()

    # Check the tools and inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"reset_x: {tool} not found")
            print("FAIL four-state reset simulation")
            return 1
    design = json.loads(args.design.read_text())
    files = [Path(name) if Path(name).is_absolute() else ROOT / name for name in design["files"]]
    for path in files + [BENCH]:
        if not path.is_file():
            print(f"reset_x: missing {path}")
            print("FAIL four-state reset simulation")
            return 1
    sim_models.check_kit()
    args.out.mkdir(parents=True, exist_ok=True)
    print(f"reset_x: {len(files)} RTL files from {args.design}", flush=True)

    # Compile
    models = sim_models.sram_models(args.out / "models")
    simulator = args.out / "reset_x.vvp"
    includes = [argument for name in design.get("inc", []) for argument in ("-I", ROOT / name)]
    command = (["iverilog", "-g2012", *sim_models.CELL_DEFINES, *includes, "-s", "reset_x_tb", "-o", simulator,
                BENCH] + files + sim_models.CELL_MODELS + models)
    print(f"reset_x: compiling with Icarus, log {args.out / 'compile.log'}", flush=True)
    simulator.unlink(missing_ok=True)
    code, lines, seconds = sim_models.run(command, args.out / "compile.log", "reset_x:   ",
                                          lambda line: "error" in line or "syntax" in line)
    notes = Counter(re.sub(r".*sensitive to all bits in '([^'\[]+).*", r"\1", line)
                    for line in lines if "constant selects in always_* processes" in line)
    if notes:
        print(f"reset_x: Icarus makes {sum(notes.values())} always_comb processes sensitive to whole vectors "
              f"({', '.join(sorted(notes))}), which only makes them evaluate more often", flush=True)
    if code != 0 or not simulator.is_file():
        print(f"reset_x: Icarus cannot compile the RTL (code {code}); the constructs it rejects are listed above")
        print("FAIL four-state reset simulation")
        return 1
    print(f"reset_x: compiled in {seconds:.1f} s", flush=True)

    # Simulate each phase from power-up
    results = []
    for phase in args.phases:
        log = args.out / f"simulate_{phase}ps.log"
        print(f"reset_x: apb_clk phase {phase / 1000:.3f} ns, log {log}", flush=True)
        code, lines, seconds = sim_models.run(["vvp", "-n", simulator, f"+apb_phase_ps={phase}"], log, "  ",
                                              lambda line: line.startswith("reset_x:"))
        done = [line for line in lines if line.startswith("reset_x: done, ")]
        passed = code == 0 and done == ["reset_x: done, 0 failures"]
        results.append(passed)
        print(f"reset_x: phase {phase / 1000:.3f} ns {'passed' if passed else 'failed'} in {seconds:.1f} s",
              flush=True)

    failed = results.count(False)
    print(f"reset_x: {len(results) - failed} of {len(results)} phases passed, {time.time() - started:.0f} s in all")
    print(f"{'FAIL' if failed else 'PASS'} four-state reset simulation")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
