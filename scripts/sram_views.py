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

# GDS numbers of the layers that join a pin to its gates, and the label layers of the pins
DEVICE = {"diff": (65, 20), "poly": (66, 20), "licon": (66, 44)}
STACK = [("li1", 67, 20), ("mcon", 67, 44), ("met1", 68, 20), ("via", 68, 44), ("met2", 69, 20), ("via2", 69, 44),
         ("met3", 70, 20), ("via3", 70, 44), ("met4", 71, 20)]
PIN_LABELS = {"met3": (70, 5), "met4": (71, 5)}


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


def gate_areas(macro):
    """Gate area that each labelled pin reaches inside the macro's layout."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(KIT / "gds" / f"{macro}.gds"))
    top = layout.cell(macro)
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    layers = {name: l2n.make_layer(layout.layer(number, datatype), name)
              for name, (number, datatype) in DEVICE.items()}
    for name, number, datatype in STACK:
        layers[name] = l2n.make_layer(layout.layer(number, datatype), name)
    gate = layers["poly"] & layers["diff"]
    source_drain = layers["diff"] - layers["poly"]
    l2n.register(gate, "gate")
    l2n.register(source_drain, "source_drain")

    # Join the devices and the stack, and name the nets by the pin labels
    conductors = [gate, layers["poly"], layers["licon"], source_drain] + [layers[name] for name, _, _ in STACK]
    for conductor in conductors:
        l2n.connect(conductor)
    l2n.connect(gate, layers["poly"])
    l2n.connect(layers["poly"], layers["licon"])
    l2n.connect(source_drain, layers["licon"])
    below = layers["licon"]
    for name, _, _ in STACK:
        l2n.connect(below, layers[name])
        below = layers[name]
    for name, (number, datatype) in PIN_LABELS.items():
        l2n.connect(layers[name], l2n.make_text_layer(layout.layer(number, datatype), f"{name}_label"))
    l2n.extract_netlist()

    areas = {}
    result = l2n.evaluate_nets(gate, {}, "put('name', net.expanded_name); put('gate', area)")
    for polygon in result.each():
        properties = polygon.properties()
        for name in str(properties["name"]).split(","):
            areas[name] = properties["gate"]
    return areas


def lef(macro, out):
    source = KIT / "lef" / f"{macro}.lef"
    text = source.read_text()
    areas = gate_areas(macro)
    missing = []
    count = 0

    # Give each input the gate area that it reaches in the layout, which the kit LEF leaves out, so that
    # the router's antenna checker counts the macro's gates
    def add_area(match):
        nonlocal count
        name = match.group(1)
        if not areas.get(name):
            missing.append(name)
            return match.group(0)
        count += 1
        return match.group(0) + f"      ANTENNAGATEAREA {areas[name]:.4f} ;\n"

    text = re.sub(r"^   PIN (\S+)\n      DIRECTION INPUT ;\n", add_area, text, flags=re.M)
    if missing:
        sys.exit(f"sram_views: {macro}: no gate found behind inputs {', '.join(missing[:5])}")
    path = out / f"{macro}.lef"
    path.write_text(text)
    low, high = min(areas.get(name) for name in re.findall(r"^   PIN (\S+)\n      DIRECTION INPUT", text, re.M)), \
        max(areas.get(name) for name in re.findall(r"^   PIN (\S+)\n      DIRECTION INPUT", text, re.M))
    print(f"sram_views: {path}: gate area from the layout on {count} input pins, {low:.4f} to {high:.4f} um2")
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
