#!/usr/bin/env python3
"""Run one flow stage with its log, time and message checks"""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

# Messages that fail a stage even when the tool carries on
FAILURES = [
    (re.compile(r"\[ERROR [A-Z]+-\d+\]"), "tool error"),
    (re.compile(r"^Error:", re.M), "tool error"),
    (re.compile(r"\[WARNING STA-\d+\] .*not found"), "a constraint matches nothing"),
    (re.compile(r"\[WARNING STA-\d+\] .*(no clock|unclocked|unconstrained)", re.I), "unconstrained timing"),
    (re.compile(r"\[WARNING ODB-\d+\] .*(cannot|unable|failed)", re.I), "database problem"),
    (re.compile(r"^ERROR:", re.M), "tool error"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__, usage="%(prog)s NAME --out DIR -- COMMAND...")
    parser.add_argument("name")
    parser.add_argument("--out", type=Path, required=True)
    split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        parser.error("no command given")

    log = args.out / f"{args.name}.log"
    args.out.mkdir(parents=True, exist_ok=True)
    print(f"run_stage: {args.name}: {' '.join(command)}", flush=True)
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith(("flow:", "[ERROR", "Error", "ERROR", "stage_inputs")) or "WARNING STA" in line:
                print(f"  {line.rstrip()}", flush=True)
        code = process.wait()
    seconds = time.monotonic() - start

    with open(args.out / "times.txt", "a") as handle:
        handle.write(f"{args.name} {seconds:.0f}\n")
    text = log.read_text(errors="replace")
    problems = [(reason, match.group(0)) for pattern, reason in FAILURES for match in pattern.finditer(text)]
    for reason, line in problems[:20]:
        print(f"run_stage: {args.name}: {reason}: {line.strip()}")
    if code or problems:
        print(f"run_stage: {args.name} FAILED after {seconds:.0f} s (exit {code}, {len(problems)} messages), see {log}")
        return 1
    print(f"run_stage: {args.name} passed in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
