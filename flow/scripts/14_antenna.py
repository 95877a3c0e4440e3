# Antenna figures of the block's pins

import os
import re
import sys

import odb
from openroad import Design, Tech

out_dir = os.environ["OUT_DIR"]
table_path = os.path.join(out_dir, "14_antenna.txt")
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(out_dir, "13_finish.odb"))
block = design.getBlock()
units = block.getDbUnitsPerMicron()


# Area and perimeter of a union of rectangles, on the grid of their edges
def union_figures(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    ys = sorted({y for rect in rects for y in (rect[1], rect[3])})
    column = {x: i for i, x in enumerate(xs)}
    row = {y: j for j, y in enumerate(ys)}
    covered = [[False] * (len(ys) - 1) for _ in range(len(xs) - 1)]
    for x0, y0, x1, y1 in rects:
        for i in range(column[x0], column[x1]):
            for j in range(row[y0], row[y1]):
                covered[i][j] = True

    def filled(i, j):
        return 0 <= i < len(xs) - 1 and 0 <= j < len(ys) - 1 and covered[i][j]

    area = 0
    perimeter = 0
    for i in range(len(xs) - 1):
        width = xs[i + 1] - xs[i]
        for j in range(len(ys) - 1):
            if not covered[i][j]:
                continue
            height = ys[j + 1] - ys[j]
            area += width * height
            perimeter += height * ((not filled(i - 1, j)) + (not filled(i + 1, j)))
            perimeter += width * ((not filled(i, j - 1)) + (not filled(i, j + 1)))
    return area, perimeter


# Collect the shapes of a net's routed wire, vias split into their layers
def wire_shapes(net, shapes):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            placed = shape.getBox()
            if not shape.isVia():
                shapes.setdefault(shape.getTechLayer().getName(), []).append(
                    (placed.xMin(), placed.yMin(), placed.xMax(), placed.yMax()))
                continue
            via = shape.getTechVia() or shape.getVia()
            boxes = via.getBoxes()
            left = min(box.xMin() for box in boxes)
            bottom = min(box.yMin() for box in boxes)
            dx = placed.xMin() - left
            dy = placed.yMin() - bottom
            for box in boxes:
                shapes.setdefault(box.getTechLayer().getName(), []).append(
                    (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy))


# Layer thickness from the technology LEF, which the database's interface cannot return
thicknesses = {}
with open(os.path.join(os.environ["KIT_DIR"], "tech.lef")) as lef:
    for layer_name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", lef.read(), re.M | re.S):
        found = re.search(r"^\s*THICKNESS ([0-9.]+) ;", body, re.M)
        if found:
            thicknesses[layer_name] = float(found.group(1))


# Collect the patches of a net's routed wire. The decoder cannot return a patch's offsets to Python,
# so they are read from the four words of the wire's encoding that follow the RECT opcode.
def wire_patches(net, shapes):
    wire = net.getWire()
    if wire is None:
        return
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            x0, y0, x1, y1 = (wire.getData(index + offset) for offset in range(4))
            shapes.setdefault(layer.getName(), []).append(
                (point[0] + min(x0, x1), point[1] + min(y0, y1), point[0] + max(x0, x1), point[1] + max(y0, y1)))


def square_um(value):
    return value / (units * units)


# Figures of every signal pin: gates and diffusion on its net, then the block's metal and cuts
layers = [layer for layer in design.getTech().getDB().getTech().getLayers()
          if layer.getType() in ("ROUTING", "CUT")]
lines = []
for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    net = bterm.getNet()
    if net is None:
        sys.exit(f"flow: port {name} has no net")

    gate_area = 0.0
    diff_area = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        diff_area += sum(value for value, _ in mterm.getDiffArea())
        if mterm.getIoType() == "INPUT" and mterm.hasDefaultAntennaModel():
            gate_area += sum(value for value, _ in mterm.getDefaultAntennaModel().getGateArea())

    shapes = {}
    wire_shapes(net, shapes)
    wire_patches(net, shapes)
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.setdefault(box.getTechLayer().getName(), []).append(
                (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    statements = []
    for layer in layers:
        rects = shapes.pop(layer.getName(), [])
        if not rects:
            continue
        area, perimeter = union_figures(rects)
        if layer.getType() == "CUT":
            statements.append(f"ANTENNAPARTIALCUTAREA {square_um(area):.4f} LAYER {layer.getName()}")
            continue
        statements.append(f"ANTENNAPARTIALMETALAREA {square_um(area):.4f} LAYER {layer.getName()}")
        if layer.getName() not in thicknesses:
            sys.exit(f"flow: layer {layer.getName()} has no thickness")
        side_area = perimeter / units * thicknesses[layer.getName()]
        statements.append(f"ANTENNAPARTIALMETALSIDEAREA {side_area:.4f} LAYER {layer.getName()}")
    if shapes:
        sys.exit(f"flow: port {name} has shapes on unexpected layers {sorted(shapes)}")
    if diff_area > 0:
        statements.append(f"ANTENNADIFFAREA {diff_area:.4f}")
    if gate_area > 0:
        statements.append("ANTENNAMODEL OXIDE1")
        statements.append(f"ANTENNAGATEAREA {gate_area:.4f}")
    if gate_area == 0 and diff_area == 0:
        print(f"flow: port {name} reaches neither a gate nor a diffusion")
    lines += [f"{name} {statement}" for statement in statements]

with open(table_path, "w") as table:
    table.write("# port, then one LEF antenna statement of its pin\n")
    table.write("\n".join(lines) + "\n")
print(f"flow: wrote {table_path} with {len(lines)} statements")
