#!/usr/bin/env python3
"""GDS antenna check on a small layout"""

# Three gates, each at the end of a 100 um met3 wire. The first has no diode. The second has a diode
# that joins its net on met1, so the met3 ratio is judged against the diode's limit. The third has the
# same diode, joined only through met4, so that at met3 the gate stands alone. The check must report
# the first and the third on met3 and nothing else.

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent.parent
SCRIPT = ROOT / "scripts" / "antenna_gds.py"

GATE_AREA = 0.15 * 1.0
WIRE_LENGTH = 100.0
WIRE_WIDTH = 0.3
DIODE_AREA = 1.0 * 0.5


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


def write_gds(path):
    layout = db.Layout()
    layout.dbu = 0.001
    layer = {name: layout.layer(number, datatype) for name, (number, datatype) in {
        "diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "li1_label": (67, 5),
        "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44),
        "met3": (70, 20), "via3": (70, 44), "met4": (71, 20)}.items()}

    # Cell with one gate on pin A, reached on met1
    gate_cell = layout.create_cell("TESTGATE")
    gate_cell.shapes(layer["diff"]).insert(box(0.0, 0.0, 0.42, 1.0))
    gate_cell.shapes(layer["poly"]).insert(box(0.135, -0.2, 0.285, 1.5))
    gate_cell.shapes(layer["poly"]).insert(box(0.0, 1.2, 0.5, 1.6))
    gate_cell.shapes(layer["licon"]).insert(box(0.17, 1.3, 0.34, 1.47))
    gate_cell.shapes(layer["li1"]).insert(box(0.1, 1.25, 0.5, 1.6))
    gate_cell.shapes(layer["li1_label"]).insert(db.DText("A", db.DTrans(db.DVector(0.25, 1.4))))

    # Diode cell, reached on met1
    diode_cell = layout.create_cell("TESTDIODE")
    diode_cell.shapes(layer["diff"]).insert(box(0.0, 0.0, 1.0, 0.5))
    diode_cell.shapes(layer["licon"]).insert(box(0.4, 0.15, 0.57, 0.32))
    diode_cell.shapes(layer["li1"]).insert(box(0.3, 0.05, 0.7, 0.45))
    diode_cell.shapes(layer["li1_label"]).insert(db.DText("DIODE", db.DTrans(db.DVector(0.5, 0.25))))

    top = layout.create_cell("TESTTOP")

    def stack(x, y, upto):
        """Contact from li1 at (x, y) up to the named metal."""
        top.shapes(layer["mcon"]).insert(box(x - 0.085, y - 0.085, x + 0.085, y + 0.085))
        top.shapes(layer["met1"]).insert(box(x - 0.2, y - 0.2, x + 0.2, y + 0.2))
        names = ["met1", "via", "met2", "via2", "met3", "via3", "met4"]
        for name in names[1:names.index(upto) + 1]:
            size = 0.1 if name.startswith("via") else 0.4
            top.shapes(layer[name]).insert(box(x - size, y - size, x + size, y + size))

    for index, (name, diode) in enumerate([("g1", None), ("g2", "met1"), ("g3", "met4")]):
        y = 10.0 * index
        top.insert(db.DCellInstArray(gate_cell.cell_index(), db.DTrans(db.DVector(0.0, y))))
        stack(0.25, y + 1.4, "met3")
        top.shapes(layer["met3"]).insert(box(0.25, y + 1.4 - WIRE_WIDTH / 2, 0.25 + WIRE_LENGTH, y + 1.4 + WIRE_WIDTH / 2))
        if diode is None:
            continue
        top.insert(db.DCellInstArray(diode_cell.cell_index(), db.DTrans(db.DVector(3.0, y + 3.0))))
        if diode == "met1":
            stack(3.5, y + 3.25, "met1")
            top.shapes(layer["met1"]).insert(box(0.05, y + 1.2, 3.7, y + 1.6))
            top.shapes(layer["met1"]).insert(box(3.3, y + 1.2, 3.7, y + 3.45))
        else:
            stack(3.5, y + 3.25, "met4")
            stack(0.25, y + 1.4, "met4")
            top.shapes(layer["met4"]).insert(box(0.0, y + 1.0, 3.9, y + 1.8))
            top.shapes(layer["met4"]).insert(box(3.1, y + 1.0, 3.9, y + 3.65))
    layout.write(str(path))


def write_views(folder, kit):
    (folder / "sram").mkdir()
    (folder / "tech.lef").write_text((kit / "tech.lef").read_text())
    (folder / "cells.lef").write_text(
        "MACRO TESTGATE\n  SIZE 0.5 BY 1.6 ;\n  PIN A\n    DIRECTION INPUT ;\n  END A\nEND TESTGATE\n\n"
        "MACRO TESTDIODE\n  SIZE 1.0 BY 0.5 ;\n  PIN DIODE\n    DIRECTION INPUT ;\n  END DIODE\nEND TESTDIODE\n")
    (folder / "test.def").write_text(
        "UNITS DISTANCE MICRONS 1000 ;\n"
        "COMPONENTS 5 ;\n"
        "    - g1 TESTGATE + PLACED ( 0 0 ) N ;\n"
        "    - g2 TESTGATE + PLACED ( 0 10000 ) N ;\n"
        "    - g3 TESTGATE + PLACED ( 0 20000 ) N ;\n"
        "    - d2 TESTDIODE + PLACED ( 3000 13000 ) N ;\n"
        "    - d3 TESTDIODE + PLACED ( 3000 23000 ) N ;\n"
        "END COMPONENTS\n"
        "NETS 3 ;\n"
        "    - wire1 ( g1 A ) ;\n"
        "    - wire2 ( g2 A ) ( d2 DIODE ) ;\n"
        "    - wire3 ( g3 A ) ( d3 DIODE ) ;\n"
        "END NETS\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", type=Path, default=Path("build/kit"))
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        print("test_antenna_gds: writing a three-gate layout", flush=True)
        write_gds(folder / "test.gds")
        write_views(folder, args.kit)
        report = folder / "antenna.txt"
        result = subprocess.run([sys.executable, str(SCRIPT), str(folder / "test.gds"), "--top", "TESTTOP",
                                 "--def", str(folder / "test.def"), "--kit", str(folder), "--report", str(report),
                                 "--threads", "1"], capture_output=True, text=True)
        print(result.stdout + result.stderr, end="")
        lines = report.read_text().splitlines() if report.exists() else []

    # Side area of the met3 wire and its via pad over the gate, 0.8 um thick
    metal = db.Region(db.Box(-150, 1000, 650, 1800)) + db.Region(db.Box(250, 1250, 250 + int(WIRE_LENGTH * 1000), 1550))
    ratio = metal.merged().perimeter() / 1000 * 0.8 / GATE_AREA
    rows = [line for line in lines if " on met3, against " in line]
    names = sorted(line.split("/")[0] for line in rows)
    checks = [
        (result.returncode == 1, "the check fails"),
        ("nets over the limit: 2" in lines, "two nets over the limit"),
        (names == ["g1", "g3"], f"g1 and g3 reported on met3, found {names}"),
        (all(f"{ratio:.0f}" in line or f"{ratio - 1:.0f}" in line or f"{ratio + 1:.0f}" in line for line in rows),
         f"met3 ratio near {ratio:.0f}"),
        (all("against 400 " in line for line in rows), "judged against the limit without diffusion"),
        (any("(net wire3)" in line for line in rows), "net named from the DEF"),
    ]
    failed = 0
    for ok, name in checks:
        print(f"{'PASS' if ok else 'FAIL'} {name}", flush=True)
        failed += not ok
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
