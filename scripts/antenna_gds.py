#!/usr/bin/env python3
"""Antenna ratios of a streamed layout"""

# The layout is read from the GDS with the cells' and macros' own drawn layers, so that the gates,
# diffusion and metal inside the SRAMs count as well as the routed wires. Each metal or cut layer is
# judged on the nets that exist when it is etched: gates, diffusion and every layer up to it, so that
# a driver or diode counts only where a lower layer joins it to the gate.

import argparse
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

import klayout.db as db

# GDS numbers: (layer, datatypes) of the drawn shapes, pins included
DIFF = (65, [20])
POLY = (66, [20])
LICON = (66, [44])
STACK = [
    ("li1", "metal", 67, [20, 16], 5),
    ("mcon", "cut", 67, [44], None),
    ("met1", "metal", 68, [20, 16], 5),
    ("via", "cut", 68, [44], None),
    ("met2", "metal", 69, [20, 16], 5),
    ("via2", "cut", 69, [44], None),
    ("met3", "metal", 70, [20, 16], 5),
    ("via3", "cut", 70, [44], None),
    ("met4", "metal", 71, [20, 16], 5),
    ("via4", "cut", 71, [44], None),
    ("met5", "metal", 72, [20, 16], 5),
]


def log(message):
    print(f"antenna_gds: {message}", flush=True)


def read_rules(tech_lef):
    """Thickness and PWL ratio table of each layer from the technology LEF."""
    rules = {}
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", Path(tech_lef).read_text(), flags=re.M | re.S):
        thickness = re.search(r"^\s*THICKNESS ([\d.]+) ;", body, flags=re.M)
        side = re.search(r"ANTENNADIFFSIDEAREARATIO PWL \((.*?)\) ;", body)
        area = re.search(r"ANTENNADIFFAREARATIO PWL \((.*?)\) ;", body)
        table = side or area
        if table is None:
            continue
        points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*([\d.]+)\s+([\d.]+)\s*\)", table.group(1))]
        rules[name] = {
            "side": side is not None,
            "thickness": float(thickness.group(1)) if thickness else None,
            "points": points,
        }
    return rules


def pwl_expression(points, variable):
    """Expression that interpolates the ratio limit at a diffusion area, extrapolating the last segment."""
    expression = None
    segments = list(zip(points, points[1:]))
    for index, ((x0, y0), (x1, y1)) in enumerate(reversed(segments)):
        slope = (y1 - y0) / (x1 - x0) if x1 > x0 else 0.0
        value = f"({y0!r} + ({variable} - {x0!r}) * {slope!r})"
        if expression is None:
            expression = value
        else:
            expression = f"({variable} < {x1!r} ? {value} : {expression})"
    return f"({variable} < {points[0][0]!r} ? {points[0][1]!r} : {expression})"


def pwl(points, x):
    if x < points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x < x1 or (x1, y1) == points[-1]:
            return y0 + (x - x0) * ((y1 - y0) / (x1 - x0) if x1 > x0 else 0.0)
    return points[-1][1]


def read_lef_macros(paths):
    """Size and input pins of every macro in the LEF files."""
    macros = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", Path(path).read_text(), flags=re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, flags=re.M)
            inputs = set()
            if re.search(r"^\s*CLASS CORE ANTENNACELL ;", body, flags=re.M):
                macros[name] = (float(size.group(1)), float(size.group(2)), inputs)
                continue
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, flags=re.M | re.S):
                if re.search(r"DIRECTION INPUT", pin_body) and not re.search(r"USE (POWER|GROUND)", pin_body):
                    inputs.add(pin)
            macros[name] = (float(size.group(1)), float(size.group(2)), inputs)
    return macros


def read_def(path):
    """Placed instances by master and lower-left corner, and the net of each instance pin."""
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M).group(1))
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, flags=re.M | re.S).group(1)
    placed = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components,
            flags=re.M):
        placed[(master, int(x), int(y))] = (name, orient)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, flags=re.M | re.S).group(1)
    pin_nets = {}
    for block in nets.split("\n    - ")[0:]:
        block = block.strip()
        if block.startswith("- "):
            block = block[2:]
        head = block.split("+", 1)[0]
        tokens = head.split()
        if not tokens:
            continue
        net = tokens[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            pin_nets[(instance, pin)] = net
    return units, placed, pin_nets


def make_layers(l2n, layout):
    """The netlist extractor's polygon and label layers."""
    def merged(name, number, datatypes):
        indexes = [layout.find_layer(number, datatype) for datatype in datatypes]
        indexes = [index for index in indexes if index is not None]
        if not indexes:
            return l2n.make_layer(name)
        if len(indexes) == 1:
            return l2n.make_layer(indexes[0], name)
        region = l2n.make_layer(indexes[0], f"{name}_0")
        for number_of_part, index in enumerate(indexes[1:], 1):
            region = region + l2n.make_layer(index, f"{name}_{number_of_part}")
        l2n.register(region, name)
        return region

    layers = {
        "diff": merged("diff", *DIFF),
        "poly": merged("poly", *POLY),
        "licon": merged("licon", *LICON),
    }
    labels = {}
    for name, _, number, datatypes, label in STACK:
        layers[name] = merged(name, number, datatypes)
        if label is not None:
            index = layout.find_layer(number, label)
            if index is not None:
                labels[name] = l2n.make_text_layer(index, f"{name}_label")
    layers["gate"] = layers["poly"] & layers["diff"]
    layers["sd"] = layers["diff"] - layers["poly"]
    l2n.register(layers["gate"], "gate")
    l2n.register(layers["sd"], "sd")
    return layers, labels


def judge_layers(layout, top, depth, rules, threads):
    """Extract the nets as they stand when the metal at this depth is etched, and return the nets over
    the limit on it and on the cut above it, which joins nothing until the next metal exists."""
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    l2n.threads = threads
    layers, labels = make_layers(l2n, layout)

    # Connect the device layers and the stack up to this layer. Each layer also joins its own shapes.
    judged = [entry for entry in STACK[depth:depth + 2] if entry is STACK[depth] or entry[1] == "cut"]
    for conductor in ["gate", "poly", "licon", "sd"] + [entry[0] for entry in STACK[:depth + len(judged)]]:
        l2n.connect(layers[conductor])
    l2n.connect(layers["gate"], layers["poly"])
    l2n.connect(layers["poly"], layers["licon"])
    l2n.connect(layers["sd"], layers["licon"])
    below = layers["licon"]
    for stack_name, _, _, _, _ in STACK[:depth + len(judged)]:
        l2n.connect(below, layers[stack_name])
        if stack_name in labels:
            l2n.connect(layers[stack_name], labels[stack_name])
        below = layers[stack_name]
    l2n.extract_netlist()

    # Ratio of each layer's side area (metal) or area (cut) to the gate area, against the limit that the
    # diffusion on the same net allows
    nets = {}
    for name, kind, _, _, _ in judged:
        rule = rules[name]
        if kind == "metal":
            measure = f"perimeter(m) * {rule['thickness']!r}"
        else:
            measure = "area(m)"
        expression = (
            f"var d = area(s); var r = {measure} / area; var l = {pwl_expression(rule['points'], 'd')}; "
            "put('ratio', r); put('limit', l); put('gate', area); put('diff', d); put('cluster', net.cluster_id); "
            "put('qname', net.qname); skip(r <= l)"
        )
        result = l2n.evaluate_nets(layers["gate"], {"m": layers[name], "s": layers["sd"]}, expression)

        # One row for each net and layer, with its gates' locations
        for polygon in result.each():
            properties = polygon.properties()
            key = (name, properties["qname"].rsplit(":", 1)[0], properties["cluster"])
            row = nets.setdefault(key, {
                "layer": name,
                "ratio": properties["ratio"],
                "limit": properties["limit"],
                "gate": properties["gate"],
                "diff": properties["diff"],
                "points": [],
            })
            box = polygon.bbox()
            row["points"].append(((box.left + box.right) / 2 * layout.dbu, (box.bottom + box.top) / 2 * layout.dbu))

    # Name each net by the instance pins that it joins in the top circuit
    circuit = l2n.netlist().circuit_by_name(top.name)
    for (_, circuit_name, cluster), row in nets.items():
        row["pins"] = []
        row["circuit"] = circuit_name
        if circuit_name != top.name:
            continue
        net = circuit.net_by_cluster_id(cluster)
        if net is None:
            continue
        for pin_ref in net.each_subcircuit_pin():
            subcircuit = pin_ref.subcircuit()
            row["pins"].append((subcircuit.circuit_ref().name, subcircuit.trans, pin_ref.pin().name()))
    return list(nets.values())


def name_rows(rows, layout, top, macros, placed, pin_nets, units):
    """Instance, pin and net names of each row from the DEF."""
    for row in rows:
        row["names"] = []
        row["net"] = None
        for master, trans, pin in row["pins"]:
            if master not in macros or pin not in macros[master][2]:
                continue
            width, height, _ = macros[master]
            box = db.DBox(0, 0, width, height).transformed(trans)
            key = (master, round(box.left * units), round(box.bottom * units))
            if key not in placed:
                row["names"].append(f"{master}@({box.left:.2f},{box.bottom:.2f})/{pin}")
                continue
            instance = placed[key][0].replace("\\", "")
            row["names"].append(f"{instance}/{pin}")
            row["net"] = pin_nets.get((placed[key][0], pin), row["net"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the layout's DEF, for names")
    parser.add_argument("--kit", type=Path, default=Path("build/kit"))
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--expect", type=int, default=0, help="number of nets over the limit that passes")
    args = parser.parse_args()

    for path in [args.gds, args.def_file, args.kit / "tech.lef", args.kit / "cells.lef"]:
        if not path.exists():
            sys.exit(f"antenna_gds: {path} is missing")
    rules = read_rules(args.kit / "tech.lef")
    for name, _, _, _, _ in STACK:
        if name not in rules:
            sys.exit(f"antenna_gds: the technology LEF gives no antenna rule for {name}")
    macros = read_lef_macros([args.kit / "cells.lef"] + sorted((args.kit / "sram").glob("*.lef")))
    units, placed, pin_nets = read_def(args.def_file)
    log(f"{args.def_file}: {len(placed)} placed instances, {len(pin_nets)} instance pins on nets")

    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"antenna_gds: {args.gds} has no cell {args.top}")
    log(f"read {args.gds}")

    rows = []
    for depth, (name, kind, _, _, _) in enumerate(STACK):
        if kind != "metal":
            continue
        started = time.time()
        found = judge_layers(layout, top, depth, rules, args.threads)
        judged = [entry[0] for entry in STACK[depth:depth + 2] if entry[0] == name or entry[1] == "cut"]
        for layer in judged:
            log(f"{layer}: {sum(row['layer'] == layer for row in found)} nets over the limit")
        log(f"{' and '.join(judged)} judged in {time.time() - started:.0f} s")
        rows.extend(found)
    name_rows(rows, layout, top, macros, placed, pin_nets, units)

    # Report the worst first, as ratio over limit
    rows.sort(key=lambda row: -row["ratio"] / row["limit"])
    lines = [f"# Antenna ratios of {args.gds} by the technology LEF's rules, gates, diffusion and metal of every "
             "cell and macro included", f"nets over the limit: {len(rows)}"]
    for row in rows:
        where = ", ".join(row["names"][:3]) or \
            f"{row['circuit']} gate at ({row['points'][0][0]:.2f}, {row['points'][0][1]:.2f})"
        lines.append(f"{where} (net {row['net'] or '?'}): {row['ratio']:.0f} on {row['layer']}, against "
                     f"{row['limit']:.0f} (gate {row['gate']:.4f} um2, diffusion {row['diff']:.4f} um2)")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    for line in lines[1:21]:
        log(line)
    log(f"report in {args.report}")

    if len(rows) != args.expect:
        log(f"FAIL: {len(rows)} nets over the limit, {args.expect} expected")
        return 1
    log(f"PASS: {len(rows)} nets over the limit, as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
