#!/usr/bin/env python3
"""Run-time SRAM views"""

import argparse
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_sram_macros"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# Gate area given to every macro input, which the kit LEF leaves out
ANTENNA_GATE_AREA = 0.06


def liberty(macro, out):
    source = KIT / "lib" / f"{macro}_TT_1p8V_25C.lib"
    text = source.read_text()

    # Drop the 0.04 ns pin limit, which no approved driver meets; the SDC sets the limit instead
    text, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    print(f"sram_views: {source.name}: {count} pin limits of 0.04 ns removed")

    # The kit has a typical view only: give each corner its own copy under its own library name
    for corner in CORNERS:
        path = out / f"{macro}_{corner}.lib"
        path.write_text(text.replace(f"library ({macro}_TT_1p8V_25C_lib)", f"library ({macro}_TT_1p8V_25C_for_{corner})", 1))
        print(f"sram_views: wrote {path}")
    return count


def lef(macro, out):
    source = KIT / "lef" / f"{macro}.lef"
    text = source.read_text()
    count = 0

    def add_area(match):
        nonlocal count
        count += 1
        return match.group(0) + f"      ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;\n"

    text = re.sub(r"^   PIN \S+\n      DIRECTION INPUT ;\n", add_area, text, flags=re.M)
    path = out / f"{macro}.lef"
    path.write_text(text)
    print(f"sram_views: {path}: gate area on {count} input pins")
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path("build/kit/sram"))
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        if liberty(macro, args.out) == 0 or lef(macro, args.out) == 0:
            sys.exit(f"sram_views: {macro} views do not look as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
