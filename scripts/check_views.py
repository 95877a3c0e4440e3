#!/usr/bin/env python3
"""Hand-off views against each other, the RTL and the routed layout"""

import argparse
import fnmatch
import json
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import SIDES, SIGNAL_LAYERS  # noqa: E402

SUPPLY_LAYER = "met5"
SPEC_MODE = "func"
MODES = ["func", "shift"]
SDC_CORNER = "ss_100C_1v60"
SPEF_CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
MODELS = [(mode, corner) for corner in SPEF_CORNERS for mode in MODES]
# Antenna figures are written to four decimals
ANTENNA_TOLERANCE = 0.0005
# An uncovered part of a signal layer must lie within this distance of a pin on it (um)
PIN_CLEARANCE = 0.5
TOLERANCE = 0.0005
CHECK_ARCS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
OUTPUT_ARCS = {"rising_edge", "falling_edge"}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, passed, text):
        print(f"  {'ok  ' if passed else 'FAIL'} {text}", flush=True)
        if passed:
            self.passed += 1
        else:
            self.failed += 1
        return passed

    def note(self, text):
        print(f"  note {text}", flush=True)


def bits_of(ports):
    """Expand {name: (direction, msb, lsb or None)} into {bit: direction}."""
    bits = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            bits[name] = direction
        else:
            step = -1 if msb > lsb else 1
            for index in range(msb, lsb + step, step):
                bits[f"{name}[{index}]"] = direction
    return bits


def base_name(bit):
    return bit.split("[")[0]


# RTL top, elaborated by Yosys with the kit cells and SRAMs as black boxes
def read_rtl(design_path, kit):
    design = json.loads(Path(design_path).read_text())
    top = design["top"]
    libraries = [kit / "approved_ss_100C_1v60.lib", *sorted((kit / "sram").glob(f"*_{SDC_CORNER}.lib"))]
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder) / "top.json"
        script = "".join(f"read_liberty -lib {lib}; " for lib in libraries)
        script += f"read_slang --top {top} {' '.join(design['files'])}; select -module {top}; write_json -selected {out}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode or not out.is_file():
            raise RuntimeError(f"yosys could not elaborate {top}: {(result.stdout + result.stderr)[-500:]}")
        module = json.loads(out.read_text())["modules"][top]
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1:
            ports[name] = (port["direction"], None, None)
        elif port.get("upto"):
            ports[name] = (port["direction"], offset, offset + width - 1)
        else:
            ports[name] = (port["direction"], offset + width - 1, offset)
    return top, ports


# Netlist: the top's ports, its instances and every net that a cell pin or an assign uses
def read_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise RuntimeError(f"no module {top}")
    body = match.group(2)
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        direction = declaration.group(1)
        msb = int(declaration.group(2)) if declaration.group(2) else None
        lsb = int(declaration.group(3)) if declaration.group(3) else None
        for name in declaration.group(4).split(","):
            ports[name.strip()] = (direction, msb, lsb)
    listed = {name.strip() for name in match.group(1).split(",")}
    if listed != set(ports):
        raise RuntimeError(f"port list and declarations differ: {sorted(listed ^ set(ports))[:5]}")

    def clean(name):
        name = name.strip()
        return name[1:].strip() if name.startswith("\\") else name

    used = set()
    for connection in re.finditer(r"\.[\w$]+\(([^()]*)\)", body):
        if connection.group(1).strip():
            used.add(clean(connection.group(1)))
    for assign in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", body, re.M):
        used.add(clean(assign.group(1)))
        used.add(clean(assign.group(2)))
    instances = set()
    for instance in re.finditer(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.M):
        instances.add(clean(instance.group(1)))
    return ports, used, instances


# LEF: the macro's size, pins and obstructions
def read_lef(path, top):
    text = re.sub(r"#[^\n]*", " ", Path(path).read_text())
    tokens = text.replace(";", " ; ").split()
    position = 0

    def statement():
        nonlocal position
        words = []
        while tokens[position] != ";":
            words.append(tokens[position])
            position += 1
        position += 1
        return words

    macro = None
    while position < len(tokens):
        if tokens[position] == "MACRO" and tokens[position + 1] == top:
            position += 2
            macro = {"size": None, "pins": {}, "obs": {}, "overlap": []}
            break
        position += 1
    if macro is None:
        raise RuntimeError(f"no MACRO {top}")

    def shapes(end_words):
        nonlocal position
        found = []
        layer = None
        while tokens[position] not in end_words:
            word = tokens[position]
            if word == "LAYER":
                layer = statement()[1]
            elif word == "RECT":
                values = [float(v) for v in statement()[1:]]
                if len(values) != 4:
                    raise RuntimeError(f"RECT of {len(values)} numbers on {layer}")
                x0, y0, x1, y1 = values
                found.append((layer, ("rect", (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))))
            elif word == "POLYGON":
                values = [float(v) for v in statement()[1:]]
                found.append((layer, ("polygon", list(zip(values[0::2], values[1::2])))))
            else:
                raise RuntimeError(f"unread LEF statement {' '.join(statement())}")
        return found

    while True:
        word = tokens[position]
        if word == "END" and tokens[position + 1] == top:
            break
        if word == "SIZE":
            words = statement()
            macro["size"] = (float(words[1]), float(words[3]))
        elif word == "PIN":
            name = tokens[position + 1]
            position += 2
            pin = {"direction": None, "use": "SIGNAL", "shapes": [], "antenna": []}
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                if tokens[position] == "PORT":
                    position += 1
                    pin["shapes"] += shapes({"END"})
                    position += 1
                else:
                    words = statement()
                    if words[0] == "DIRECTION":
                        pin["direction"] = words[1]
                    elif words[0] == "USE":
                        pin["use"] = words[1]
                    elif words[0].startswith("ANTENNA"):
                        pin["antenna"].append(words)
            position += 2
            macro["pins"][name] = pin
        elif word == "OBS":
            position += 1
            for layer, shape in shapes({"END"}):
                if layer == "OVERLAP":
                    macro["overlap"].append(shape)
                elif shape[0] == "rect":
                    macro["obs"].setdefault(layer, []).append(shape[1])
                else:
                    raise RuntimeError(f"polygon obstruction on {layer}")
            position += 1
        else:
            statement()
    return macro


# Liberty: a small parser of groups and attributes
def liberty_groups(text):
    pieces = re.findall(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[^\s(){}:;,"\\]+|[(){}:;,]|\\', text, re.S)
    if sum(len(piece) for piece in pieces) != len(text):
        raise RuntimeError("unparsed Liberty text (an open string or comment)")
    tokens = [t for t in pieces if t.strip() and not t.startswith("/*") and t != "\\\n"]
    position = 0

    def body():
        nonlocal position
        group = {"attributes": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                group["attributes"][name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = body()
                    position += 1
                    child["name"] = name
                    child["arguments"] = arguments
                    group["groups"].append(child)
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise RuntimeError(f"unparsed Liberty text at {name} {tokens[position]}")
        return group

    top = body()
    if position != len(tokens):
        raise RuntimeError("unbalanced braces")
    return top["groups"]


def read_liberty(path, top):
    text = Path(path).read_text()
    libraries = [g for g in liberty_groups(text) if g["name"] == "library"]
    if len(libraries) != 1:
        raise RuntimeError("no single library group")
    library = libraries[0]
    types = {}
    for group in library["groups"]:
        if group["name"] == "type":
            attributes = group["attributes"]
            types[group["arguments"][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    cells = [g for g in library["groups"] if g["name"] == "cell" and g["arguments"] == [top]]
    if len(cells) != 1:
        raise RuntimeError(f"no cell {top}")
    pins = {}
    buses = {}
    supplies = {}

    def arcs_of(group):
        return [(t["attributes"].get("related_pin", ""), t["attributes"].get("timing_type", "combinational"))
                for t in group["groups"] if t["name"] == "timing"]

    def add_pin(group, bus_arcs=(), bus_direction=None):
        name = group["arguments"][0]
        pins[name] = {"direction": group["attributes"].get("direction", bus_direction),
                      "clock": group["attributes"].get("clock") == "true",
                      "arcs": list(bus_arcs) + arcs_of(group)}

    for group in cells[0]["groups"]:
        if group["name"] == "pin":
            add_pin(group)
        elif group["name"] == "pg_pin":
            supplies[group["arguments"][0]] = group["attributes"].get("pg_type")
        elif group["name"] == "bus":
            name = group["arguments"][0]
            bus_type = group["attributes"].get("bus_type")
            if bus_type not in types:
                raise RuntimeError(f"bus {name} has no type")
            direction = group["attributes"].get("direction")
            buses[name] = (direction, *types[bus_type])
            bus_arcs = arcs_of(group)
            for member in group["groups"]:
                if member["name"] == "pin":
                    add_pin(member, bus_arcs, direction)
            msb, lsb = types[bus_type]
            step = -1 if msb > lsb else 1
            for index in range(msb, lsb + step, step):
                pins.setdefault(f"{name}[{index}]", {"direction": direction, "clock": False, "arcs": list(bus_arcs)})
    header = text[:text.find("library")]
    return {"pins": pins, "buses": buses, "supplies": supplies, "header": header}


# DEF: the die polygon and the pins of the routed layout
def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = re.search(r"DIEAREA (.*?);", text, re.S).group(1)
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise RuntimeError("no PINS section")
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) (.*?);\s*$", section.group(1), re.M | re.S):
        body = match.group(2)
        use = re.search(r"\+ USE (\S+)", body)
        direction = re.search(r"\+ DIRECTION (\S+)", body)
        shapes = []
        for chunk in re.split(r"\+ PORT", body):
            layers = re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", chunk)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", chunk)
            if not layers and not place:
                continue
            if not layers or not place:
                raise RuntimeError(f"pin {match.group(1)} has a port without a layer or a place")
            if place.group(3) != "N":
                raise RuntimeError(f"pin {match.group(1)} has orientation {place.group(3)}")
            px, py = int(place.group(1)), int(place.group(2))
            for layer, *corners in layers:
                x0, y0, x1, y1 = (int(value) for value in corners)
                shapes.append((layer, ((px + x0) / units, (py + y0) / units, (px + x1) / units, (py + y1) / units)))
        pins[match.group(1).replace("\\", "")] = {"use": use.group(1) if use else "SIGNAL",
                                                  "direction": direction.group(1) if direction else None,
                                                  "shapes": shapes}
    return die, pins


# Antenna data of cell and macro pins: {master: {pin: (direction, gate area, diffusion area)}}
def read_pin_antenna(paths):
    masters = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        for master, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.M | re.S):
            pins = masters.setdefault(master, {})
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\S+)", pin_body)
                gate = sum(float(v) for v in re.findall(r"ANTENNAGATEAREA ([0-9.eE+-]+)", pin_body))
                diff = sum(float(v) for v in re.findall(r"ANTENNADIFFAREA ([0-9.eE+-]+)", pin_body))
                pins[pin] = (direction.group(1) if direction else None, gate, diff)
    return masters


# Technology LEF: routing and cut layers in order, wire widths, thicknesses and fixed vias in um
def read_tech(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE (\S+) ;", body, re.M)
        width = re.search(r"^\s*WIDTH ([0-9.]+) ;", body, re.M)
        thickness = re.search(r"^\s*THICKNESS ([0-9.]+) ;", body, re.M)
        if kind and kind.group(1) in ("ROUTING", "CUT"):
            layers[name] = {"type": kind.group(1), "width": float(width.group(1)) if width else None,
                            "thickness": float(thickness.group(1)) if thickness else None}
    vias = {}
    for name, body in re.findall(r"^VIA (\S+)(?: DEFAULT)?\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT [^;]+;)+)", body):
            for values in re.findall(r"RECT ([^;]+);", rects):
                x0, y0, x1, y1 = (float(v) for v in values.split())
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        vias[name] = shapes
    return layers, vias


# Routed wires of the nets that reach a port, from the DEF: {port: {"instances": [(cell, pin)],
# "shapes": {layer: [rect in um]}}}
def read_port_nets(path, layers, tech_vias):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = {name: list(shapes) for name, shapes in tech_vias.items()}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for name, body in re.findall(r"^\s*- (\S+) (.*?);\s*$", section.group(1) if section else "", re.M):
        numbers = {key: [int(v) / units for v in values.split()] for key, values in
                   re.findall(r"\+ (CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL) ([-\d ]+)", body)}
        names = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        if "CUTSIZE" not in numbers or not names or re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", body):
            vias[name] = None
            continue
        rows, columns = (int(v * units) for v in numbers.get("ROWCOL", [1 / units, 1 / units]))
        cut_x, cut_y = numbers["CUTSIZE"]
        space_x, space_y = numbers["CUTSPACING"]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        bottom_x, bottom_y, top_x, top_y = numbers["ENCLOSURE"]
        shapes = [(names.group(1), (-width / 2 - bottom_x, -height / 2 - bottom_y, width / 2 + bottom_x, height / 2 + bottom_y)),
                  (names.group(3), (-width / 2 - top_x, -height / 2 - top_y, width / 2 + top_x, height / 2 + top_y))]
        for row in range(rows):
            for column in range(columns):
                x = -width / 2 + column * (cut_x + space_x)
                y = -height / 2 + row * (cut_y + space_y)
                shapes.append((names.group(2), (x, y, x + cut_x, y + cut_y)))
        vias[name] = shapes
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise RuntimeError("no COMPONENTS section")
    components = {name.replace("\\", ""): master for name, master in
                  re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M)}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise RuntimeError("no NETS section")
    nets = {}
    for match in re.finditer(r"^\s*- (\S+) (.*?);\s*$", section.group(1), re.M | re.S):
        body = match.group(2)
        ports = re.findall(r"\( PIN (\S+) \)", body)
        if not ports:
            continue
        connections = [(components[instance.replace("\\", "")], pin)
                       for instance, pin in re.findall(r"\( (?!PIN )(\S+) (\S+) \)", body.split("+")[0])]
        shapes = {}
        route = body.split("+ ROUTED", 1)
        if len(route) == 2:
            route = re.split(r"\s\+ (?!ROUTED)", route[1])[0]
            for piece in re.split(r"\bNEW\b", route):
                tokens = re.findall(r"\([^)]*\)|RECT \([^)]*\)|\S+", piece)
                layer = tokens[0]
                if layer not in layers or layers[layer]["type"] != "ROUTING":
                    raise RuntimeError(f"net {match.group(1)}: route on {layer}")
                half = layers[layer]["width"] / 2
                point = None
                for token in tokens[1:]:
                    if token.startswith("RECT"):
                        dx0, dy0, dx1, dy1 = (int(v) / units for v in token[4:].strip(" ()").split())
                        shapes.setdefault(layer, []).append((point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
                    elif token.startswith("("):
                        values = token.strip("()").split()
                        x = point[0] if values[0] == "*" else int(values[0]) / units
                        y = point[1] if values[1] == "*" else int(values[1]) / units
                        extension = int(values[2]) / units if len(values) > 2 else half
                        if point is not None:
                            (x0, y0, e0), (x1, y1, e1) = sorted([point, (x, y, extension)])
                            if x0 == x1:
                                shapes.setdefault(layer, []).append((x0 - half, y0 - e0, x0 + half, y1 + e1))
                            elif y0 == y1:
                                shapes.setdefault(layer, []).append((x0 - e0, y0 - half, x1 + e1, y0 + half))
                            else:
                                raise RuntimeError(f"net {match.group(1)}: diagonal wire on {layer}")
                        point = (x, y, extension)
                    else:
                        if vias.get(token) is None:
                            raise RuntimeError(f"net {match.group(1)}: unknown via {token}")
                        for via_layer, (x0, y0, x1, y1) in vias[token]:
                            shapes.setdefault(via_layer, []).append((point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
                        others = [via_layer for via_layer, _ in vias[token]
                                  if via_layer != layer and layers.get(via_layer, {}).get("type") == "ROUTING"]
                        layer = others[0] if others else layer
                        half = layers[layer]["width"] / 2
        for port in ports:
            nets[port.replace("\\", "")] = {"instances": connections, "shapes": shapes}
    return nets


# Area and perimeter of a union of rectangles, slab by slab across x
def union_area_perimeter(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    perimeter = 0.0
    previous = []
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        spans = sorted((y0, y1) for x0, y0, x1, y1 in rects if x0 < middle < x1)
        merged = []
        for low, high in spans:
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        area += (right - left) * sum(high - low for low, high in merged)
        perimeter += (right - left) * 2 * len(merged)
        perimeter += covered_difference(previous, merged)
        previous = merged
    perimeter += covered_difference(previous, [])
    return area, perimeter


def covered_difference(first, second):
    """Length covered by exactly one of two sorted lists of disjoint intervals."""
    points = sorted({p for low, high in first + second for p in (low, high)})
    length = 0.0
    for low, high in zip(points, points[1:]):
        middle = (low + high) / 2
        in_first = any(a < middle < b for a, b in first)
        in_second = any(a < middle < b for a, b in second)
        if in_first != in_second:
            length += high - low
    return length


# Pin order table: port, direction, side, layer, x, y
def read_pin_table(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            raise RuntimeError(f"line {number} has {len(fields)} fields: {line}")
        rows.append({"name": fields[0], "direction": fields[1], "side": fields[2], "layer": fields[3],
                     "x": float(fields[4]), "y": float(fields[5])})
    return rows


# Header order of the front end: (edge, bits) in the written order
def read_header_order(path):
    order = []
    edge = None
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        if line.startswith("edge"):
            edge = line.split()[1]
            continue
        bus = re.match(r"^(\S+)\[(\d+):(\d+)\]$", line)
        if bus:
            step = -1 if int(bus.group(2)) > int(bus.group(3)) else 1
            order += [(edge, f"{bus.group(1)}[{i}]") for i in range(int(bus.group(2)), int(bus.group(3)) + step, step)]
        else:
            order.append((edge, line))
    return order


# Clock of each port from the port table of the interface specification
def read_spec_clocks(path):
    text = Path(path).read_text()
    section = re.search(r"^Ports\n-+\n(.*?)^\S[^\n]*\n-+\n", text, re.M | re.S)
    if not section:
        raise RuntimeError("no Ports section")
    clocks = {}
    for row in re.split(r"^\s*\* - ", section.group(1), flags=re.M)[1:]:
        cells = [cell.strip() for cell in re.split(r"^\s*- ", row, flags=re.M)]
        if len(cells) < 3:
            continue
        for name in re.findall(r"``([^`]+)``", cells[0]):
            clocks[base_name(name)] = cells[2]
    return clocks


# Port budgets of a mode in the specification's limits and the sign-off configuration:
# [(pattern, has input budget, has output budget)]
def read_budgets(paths, mode):
    budgets = []
    for path in paths:
        limits = tomllib.loads(Path(path).read_text())
        for entry in limits.get("timing", {}).get("port", []):
            if mode in entry.get("modes", [mode]) and ("input_ns" in entry or "output_ns" in entry):
                budgets.append((entry["name"], "input_ns" in entry, "output_ns" in entry))
    return budgets


# Clock of a port bit. The specification gives the scan ports the shift clocks: chain 0 runs on
# apb_clk, chains 1 to 7 on core_clk.
def port_clock(bit, spec_clocks):
    if base_name(bit) in ("scan_in", "scan_out"):
        return "apb_clk" if bit.endswith("[0]") else "core_clk"
    return spec_clocks.get(base_name(bit))


# Inputs that the sign-off configuration declares unread, each with its reason there
def read_unread(path):
    configuration = tomllib.loads(Path(path).read_text())
    return {name for entry in configuration.get("allow", []) if entry.get("what") == "unread_input"
            for name in entry.get("names", [])}


# SPEF: the design name and the ports with their directions
def read_spef(path):
    design = None
    names = {}
    ports = {}
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                break
            stripped = line.strip()
            if stripped.startswith("*DESIGN "):
                design = stripped.split(None, 1)[1].strip('"')
            elif stripped in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = stripped
            elif stripped.startswith("*") and section == "*NAME_MAP" and " " in stripped:
                key, value = stripped.split(None, 1)
                names[key] = value.replace("\\", "")
            elif stripped.startswith("*") and section == "*PORTS":
                fields = stripped.split()
                ports[names.get(fields[0], fields[0])] = fields[1]
            elif stripped and section == "*PORTS" and not stripped.startswith("*"):
                fields = stripped.split()
                ports[fields[0].replace("\\", "")] = fields[1]
    if design is None:
        raise RuntimeError("no *DESIGN line")
    return design, ports


# Tool read-backs: every line that a tool prints as a warning or an error, less those that are expected
def tool_problems(output, expected=()):
    problems = []
    for line in output.splitlines():
        if re.search(r"warning|error", line, re.I) and not any(re.search(pattern, line) for pattern in expected):
            problems.append(line.strip())
    return problems


def run_tool(command, script, path):
    path.write_text(script)
    return subprocess.Popen([*command, str(path)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def finish(process, timeout=900):
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        return None, "timed out"
    return process.returncode, output


# Geometry of rectilinear shapes
def inside(x, y, polygon):
    """Point in a rectilinear polygon, by crossings of its vertical edges."""
    crossings = 0
    count = len(polygon)
    for i in range(count):
        (x0, y0), (x1, y1) = polygon[i], polygon[(i + 1) % count]
        if x0 == x1 and x0 > x and min(y0, y1) < y < max(y0, y1):
            crossings += 1
    return crossings % 2 == 1


def rect_inside(rect, polygon):
    x0, y0, x1, y1 = rect
    xs = sorted({x0, x1, *(x for x, _ in polygon if x0 < x < x1)})
    ys = sorted({y0, y1, *(y for _, y in polygon if y0 < y < y1)})
    return all(inside((xa + xb) / 2, (ya + yb) / 2, polygon)
               for xa, xb in zip(xs, xs[1:]) for ya, yb in zip(ys, ys[1:]))


def shape_polygon(shape):
    kind, value = shape
    if kind == "rect":
        x0, y0, x1, y1 = value
        return [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return value


def mismatched_area(shapes, polygon):
    """Area where the union of the shapes and the polygon differ."""
    polygons = [shape_polygon(s) for s in shapes]
    xs = sorted({x for p in polygons + [polygon] for x, _ in p})
    ys = sorted({y for p in polygons + [polygon] for _, y in p})
    area = 0.0
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            x, y = (xa + xb) / 2, (ya + yb) / 2
            if inside(x, y, polygon) != any(inside(x, y, p) for p in polygons):
                area += (xb - xa) * (yb - ya)
    return area


def uncovered(rects, polygon):
    """Rectangles of the polygon that no rectangle covers, slab by slab across x."""
    xs = sorted({x for x, _ in polygon} | {r[0] for r in rects} | {r[2] for r in rects})
    gaps = []
    for xa, xb in zip(xs, xs[1:]):
        middle = (xa + xb) / 2
        covering = sorted((r[1], r[3]) for r in rects if r[0] < middle < r[2])
        edges = sorted(y0 for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1])
                       if y0 == y1 and min(x0, x1) < middle < max(x0, x1))
        for low, high in zip(edges[0::2], edges[1::2]):
            position = low
            for y0, y1 in covering:
                if y1 <= position or y0 >= high:
                    continue
                if y0 > position:
                    gaps.append((xa, position, xb, min(y0, high)))
                position = max(position, y1)
            if position < high:
                gaps.append((xa, position, xb, high))
    return gaps


def contains(outer, inner, margin=0.0):
    return (outer[0] - margin <= inner[0] + TOLERANCE and outer[1] - margin <= inner[1] + TOLERANCE and
            inner[2] <= outer[2] + margin + TOLERANCE and inner[3] <= outer[3] + margin + TOLERANCE)


def edge_side(rect, polygon):
    """Name of the outline edge that a pin rectangle touches, and the edge's index."""
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    count = len(polygon)
    for i in range(count):
        (x0, y0), (x1, y1) = polygon[i], polygon[(i + 1) % count]
        if x0 == x1 and x0 in (rect[0], rect[2]) and min(y0, y1) <= rect[1] and rect[3] <= max(y0, y1):
            return ("left" if x0 == min(xs) else "right" if x0 == max(xs) else "notch_vertical"), i
        if y0 == y1 and y0 in (rect[1], rect[3]) and min(x0, x1) <= rect[0] and rect[2] <= max(x0, x1):
            return ("bottom" if y0 == min(ys) else "top" if y0 == max(ys) else "notch_horizontal"), i
    return None, None


def clockwise(polygon):
    """The polygon walked clockwise from its lowest, then leftmost, corner."""
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]))
    if area > 0:
        polygon = polygon[::-1]
    first = polygon.index(min(polygon, key=lambda p: (p[1], p[0])))
    return polygon[first:] + polygon[:first]


def wanted_side(name):
    for side, prefixes in SIDES.items():
        if any(name.startswith(prefix) for prefix in prefixes):
            return side
    return None


def compare_ports(report, label, reference, other):
    """Ports of a view against the RTL's, bit by bit."""
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    wrong = sorted(b for b in set(reference) & set(other) if reference[b] != other[b])
    report.check(not missing, f"{label}: every RTL port bit present ({len(missing)} missing{': ' + ', '.join(missing[:6]) if missing else ''})")
    report.check(not extra, f"{label}: no port bit beyond the RTL's ({len(extra)} extra{': ' + ', '.join(extra[:6]) if extra else ''})")
    report.check(not wrong, f"{label}: directions agree ({len(wrong)} differ{': ' + ', '.join(f'{b} {other[b]}' for b in wrong[:6]) if wrong else ''})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--header-order", type=Path, required=True)
    parser.add_argument("--spec", type=Path, default=Path("doc/interface.rst"))
    parser.add_argument("--limits", type=Path, default=Path("signoff/trigger_engine.limits.toml"))
    parser.add_argument("--config", type=Path, default=Path("signoff/trigger_engine.toml"))
    args = parser.parse_args()
    report = Report()
    top = json.loads(args.design.read_text())["top"]
    views = args.views

    def load(label, reader, *reader_args):
        print(f"check_views: reading {label}", flush=True)
        try:
            return reader(*reader_args)
        except Exception as error:  # an unreadable view fails the check
            report.check(False, f"{label} is readable ({type(error).__name__}: {error})")
            return None

    rtl = load("RTL top", read_rtl, args.design, args.kit)
    netlist = load("netlist", read_netlist, views / f"{top}.v", top)
    lef = load("LEF abstract", read_lef, views / f"{top}.lef", top)
    models = {(mode, corner): load(f"Liberty model {mode} {corner}", read_liberty, views / f"{top}_{mode}_{corner}.lib", top)
              for mode, corner in MODELS}
    table = load("pin order", read_pin_table, views / f"{top}_pins.txt")
    layout = load("routed layout", read_def, args.def_file)
    header_order = load("header order", read_header_order, args.header_order)
    spec_clocks = load("interface specification", read_spec_clocks, args.spec)
    budgets = {mode: load(f"port budgets {mode}", read_budgets, [args.limits, args.config], mode) for mode in MODES}
    tech = load("technology LEF", read_tech, args.kit / "tech.lef")
    pin_antenna = load("cell and SRAM antenna data", read_pin_antenna,
                       [args.kit / "cells.lef", *sorted((args.kit / "sram").glob("*.lef"))])
    port_nets = load("routed port nets", read_port_nets, args.def_file, *tech) if tech else None
    declared_unread = load("unread inputs", read_unread, args.config)
    spefs = {corner: load(f"SPEF {corner}", read_spef, views / f"{top}_{corner}.spef") for corner in SPEF_CORNERS}
    sdcs = {mode: load(f"SDC {mode}", Path.read_text, views / f"{top}_{mode}.sdc") for mode in MODES}

    # Ports, directions and widths
    rtl_bits = {}
    if rtl:
        rtl_top, rtl_ports = rtl
        rtl_bits = bits_of(rtl_ports)
        print(f"check_views: ports against the RTL top ({len(rtl_ports)} ports, {len(rtl_bits)} bits)", flush=True)
        direction = {"input": "input", "output": "output", "inout": "inout", "INPUT": "input", "OUTPUT": "output",
                     "INOUT": "inout", "I": "input", "O": "output", "B": "inout"}
        if netlist:
            ports, _, _ = netlist
            widths = sorted(n for n in rtl_ports if n in ports and rtl_ports[n][1:] != ports[n][1:])
            compare_ports(report, "netlist", rtl_bits, {b: direction[d] for b, d in bits_of(ports).items()})
            report.check(not widths, f"netlist: bus ranges agree ({', '.join(widths) if widths else 'all'})")
        if lef:
            signals = {n: p for n, p in lef["pins"].items() if p["use"] not in ("POWER", "GROUND")}
            compare_ports(report, "LEF", rtl_bits, {n: direction.get(p["direction"], p["direction"]) for n, p in signals.items()})
        for (mode, corner), liberty in models.items():
            if not liberty:
                continue
            label = f"Liberty {mode} {corner}"
            compare_ports(report, label, rtl_bits, {n: p["direction"] for n, p in liberty["pins"].items()})
            ranges = {n: (d, a, b) for n, (d, a, b) in liberty["buses"].items()}
            widths = sorted(n for n, (d, msb, lsb) in rtl_ports.items()
                            if msb is not None and (n not in ranges or ranges[n][1:] != (msb, lsb)))
            report.check(not widths, f"{label}: bus ranges agree ({', '.join(widths) if widths else 'all'})")
            clocks = sorted(n for n, p in liberty["pins"].items() if p["clock"])
            report.check(clocks == sorted({c for c in (spec_clocks or {}).values() if c in rtl_bits}),
                         f"{label}: clock pins {', '.join(clocks)}")
        if table:
            compare_ports(report, "pin order", rtl_bits, {r["name"]: r["direction"] for r in table})
        for corner, spef in spefs.items():
            if spef:
                design, ports = spef
                report.check(design == top, f"SPEF {corner}: design {design}")
                compare_ports(report, f"SPEF {corner}", rtl_bits, {n: direction[d] for n, d in ports.items()})

    # Outline, obstructions and pins of the abstract against the routed layout
    if lef and layout:
        die, layout_pins = layout
        print(f"check_views: abstract against the routed layout ({len(die)} corners)", flush=True)
        outline = clockwise(die)
        xs = [x for x, _ in outline]
        ys = [y for _, y in outline]
        width, height = max(xs) - min(xs), max(ys) - min(ys)
        size = lef["size"]
        report.check(size is not None and abs(size[0] - width) < TOLERANCE and abs(size[1] - height) < TOLERANCE,
                     f"LEF SIZE {size[0] if size else '-'} by {size[1] if size else '-'} is the bounding box {width:.3f} by {height:.3f}")
        report.check(len(outline) > 4, f"the layout's die is rectilinear with {len(outline)} corners")
        report.check(bool(lef["overlap"]), f"LEF has an OVERLAP obstruction ({len(lef['overlap'])} shapes)")
        if lef["overlap"]:
            area = mismatched_area(lef["overlap"], outline)
            report.check(area < TOLERANCE, f"OVERLAP shape equals the die outline (differs over {area:.3f} um2)")

        layers = sorted(lef["obs"])
        outside = [(layer, rect) for layer in layers for rect in lef["obs"][layer] if not rect_inside(rect, outline)]
        count = sum(len(rects) for rects in lef["obs"].values())
        report.check(not outside, f"{count} routing obstructions on {', '.join(layers)} all inside the outline, none in the notch"
                     + (f" ({len(outside)} outside, first {outside[0]})" if outside else ""))

        signal_pins = {n: p for n, p in lef["pins"].items() if p["use"] not in ("POWER", "GROUND")}
        for layer in SIGNAL_LAYERS:
            pins_here = [rect for p in signal_pins.values() for lay, (kind, rect) in p["shapes"] if lay == layer]
            gaps = uncovered(lef["obs"].get(layer, []), outline)
            loose = [g for g in gaps if not any(contains(pin, g, PIN_CLEARANCE) for pin in pins_here)]
            report.check(not loose, f"{layer} obstructed over the outline except at its {len(pins_here)} pins"
                         + (f" ({len(loose)} open areas, first {loose[0]})" if loose else ""))

        # Signal pins on their edges, equal to the layout's
        bad_shape, off_edge, wrong_side, not_layout = [], [], [], []
        sides = {}
        for name, pin in sorted(signal_pins.items()):
            if len(pin["shapes"]) != 1 or pin["shapes"][0][1][0] != "rect" or pin["shapes"][0][0] not in SIGNAL_LAYERS:
                bad_shape.append(name)
                continue
            layer, (_, rect) = pin["shapes"][0]
            side, edge = edge_side(rect, outline)
            sides[name] = (side, edge, layer, rect)
            if side is None or not rect_inside(rect, outline):
                off_edge.append(name)
                continue
            wanted = wanted_side(name)
            if wanted is None or not side.startswith(wanted):
                wrong_side.append(f"{name} on {side}")
            placed = layout_pins.get(name)
            if not placed or len(placed["shapes"]) != 1 or placed["shapes"][0][0] != layer or \
                    any(abs(a - b) > TOLERANCE for a, b in zip(placed["shapes"][0][1], rect)):
                not_layout.append(name)
        report.check(not bad_shape, f"every signal pin is one rectangle on met1 to met4 ({len(bad_shape)} not{': ' + ', '.join(bad_shape[:6]) if bad_shape else ''})")
        report.check(not off_edge, f"every signal pin lies inside the outline on one of its edges ({len(off_edge)} not{': ' + ', '.join(off_edge[:6]) if off_edge else ''})")
        report.check(not wrong_side, f"pins on their sides: headers and core clock on the notch, triggers and FIFO at the bottom, APB and scan on the left ({len(wrong_side)} not{': ' + ', '.join(wrong_side[:6]) if wrong_side else ''})")
        report.check(not not_layout, f"every signal pin equals the layout's pin ({len(not_layout)} differ{': ' + ', '.join(not_layout[:6]) if not_layout else ''})")
        layout_signals = {n for n, p in layout_pins.items() if p["use"] not in ("POWER", "GROUND")}
        report.check(layout_signals == set(signal_pins), f"the LEF has exactly the layout's {len(layout_signals)} signal pins")

        # Supply pins: the layout's met5 straps
        layout_supplies = {n: p for n, p in layout_pins.items() if p["use"] in ("POWER", "GROUND")}
        lef_supplies = {n: p for n, p in lef["pins"].items() if p["use"] in ("POWER", "GROUND")}
        report.check(set(lef_supplies) == set(layout_supplies) and len(lef_supplies) == 2,
                     f"supply pins {', '.join(sorted(lef_supplies))} (layout {', '.join(sorted(layout_supplies))})")
        for name, pin in sorted(lef_supplies.items()):
            rects = sorted(rect for layer, (kind, rect) in pin["shapes"] if layer == SUPPLY_LAYER and kind == "rect")
            placed = sorted(rect for layer, rect in layout_supplies.get(name, {"shapes": []})["shapes"])
            report.check(pin["use"] == layout_supplies.get(name, {}).get("use") and len(rects) == len(pin["shapes"]) and
                         rects == placed and rects and all(rect_inside(r, outline) for r in rects),
                         f"{name}: USE {pin['use']}, {len(rects)} {SUPPLY_LAYER} straps inside the outline, equal to the layout's {len(placed)}")

        # Pin order table against the abstract
        if table and header_order:
            print(f"check_views: pin order against the abstract ({len(table)} rows)", flush=True)
            starts = []
            distance = 0.0
            for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
                starts.append(distance)
                distance += abs(x1 - x0) + abs(y1 - y0)
            differ = []
            along = []
            for row in table:
                if row["name"] not in sides:
                    differ.append(row["name"])
                    continue
                side, edge, layer, rect = sides[row["name"]]
                x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
                if row["side"] != side or row["layer"] != layer or abs(row["x"] - x) > TOLERANCE or abs(row["y"] - y) > TOLERANCE:
                    differ.append(row["name"])
                    continue
                ex, ey = outline[edge]
                along.append(starts[edge] + abs(x - ex) + abs(y - ey))
            report.check(not differ, f"every row's side, layer and position equal the LEF pin's ({len(differ)} differ{': ' + ', '.join(differ[:6]) if differ else ''})")
            report.check(along == sorted(along), "rows run clockwise around the outline")
            header_names = [name for _, name in header_order]
            listed = [row["name"] for row in table if row["name"] in set(header_names)]
            report.check(listed == header_names, f"{len(header_names)} header ports in the front end's order ({len(listed)} listed)")
            edges = {"vertical": "notch_vertical", "horizontal": "notch_horizontal"}
            off = [name for edge, name in header_order if sides.get(name, (None,))[0] != edges.get(edge)]
            report.check(not off, f"header ports on the notch edge that the front end's order names ({len(off)} not{': ' + ', '.join(off[:6]) if off else ''})")

    # Antenna figures of the abstract's pins against the routed wires and the cells' antenna data
    if lef and layout and port_nets is not None and pin_antenna and tech:
        layers = tech[0]
        _, layout_pins = layout
        signal_pins = {n: p for n, p in lef["pins"].items() if p["use"] not in ("POWER", "GROUND")}
        print(f"check_views: antenna figures of {len(signal_pins)} pins against the routed layout", flush=True)
        kinds = ["ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
                 "ANTENNAPARTIALCUTAREA"]
        differ = {kind: [] for kind in kinds}
        counted = {kind: 0 for kind in kinds}
        unread_words, no_model, no_gate, no_diff = [], [], [], []
        for name, pin in sorted(signal_pins.items()):
            given = {}
            model_seen = False
            for words in pin["antenna"]:
                if words == ["ANTENNAMODEL", "OXIDE1"]:
                    model_seen = True
                    continue
                if words[0] not in kinds or len(words) not in (2, 4) or (len(words) == 4 and words[2] != "LAYER"):
                    unread_words.append(f"{name}: {' '.join(words)}")
                    continue
                if words[0] == "ANTENNAGATEAREA" and not model_seen:
                    no_model.append(name)
                given[(words[0], words[3] if len(words) == 4 else None)] = float(words[1])

            wanted = {}
            net = port_nets.get(name, {"instances": [], "shapes": {}})
            gate = 0.0
            diff = 0.0
            for master, master_pin in net["instances"]:
                direction, pin_gate, pin_diff = pin_antenna.get(master, {}).get(master_pin, (None, 0.0, 0.0))
                diff += pin_diff
                if direction == "INPUT":
                    gate += pin_gate
            if gate > 0:
                wanted[("ANTENNAGATEAREA", None)] = gate
            if diff > 0:
                wanted[("ANTENNADIFFAREA", None)] = diff
            shapes = {layer: list(rects) for layer, rects in net["shapes"].items()}
            for layer, rect in layout_pins.get(name, {"shapes": []})["shapes"]:
                shapes.setdefault(layer, []).append(rect)
            for layer, rects in shapes.items():
                area, perimeter = union_area_perimeter(rects)
                if layers[layer]["type"] == "CUT":
                    wanted[("ANTENNAPARTIALCUTAREA", layer)] = area
                else:
                    wanted[("ANTENNAPARTIALMETALAREA", layer)] = area
                    wanted[("ANTENNAPARTIALMETALSIDEAREA", layer)] = perimeter * layers[layer]["thickness"]
            for key in set(given) | set(wanted):
                counted[key[0]] += 1
                a, b = given.get(key), wanted.get(key)
                if a is None or b is None or abs(a - b) > ANTENNA_TOLERANCE + 0.001 * abs(b):
                    differ[key[0]].append(f"{name} {key[1] or ''} {a if a is not None else '-'} against {b if b is not None else '-'}")
            if pin["direction"] == "INPUT" and gate > 0 and ("ANTENNAGATEAREA", None) not in given:
                no_gate.append(name)
            if pin["direction"] == "OUTPUT" and ("ANTENNADIFFAREA", None) not in given:
                no_diff.append(name)
        report.check(not unread_words, f"every antenna statement is read ({len(unread_words)} not{': ' + '; '.join(unread_words[:4]) if unread_words else ''})")
        report.check(not no_model, f"ANTENNAMODEL OXIDE1 comes before every ANTENNAGATEAREA ({len(no_model)} not{': ' + ', '.join(no_model[:4]) if no_model else ''})")
        report.check(not no_gate, f"every input that reaches a gate gives ANTENNAGATEAREA ({len(no_gate)} not{': ' + ', '.join(no_gate[:4]) if no_gate else ''})")
        report.check(not no_diff, f"every output gives ANTENNADIFFAREA ({len(no_diff)} not{': ' + ', '.join(no_diff[:4]) if no_diff else ''})")
        for kind in kinds:
            report.check(counted[kind] > 0 and not differ[kind],
                         f"{counted[kind]} {kind} figures equal the layout's ({len(differ[kind])} differ{': ' + '; '.join(differ[kind][:3]) if differ[kind] else ''})")

    # Timing arcs and checks of every model on every port that has a budget in its mode
    for (mode, corner), liberty in models.items():
        if not (liberty and rtl_bits and budgets.get(mode) and spec_clocks):
            continue
        label = f"Liberty {mode} {corner}"
        print(f"check_views: timing arcs of the {mode} model at {corner} against the {mode} port budgets", flush=True)
        unread = set()
        if netlist:
            ports, used, _ = netlist
            unread = {b for b, d in bits_of(ports).items() if d == "input" and b not in used}
        counts = {}
        missing, wrong_clock, no_clock = [], [], []
        for bit, direction in sorted(rtl_bits.items()):
            needs_input = any(fnmatch.fnmatchcase(bit, pattern) and has_input for pattern, has_input, _ in budgets[mode])
            needs_output = any(fnmatch.fnmatchcase(bit, pattern) and has_output for pattern, _, has_output in budgets[mode])
            if not ((needs_input and direction == "input") or (needs_output and direction == "output")):
                continue
            clock = port_clock(bit, spec_clocks)
            if clock not in rtl_bits:
                no_clock.append(bit)
                continue
            arcs = liberty["pins"].get(bit, {"arcs": []})["arcs"]
            kinds = CHECK_ARCS if direction == "input" else OUTPUT_ARCS
            found = {kind for related, kind in arcs if kind in kinds and related == clock}
            others = {f"{kind} to {related}" for related, kind in arcs if kind in kinds and related != clock}
            if others:
                wrong_clock.append(f"{bit} ({', '.join(sorted(others))})")
            if direction == "input":
                complete = any(k.startswith("setup") for k in found) and any(k.startswith("hold") for k in found)
            else:
                complete = bool(found)
            if complete:
                key = f"{'setup and hold' if direction == 'input' else 'clock to output'} against {clock}"
                counts[key] = counts.get(key, 0) + 1
            elif direction == "input" and not arcs and bit in unread and bit in (declared_unread or set()):
                continue
            else:
                missing.append(bit)
        for key, count in sorted(counts.items()):
            report.note(f"{label}: {count} port bits with {key}")
        report.check(not no_clock, f"{label}: every budgeted port has a clock in the specification ({len(no_clock)} not{': ' + ', '.join(no_clock[:6]) if no_clock else ''})")
        report.check(not missing, f"{label}: every budgeted port has its arcs against its clock ({len(missing)} without{': ' + ', '.join(missing[:8]) if missing else ''})")
        report.check(not wrong_clock, f"{label}: no budgeted port has an arc against another clock ({len(wrong_clock)}{': ' + ', '.join(wrong_clock[:4]) if wrong_clock else ''})")
        report.check(sum(counts.values()) > 0, f"{label}: {sum(counts.values())} budgeted port bits with arcs")
        if lef:
            supplies = {n: p["use"] for n, p in lef["pins"].items() if p["use"] in ("POWER", "GROUND")}
            types = {"POWER": "primary_power", "GROUND": "primary_ground"}
            report.check(liberty["supplies"] == {n: types[u] for n, u in supplies.items()},
                         f"{label}: supply pins {liberty['supplies']} match the LEF's")
    if declared_unread:
        report.note(f"unread inputs without arcs, which the netlist connects to nothing: {len(declared_unread)} declared")

    # Read the views back in the tools that integration uses
    print("check_views: reading the views back in OpenROAD and OpenSTA", flush=True)
    physical_only = [r"Warning 198: .*module sky130_fd_sc_hd__(fill|tapvpwrvgnd)_\d+ not found"]
    with tempfile.TemporaryDirectory(prefix="check_views_") as folder:
        tech = Path(folder) / "tech_overlap.lef"
        processes = {}
        try:
            tech.write_text((args.kit / "tech.lef").read_text().replace(
                "END LIBRARY", "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\nEND LIBRARY"))
            processes["LEF"] = run_tool(["openroad", "-no_init", "-no_splash", "-exit"], f"""
read_lef {tech}
read_lef {(views / f"{top}.lef").resolve()}
set master [[ord::get_db] findMaster {top}]
set counts {{}}
foreach box [$master getObstructions] {{ dict incr counts [[$box getTechLayer] getName] }}
puts "readback pins [llength [$master getMTerms]] obstructions $counts"
""", Path(folder) / "lef.tcl")
            processes["LEF antenna"] = run_tool(["openroad", "-python", "-no_init", "-no_splash", "-exit"], f"""
import odb
db = odb.dbDatabase.create()
odb.read_lef(db, "{tech}")
odb.read_lef(db, "{(views / f"{top}.lef").resolve()}")
gates = 0
diffusions = 0
for mterm in db.findMaster("{top}").getMTerms():
    diffusions += len(mterm.getDiffArea())
    if mterm.hasDefaultAntennaModel():
        gates += len(mterm.getDefaultAntennaModel().getGateArea())
print(f"readback gate {{gates}} diff {{diffusions}}")
""", Path(folder) / "lef_antenna.py")
            for mode, corner in MODELS:
                processes[f"Liberty {mode} {corner}"] = run_tool(["sta", "-no_init", "-no_splash", "-exit"], f"""
read_liberty {(views / f"{top}_{mode}_{corner}.lib").resolve()}
puts "readback cells [llength [get_lib_cells */{top}]] pins [llength [get_lib_pins */{top}/*]]"
""", Path(folder) / f"liberty_{mode}_{corner}.tcl")
            libraries = [args.kit / f"approved_{SDC_CORNER}.lib", *sorted((args.kit / "sram").glob(f"*_{SDC_CORNER}.lib"))]
            for mode in MODES:
                processes[f"SDC {mode}"] = run_tool(["sta", "-no_init", "-no_splash", "-exit"], "".join(
                    f"read_liberty {lib.resolve()}\n" for lib in libraries) + f"""
read_verilog {(views / f"{top}.v").resolve()}
link_design {top}
read_spef {(views / f"{top}_{SDC_CORNER}.spef").resolve()}
read_sdc {(views / f"{top}_{mode}.sdc").resolve()}
puts "readback clocks [llength [all_clocks]]"
""", Path(folder) / f"sdc_{mode}.tcl")
        except OSError as error:
            report.check(False, f"tools start ({error})")
        for label, process in processes.items():
            code, output = finish(process)
            problems = tool_problems(output or "", physical_only) if code is not None else [output]
            summary = re.search(r"readback (.*)", output or "")
            report.check(code == 0 and not problems and summary is not None,
                         f"{label} reads back cleanly ({summary.group(1) if summary else 'no summary'}"
                         f"{'; ' + '; '.join(problems[:3]) if problems else ''})")
            if label == "LEF antenna" and summary and lef:
                read = dict(zip(*[iter(summary.group(1).split())] * 2))
                given = {"gate": sum(w[0] == "ANTENNAGATEAREA" for p in lef["pins"].values() for w in p["antenna"]),
                         "diff": sum(w[0] == "ANTENNADIFFAREA" for p in lef["pins"].values() for w in p["antenna"])}
                report.check(read == {k: str(v) for k, v in given.items()},
                             f"OpenROAD reads every pin's gate and diffusion area (read {read}, given {given})")
            if label == "LEF" and summary and lef:
                counts = dict(zip(*[iter(summary.group(1).split()[3:])] * 2))
                wanted = {layer: str(len(rects)) for layer, rects in lef["obs"].items()}
                report.check({k: v for k, v in counts.items() if k != "OVERLAP"} == wanted and "OVERLAP" in counts,
                             f"OpenROAD reads the OVERLAP shape and every routing obstruction ({counts})")

    # Headers name the generator, and the timing model says what is estimated
    print("check_views: headers and stand-alone constraints", flush=True)
    for label, path in [("LEF", views / f"{top}.lef"), ("pin order", views / f"{top}_pins.txt"),
                        *[(f"Liberty {m} {c}", views / f"{top}_{m}_{c}.lib") for m, c in MODELS]]:
        head = path.read_text()[:600] if path.is_file() else ""
        report.check("Generated by flow/scripts/" in head, f"{label} names its generator in its first lines")
    layout_commit = re.search(r"layout of commit (\S+?)[,.]?\s", (views / f"{top}.lef").read_text()[:600]) \
        if (views / f"{top}.lef").is_file() else None
    for (mode, corner), liberty in models.items():
        if not liberty:
            continue
        header = liberty["header"]
        names_commit = layout_commit is not None and layout_commit.group(1) in header
        report.check(f"corner {corner}, mode {mode}" in header and names_commit,
                     f"Liberty {mode} {corner}: header names its corner, mode and the LEF's layout commit")
        report.check("typical-only" in header and "estimates" in header,
                     f"Liberty {mode} {corner}: header marks the arcs through the SRAMs as estimates")

    # Constraints stand alone and name only what the netlist holds
    instances = netlist[2] if netlist else set()
    for mode, text in sdcs.items():
        if text is None:
            continue
        loose = [word for word in ("source ", "at_mean_arrival", "$::env", "/opt/signoff") if word in text]
        report.check(not loose, f"SDC {mode} stands alone{' (holds ' + ', '.join(loose) + ')' if loose else ''}")
        ports = {name for group in re.findall(r"get_ports \{([^}]*)\}", text) for name in group.split()}
        unknown = sorted(ports - set(rtl_bits) - set(rtl[1] if rtl else {}))
        report.check(bool(rtl_bits) and not unknown, f"SDC {mode}: {len(ports)} ports named, all of the RTL ({len(unknown)} unknown{': ' + ', '.join(unknown[:4]) if unknown else ''})")
        pins = {name for group in re.findall(r"get_pins \{([^}]*)\}", text) for name in group.split()}
        strangers = sorted(p for p in pins if p.rsplit("/", 1)[0] not in instances)
        report.check(bool(instances) and not strangers, f"SDC {mode}: {len(pins)} pins named, all on instances of the netlist ({len(strangers)} not{': ' + ', '.join(strangers[:4]) if strangers else ''})")
        clocks = re.findall(r"create_clock -name (\S+)", text)
        report.check(sorted(clocks) == ["apb_clk", "core_clk"], f"SDC {mode} creates {', '.join(clocks)}")
    gds = views / f"{top}.gds"
    report.check(gds.is_file() and gds.stat().st_size > 0, f"GDS present ({gds.stat().st_size if gds.is_file() else 0} bytes, content not read)")

    total = report.passed + report.failed
    if report.failed:
        print(f"check_views: FAIL, {report.failed} of {total} checks failed")
        return 1
    print(f"check_views: PASS, {total} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
