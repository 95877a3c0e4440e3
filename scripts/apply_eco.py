#!/usr/bin/env python3
"""Patched copy of the sources for a functional ECO"""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Folders and files that a patch may change, copied whole
COPIED = ["rtl", "tb", "model", "tests", "design.json"]

# Patch order: the design first, then what tests it
PATCH_ORDER = ["rtl.patch", "model.patch", "tb.patch"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("eco", type=Path, help="folder that holds the patches, such as eco/force_trigger")
    parser.add_argument("--out", type=Path, required=True, help="build folder of the ECO")
    args = parser.parse_args()

    patches = [args.eco / name for name in PATCH_ORDER if (args.eco / name).is_file()]
    if not patches:
        sys.exit(f"apply_eco: no patch in {args.eco}")

    # Copy the sources
    source = args.out / "src"
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for name in COPIED:
        path = ROOT / name
        if path.is_dir():
            shutil.copytree(path, source / name)
        else:
            shutil.copy2(path, source / name)
    print(f"apply_eco: copied {', '.join(COPIED)} to {source}", flush=True)

    # Apply each patch, failing on any hunk that does not apply exactly
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-F0", "-i",
                                 str(patch.resolve())], cwd=source, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            sys.exit(f"apply_eco: {patch} does not apply")
        print(f"apply_eco: applied {patch}", flush=True)

    # Point the patched design description at the copy, so that the sign-off reads it from the
    # project's root. The case files stay the project's own.
    design = json.loads((source / "design.json").read_text())
    prefix = Path(os.path.relpath(os.path.abspath(source), ROOT))
    design["files"] = [str(prefix / name) for name in design["files"]]
    design["inc"] = [str(prefix / name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [str(prefix / name) for name in bench["files"]]
    bench["inc"] = [str(prefix / name) for name in bench["inc"]]
    design["model"] = str(prefix / design["model"])
    (args.out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"apply_eco: wrote {args.out / 'design.json'} with {len(bench['plusargs'])} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
