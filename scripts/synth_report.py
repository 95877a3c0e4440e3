#!/usr/bin/env python3
"""Cell count and area per unit from the hierarchical synthesis statistics"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", type=Path, help="output of Yosys stat -liberty before flattening")
    args = parser.parse_args()
    text = args.stat.read_text()

    units = {}
    sections = re.split(r"^=== (\S+) ===$", text, flags=re.M)
    for name, body in zip(sections[1::2], sections[2::2]):
        if name == "design":
            continue
        cells = re.search(r"^\s*(\d+)\s+\S+\s+cells$", body, re.M)
        area = re.search(r"Chip area for module '\\?[^']*': ([\d.]+)", body)
        if not cells:
            continue
        unit = name.split("$")[0]
        entry = units.setdefault(unit, [0, 0, 0.0])
        entry[0] += 1
        entry[1] += int(cells.group(1))
        entry[2] += float(area.group(1)) if area else 0.0

    if not units:
        sys.exit("synth_report: no module statistics found")
    print(f"{'unit':24s} {'instances':>9s} {'cells':>8s} {'per instance':>12s} {'area um2':>10s}")
    for unit, (count, cells, area) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:24s} {count:9d} {cells:8d} {cells / count:12.0f} {area:10.0f}")
    total_cells = sum(entry[1] for entry in units.values())
    total_area = sum(entry[2] for entry in units.values())
    print(f"{'total':24s} {'':9s} {total_cells:8d} {'':12s} {total_area:10.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
