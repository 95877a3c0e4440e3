#!/usr/bin/env python3
"""Content hash of a stage's inputs"""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=Path, help="file that holds the hash; rewritten only when it changes")
    parser.add_argument("inputs", nargs="*", type=Path)
    parser.add_argument("--value", action="append", default=[], help="a setting that the stage reads")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for value in args.value:
        digest.update(b"value\0" + value.encode() + b"\0")
    for path in args.inputs:
        if not path.is_file():
            sys.exit(f"stage_inputs: missing input {path}")
        digest.update(b"file\0" + str(path).encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    text = digest.hexdigest() + "\n"

    # Keep the stamp's date when nothing changed, so that make skips the stage
    if args.stamp.is_file() and args.stamp.read_text() == text:
        return 0
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(text)
    print(f"stage_inputs: {args.stamp.name} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
