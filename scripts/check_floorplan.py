#!/usr/bin/env python3
"""Floorplan and scan targets of the placed design"""

import argparse
import re
import sys
from pathlib import Path

# Targets
UTILIZATION_TOLERANCE = 3.0
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYERS = ["met1", "met4", "met5"]
SCAN_CHAINS = 8
SIDES = {
    "notch": ["hdr_", "core_clk", "core_rst_n"],
    "bottom": ["trig_", "fifo_"],
    "left": ["apb_", "scan_"],
}
UPRIGHT = {"N", "FS"}
SHADOW = "timeout_scanner"


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units}
    points = re.search(r"DIEAREA (.*?);", text).group(1)
    design["die"] = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components.append({
            "name": match.group(1).replace("\\", ""), "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None, "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        })
    design["components"] = components

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) (.*?);\s*$", section, re.M | re.S):
        body = match.group(2)
        layers = re.findall(r"\+ LAYER (\S+)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        special = "+ SPECIAL" in body or "USE POWER" in body or "USE GROUND" in body
        pins.append({
            "name": match.group(1).replace("\\", ""), "layers": layers, "special": special,
            "x": int(place.group(1)) / units if place else None, "y": int(place.group(2)) / units if place else None,
        })
    design["pins"] = pins

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (LAYER \S+|PLACEMENT)(.*?);", section.group(1) if section else "", re.M | re.S):
        rect = [int(v) / units for v in re.findall(r"-?\d+", re.search(r"RECT(.*)", match.group(2)).group(1))]
        blockages.append({"kind": match.group(1), "soft": "+ SOFT" in match.group(2), "rect": rect})
    design["blockages"] = blockages

    supply_layers = set()
    met4_boxes = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for match in re.finditer(r"(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                             section.group(1) if section else ""):
        layer = match.group(1)
        if match.group(3) == "DRCFILL":
            continue
        supply_layers.add(layer)
        if layer == "met4" and match.group(3) == "STRIPE":
            x0, y0 = int(match.group(4)), int(match.group(5))
            x1 = x0 if match.group(6) == "*" else int(match.group(6))
            y1 = y0 if match.group(7) == "*" else int(match.group(7))
            half = int(match.group(2)) / 2
            met4_boxes.append(((min(x0, x1) - half) / units, min(y0, y1) / units, (max(x0, x1) + half) / units, max(y0, y1) / units))
    design["supply_layers"] = supply_layers
    design["met4_straps"] = met4_boxes
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"  {'ok  ' if passed else 'FAIL'} {text}")
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--settings", type=Path, action="append", required=True,
                        help="flow settings; a later file overrides an earlier one")
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--header-order", type=Path, required=True)
    parser.add_argument("--kit", type=Path, default=Path("build/kit"))
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    print(f"check_floorplan: {args.def_file} against {', '.join(map(str, args.settings))}", flush=True)
    design = read_def(args.def_file)
    sizes = read_lef_sizes([args.kit / "cells.lef", *sorted((args.kit / "sram").glob("*.lef"))])
    report = Report()

    # Outline: an L of W = 2H with the top-right quarter notched
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width, height = xs[-1], ys[-1]
    l_shape = len(die) == 6 and xs == [0, width / 2, width] and ys == [0, height / 2, height]
    l_shape = l_shape and (width / 2, height / 2) in die and (width, height) not in die
    report.check(l_shape, f"die is an L of {width:.2f} by {height:.2f} um with the top-right quarter notched")
    report.check(abs(width - 2 * height) < 0.01, f"bounding box is 2:1 ({width / height:.3f})")

    # Utilization of the L core
    margin_x = float(settings["CORE_MARGIN_X"])
    margin_y = float(settings["CORE_MARGIN_Y"])
    core_area = (width - 2 * margin_x) * (height - 2 * margin_y) - (width / 2) * (height / 2)
    used = 0.0
    macros = []
    for component in design["components"]:
        master = sizes.get(component["master"])
        if master is None:
            report.check(False, f"{component['name']} has no layout ({component['master']})")
            continue
        if "fill" in component["master"] or "decap" in component["master"]:
            continue
        used += master[0] * master[1]
        if master[2] == "BLOCK":
            macros.append(component)
    utilization = 100 * used / core_area
    target = float(settings["CORE_UTILIZATION"])
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization of the L core {utilization:.1f}% (cells, taps and macros), target {target:.0f} +- {UTILIZATION_TOLERANCE:.0f}")

    # Macros: upright, shadow unrotated, fixed, channels and halos
    core = (margin_x, margin_y, width - margin_x, height - margin_y)
    channel = float(settings["MACRO_CHANNEL"])
    halo = float(settings["MACRO_HALO"])
    report.check(len(macros) == 7, f"{len(macros)} macros (7 expected)")
    boxes = {}
    for macro in macros:
        w, h, _ = sizes[macro["master"]]
        box = (macro["x"], macro["y"], macro["x"] + w, macro["y"] + h)
        boxes[macro["name"]] = box
        name = macro["name"]
        report.check(macro["orient"] in UPRIGHT, f"{name} is upright ({macro['orient']})")
        report.check(macro["status"] in ("FIXED", "FIRM", "COVER"), f"{name} is fixed ({macro['status']})")
        gaps = [box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]]
        if box[1] > height / 2 - margin_y:
            gaps[2] = width / 2 - margin_x - box[2]
        if box[0] > width / 2 - margin_x:
            gaps[3] = height / 2 - margin_y - box[3]
        near = [g for g in gaps if g < 3 * channel]
        report.check(all(g == 0 or g >= channel - 0.005 for g in near),
                     f"{name} leaves {min(near) if near else 0:.2f} um to the nearest core edge (flush or at least {channel})")
        halo_box = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        covered = any(not b["soft"] and b["kind"] == "PLACEMENT" and b["rect"][0] <= halo_box[0] + 0.01 and
                      b["rect"][1] <= halo_box[1] + 0.01 and b["rect"][2] >= halo_box[2] - 0.01 and
                      b["rect"][3] >= halo_box[3] - 0.01 for b in design["blockages"])
        report.check(covered, f"{name} has a {halo} um placement halo")
    shadows = [m for m in macros if SHADOW in m["name"]]
    report.check(len(shadows) == 1 and shadows[0]["orient"] in ("N", "FS"),
                 f"timeout shadow unrotated ({shadows[0]['orient'] if shadows else 'missing'})")
    soft = sum(b["soft"] for b in design["blockages"])
    report.check(soft >= len(macros), f"{soft} soft blockages over the channels and their mouths")

    # No standard cell inside a macro halo
    intruders = 0
    for component in design["components"]:
        master = sizes.get(component["master"])
        if not master or master[2] == "BLOCK" or component["x"] is None:
            continue
        box = (component["x"], component["y"], component["x"] + master[0], component["y"] + master[1])
        for macro_box in boxes.values():
            if overlaps(box, (macro_box[0] - halo + 0.01, macro_box[1] - halo + 0.01, macro_box[2] + halo - 0.01, macro_box[3] + halo - 0.01)):
                intruders += 1
    report.check(intruders == 0, f"{intruders} cells inside macro halos")

    # Pin sides
    notch = 0
    for pin in design["pins"]:
        if pin["special"] or pin["x"] is None:
            continue
        name = pin["name"]
        x, y = pin["x"], pin["y"]
        side = None
        if abs(x) < 2:
            side = "left"
        elif abs(y) < 2:
            side = "bottom"
        elif (abs(x - width / 2) < 2 and y >= height / 2) or (abs(y - height / 2) < 2 and x >= width / 2):
            side = "notch"
        wanted = next((s for s, prefixes in SIDES.items() if any(name.startswith(p) for p in prefixes)), None)
        report.check(side == wanted, f"{name} on the {side} edge ({wanted} expected)") if side != wanted else None
        notch += side == "notch"
        if side != wanted:
            continue
        if not set(pin["layers"]) <= set(SIGNAL_LAYERS):
            report.check(False, f"{name} on {pin['layers']}")
    placed = [p for p in design["pins"] if not p["special"]]
    report.check(all(p["x"] is not None for p in placed), f"{len(placed)} signal pins placed on their sides, {notch} on the notch")

    # Header pins in the written order along the notch
    order = []
    for line in args.header_order.read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line or line.startswith("edge"):
            continue
        bus = re.match(r"^(\S+)\[(\d+):(\d+)\]$", line)
        if bus:
            step = -1 if int(bus.group(2)) > int(bus.group(3)) else 1
            order += [f"{bus.group(1)}[{i}]" for i in range(int(bus.group(2)), int(bus.group(3)) + step, step)]
        else:
            order.append(line)
    by_name = {p["name"]: p for p in design["pins"]}

    def along(pin):
        if abs(pin["x"] - width / 2) < 2:
            return height - pin["y"]
        return height / 2 + pin["x"] - width / 2

    positions = [along(by_name[n]) for n in order if n in by_name and by_name[n]["x"] is not None]
    report.check(len(positions) == len(order) and positions == sorted(positions),
                 f"{len(order)} header pins in the written order along the notch")

    # Supply layers and straps
    report.check(design["supply_layers"] <= set(SUPPLY_LAYERS) and "met5" in design["supply_layers"],
                 f"supply on {sorted(design['supply_layers'])} (met1 rails, met4 and met5 straps)")
    over = sum(1 for strap in design["met4_straps"] for box in boxes.values() if overlaps(strap, box))
    report.check(over == 0, f"{over} met4 straps over macros (standard-cell areas only)")

    # Routing layers of the flow
    report.check(settings.get("MIN_ROUTING_LAYER") == "met1" and settings.get("MAX_ROUTING_LAYER") == "met4",
                 f"signals route on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    report.check(settings.get("SUPPLY_LAYER") == "met5", f"top supply layer {settings.get('SUPPLY_LAYER')}")

    # Scan chains
    chains = {}
    for line in args.chains.read_text().splitlines():
        index, name = line.split(maxsplit=1)
        chains.setdefault(int(index), []).append(name.replace("\\", ""))
    report.check(sorted(chains) == list(range(SCAN_CHAINS)), f"{len(chains)} scan chains ({SCAN_CHAINS} expected)")
    core_lengths = [len(chains[k]) for k in sorted(chains) if k > 0]
    if core_lengths:
        report.check(max(core_lengths) - min(core_lengths) <= max(core_lengths) // 20 + 1,
                     f"core chains balanced ({min(core_lengths)} to {max(core_lengths)} flops)")
    scanned = {n for names in chains.values() for n in names}
    flops = [c for c in design["components"] if c["master"].startswith("sky130_fd_sc_hd__sdfxtp")]
    plain = [c for c in design["components"] if re.match(r"sky130_fd_sc_hd__df(xtp|xbp)", c["master"])]
    report.check(not plain and all(f["name"] in scanned for f in flops),
                 f"{len(flops)} scan flops, all in a chain, {len(plain)} plain flops left")

    print(f"check_floorplan: {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
