# Power and cell area by class

import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

import odb

STAGES = ["9_place", "10_cts", "11_global_route", "12_detail_route", "12_eco", "12_eco_size", "13_finish"]
# Release 1.1 had no sizing stage after the ECO
OPTIONAL_STAGES = {"12_eco_size"}
STAGE_NAMES = {
    "1_synth": "synthesis",
    "9_place": "floorplan to placement",
    "10_cts": "clock tree",
    "11_global_route": "global route",
    "12_detail_route": "detail route",
    "12_eco": "eco",
    "12_eco_size": "eco sizing",
    "13_finish": "finish",
}
PREFIX = "sky130_fd_sc_hd__"
SEQUENTIAL = re.compile(r"^(sdf|df|edf|sedf|dlx|dlr|dlclkp|sdlclkp)")
CLOCK_GATE = re.compile(r"^s?dlclkp")
NOT_CELL_AREA = re.compile(r"^(fill|decap|tap)")
CLOCK_PINS = {"CLK", "clk0", "clk1"}


def progress(message):
    print(f"power_baseline: {message}", flush=True)


def fail(message):
    print(f"power_baseline: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def short(cell):
    return cell[len(PREFIX):] if cell.startswith(PREFIX) else cell


def unit_of(name):
    head = name.split(".", 1)[0]
    if "." not in name or re.fullmatch(r"_\d+_", head):
        return "top"
    return head


def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has an unexpected header {header}")
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[plain(name)] = (cell, float(internal), float(switching), float(leakage), float(total))
    return power


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    with open(path) as script:
        for line in script:
            match = pattern.match(line)
            if match:
                activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return activity


# Clock pin energy of each macro port, split by the state of its select
def read_macro_views(paths):
    views = {}
    for path in paths:
        text = path.read_text()
        cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M).group(1)
        ports = {}
        for match in re.finditer(r"pin\s*\(\s*clk(\d)\s*\)\s*\{", text):
            port = int(match.group(1))
            body = text[match.end():]
            body = body[:re.search(r"\btiming\s*\(|\bpin\s*\(|\bbus\s*\(", body).start()]
            active = []
            idle = []
            for state in re.finditer(r'when\s*:\s*"([^"]*)"(.*?)(?=\bwhen\s*:|$)', body, re.S):
                energies = [float(value) for value in re.findall(r'values\s*\(\s*"([^"]+)"', state.group(2))]
                edge = sum(energies) / len(energies)
                if f"!csb{port}" in state.group(1):
                    active.append(edge)
                else:
                    idle.append(edge)
            if not active or not idle:
                fail(f"{path} gives no clock energy by select state for clk{port}")
            ports[port] = (sum(active) / len(active), sum(idle) / len(idle))
        views[cell] = ports
    return views


def read_names(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    names = {plain(inst.getName()) for inst in db.getChip().getBlock().getInsts()}
    odb.dbDatabase.destroy(db)
    return names


def read_synthesis_names(path):
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\(")
    names = set()
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                names.add(plain(match.group(2)))
    return names


def signal_terms(inst):
    inputs = []
    outputs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        if iterm.isOutputSignal():
            outputs.append(iterm)
        elif iterm.isInputSignal():
            inputs.append(iterm)
    return inputs, outputs


def is_single_stage(master):
    directions = [mterm.getIoType() for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
    return directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1


def table(lines, title, header, rows, formats):
    lines.append("")
    lines.append(title)
    cells = [header] + [[format_value(value, spec) for value, spec in zip(row, formats)] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    for k, row in enumerate(cells):
        lines.append("  ".join(text.ljust(widths[i]) if i == 0 else text.rjust(widths[i]) for i, text in enumerate(row)))
        if k == 0:
            lines.append("  ".join("-" * width for width in widths))


def format_value(value, spec):
    if isinstance(value, str):
        return value
    return format(value, spec)


def main():
    parser = argparse.ArgumentParser(description="Workload power and cell area of a finished layout by class")
    parser.add_argument("build", type=Path, help="build folder holding flow/")
    parser.add_argument("signoff_out", type=Path, help="sign-off output folder holding power/ and activity/")
    parser.add_argument("--limits", type=Path, default=Path("signoff/trigger_engine.limits.toml"))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args(sys.argv[1:])

    # Check every input first
    flow = args.build / "flow"
    read_stages = [stage for stage in STAGES if stage not in OPTIONAL_STAGES or (flow / f"{stage}.odb").is_file()]
    inputs = [flow / "1_synth.v"] + [flow / f"{stage}.odb" for stage in read_stages]
    inputs += [args.signoff_out / "power" / "instances.tsv", args.signoff_out / "activity" / "activity.tcl",
               args.signoff_out / "report.json", args.limits]
    macro_views = sorted((args.signoff_out / "power").glob("macro*.lib"))
    missing = [str(path) for path in inputs if not path.is_file()]
    if not macro_views:
        missing.append(str(args.signoff_out / "power" / "macro*.lib"))
    if missing:
        fail("missing input: " + ", ".join(missing))

    # Read the sign-off results
    progress("reading sign-off power, activity and SRAM views")
    power = read_instances(args.signoff_out / "power" / "instances.tsv")
    activity = read_activity(args.signoff_out / "activity" / "activity.tcl")
    views = read_macro_views(macro_views)
    figures = json.loads((args.signoff_out / "report.json").read_text())["figures"]
    allowance = tomllib.loads(args.limits.read_text()).get("power", {}).get("macro_mw", {})
    if not allowance:
        fail(f"{args.limits} has no [power.macro_mw] table")

    # Name the stage that inserted each instance
    progress("reading instance names of 1_synth.v")
    first_stage = {}
    for name in read_synthesis_names(flow / "1_synth.v"):
        first_stage[name] = "1_synth"
    for stage in read_stages[:-1]:
        progress(f"reading instance names of {stage}.odb")
        for name in read_names(flow / f"{stage}.odb"):
            first_stage.setdefault(name, stage)

    progress("reading 13_finish.odb")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(flow / "13_finish.odb"))
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    instances = list(block.getInsts())
    for inst in instances:
        first_stage.setdefault(plain(inst.getName()), "13_finish")

    def area(inst):
        master = inst.getMaster()
        return master.getWidth() * master.getHeight() / micron / micron

    def power_mw(inst):
        name = plain(inst.getName())
        if name not in power:
            fail(f"{name} is in 13_finish.odb but not in instances.tsv")
        return power[name][4] * 1e3

    if len(power) != len(instances):
        fail(f"instances.tsv has {len(power)} instances, 13_finish.odb {len(instances)}")

    # Trace the clock networks back from every clock pin
    progress("tracing the clock networks")
    clock_cells = set()
    pending = []
    for inst in instances:
        master = inst.getMaster()
        if master.isBlock() or SEQUENTIAL.match(short(master.getName())):
            for iterm in inst.getITerms():
                if iterm.getMTerm().getName() in CLOCK_PINS and iterm.getNet() is not None:
                    pending.append(iterm.getNet())
    seen_nets = set()
    while pending:
        net = pending.pop()
        if net.getId() in seen_nets:
            continue
        seen_nets.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            driver = iterm.getInst()
            cell = short(driver.getMaster().getName())
            if CLOCK_GATE.match(cell) or is_single_stage(driver.getMaster()):
                clock_cells.add(driver.getId())
                for source in driver.getITerms():
                    name = source.getMTerm().getName()
                    if source.getNet() is not None and source.isInputSignal() and (name == "CLK" or not CLOCK_GATE.match(cell)):
                        pending.append(source.getNet())

    # Name the root of each clock buffer: a clock port, or the gate whose output it buffers
    roots = {}

    def clock_root(inst):
        chain = []
        while inst.getId() not in roots:
            chain.append(inst)
            inputs, _ = signal_terms(inst)
            net = inputs[0].getNet()
            drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
            if net.getBTerms() and not drivers:
                root = net.getBTerms()[0].getName()
                break
            driver = drivers[0]
            if CLOCK_GATE.match(short(driver.getMaster().getName())):
                unit = unit_of(plain(driver.getName()))
                root = "gated " + re.sub(r"\[\d+\]$", "[*]", unit)
                break
            if driver.getId() not in clock_cells:
                root = "other"
                break
            inst = driver
        else:
            root = roots[inst.getId()]
        for member in chain:
            roots[member.getId()] = root
        return root

    # Sort every instance into its class
    progress("sorting instances into classes")
    classes = collections.defaultdict(list)
    for inst in instances:
        name = plain(inst.getName())
        master = inst.getMaster()
        cell = short(master.getName())
        stage = first_stage[name]
        if master.isBlock():
            group = ("macro", name)
        elif NOT_CELL_AREA.match(cell):
            group = ("physical", cell)
        elif CLOCK_GATE.match(cell):
            group = ("clock gate", unit_of(name))
        elif inst.getId() in clock_cells:
            group = ("clock tree", clock_root(inst), cell)
        elif cell.startswith("clkinv_8") and name.endswith("_driver"):
            group = ("pin driver", unit_of(name))
        elif SEQUENTIAL.match(cell):
            group = ("flop", unit_of(name))
        elif stage == "1_synth":
            group = ("logic", None)
        else:
            group = ("inserted", stage, cell)
        classes[group].append(inst)

    # Give each synthesis cell the unit that owns most registers in its fanout cone
    progress("walking the combinational fanout of synthesis cells")
    endpoint_units = []
    endpoint_bit = {}
    endpoints = sorted(
        (unit_of(plain(inst.getName())), inst.getId())
        for inst in instances
        if inst.getMaster().isBlock() or SEQUENTIAL.match(short(inst.getMaster().getName()))
    )
    for unit, ident in endpoints:
        endpoint_bit[ident] = len(endpoint_units)
        endpoint_units.append(unit)
    port_bit = len(endpoint_units)
    endpoint_units.append("outputs")
    unit_spans = {}
    for index, unit in enumerate(endpoint_units):
        start, end = unit_spans.get(unit, (index, index))
        unit_spans[unit] = (start, index + 1)

    by_id = {inst.getId(): inst for inst in instances}
    cone = {}

    def fanout(inst):
        _, outputs = signal_terms(inst)
        for iterm in outputs:
            net = iterm.getNet()
            if net.getId() in seen_nets:
                continue
            for sink in net.getITerms():
                if sink.isInputSignal():
                    yield sink.getInst()
            if net.getBTerms():
                yield None

    # Iterative depth-first walk: the logic between registers has no loops
    logic = [inst for group, members in classes.items() if group[0] == "logic" for inst in members]
    for root in logic:
        if root.getId() in cone:
            continue
        stack = [(root, False)]
        while stack:
            inst, expanded = stack.pop()
            ident = inst.getId()
            if ident in cone and not expanded:
                continue
            if not expanded:
                stack.append((inst, True))
                cone[ident] = None
                for sink in fanout(inst):
                    if sink is None or sink.getId() in endpoint_bit:
                        continue
                    if sink.getId() not in cone:
                        stack.append((sink, False))
                continue
            mask = 0
            for sink in fanout(inst):
                if sink is None:
                    mask |= 1 << port_bit
                elif sink.getId() in endpoint_bit:
                    mask |= 1 << endpoint_bit[sink.getId()]
                elif cone.get(sink.getId()) is not None:
                    mask |= cone[sink.getId()]
            cone[ident] = mask

    logic_units = collections.defaultdict(list)
    shared = 0
    for inst in logic:
        mask = cone[inst.getId()] or 0
        counts = {}
        for unit, (start, end) in unit_spans.items():
            reached = ((mask >> start) & ((1 << (end - start)) - 1)).bit_count()
            if reached:
                counts[unit] = reached
        if len(counts) > 1:
            shared += 1
        unit = max(sorted(counts), key=lambda name: counts[name]) if counts else "none"
        logic_units[unit].append(inst)
    del classes[("logic", None)]

    def totals(members):
        return len(members), sum(area(inst) for inst in members), sum(power_mw(inst) for inst in members)

    def parts(members):
        names = [plain(inst.getName()) for inst in members]
        return [sum(power[name][column] for name in names) * 1e3 for column in (1, 2, 3)]

    lines = [f"Power and cell area by class: {args.build} with {args.signoff_out}"]

    # SRAM clock pins by macro and port
    macro_rows = []
    macro_check = []
    for group in sorted(key for key in classes if key[0] == "macro"):
        inst = classes[group][0]
        name = group[1]
        cell = inst.getMaster().getName()
        if cell not in views:
            fail(f"no SRAM view in {args.signoff_out / 'power'} for {cell}")
        estimate = 0.0
        for port, (active_pj, idle_pj) in sorted(views[cell].items()):
            clock = f"{name}.clk{port}"
            select = f"{name}.csb{port}"
            if clock not in activity or select not in activity:
                fail(f"no activity for {clock} or {select}")
            edges = activity[clock][0]
            idle = activity[select][1]
            port_mw = edges * (active_pj * (1 - idle) + idle_pj * idle) * 1e-9
            idle_mw = edges * idle_pj * idle * 1e-9
            estimate += port_mw
            macro_rows.append([name, str(port), (active_pj + idle_pj) / 2, edges / 2e6, port_mw, idle * 100, idle_mw])
        macro_check.append([name, short(cell), estimate, power[name][1] * 1e3, power[name][4] * 1e3])
    port_total = sum(row[4] for row in macro_rows)
    idle_total = sum(row[6] for row in macro_rows)
    macro_rows.append(["total", "", "", "", port_total, "", idle_total])
    table(lines, "SRAM clock pins (energy per edge from the typical SRAM view, two edges a cycle)",
          ["macro", "port", "pJ/edge", "MHz", "mW", "idle %", "idle mW"], macro_rows,
          ["", "", ".2f", ".3f", ".3f", ".1f", ".3f"])
    macro_check.append(["total", "", sum(row[2] for row in macro_check), sum(row[3] for row in macro_check),
                        sum(row[4] for row in macro_check)])
    table(lines, "SRAM clock estimate against instances.tsv",
          ["macro", "cell", "estimate mW", "internal mW", "total mW"], macro_check, ["", "", ".3f", ".3f", ".3f"])

    # Fixed SRAM allowance
    allowance_rows = []
    for cell in sorted({inst.getMaster().getName() for key in classes if key[0] == "macro" for inst in classes[key]}):
        count = sum(1 for key in classes if key[0] == "macro" and classes[key][0].getMaster().getName() == cell)
        if cell not in allowance:
            fail(f"{args.limits} gives no allowance for {cell}")
        allowance_rows.append([cell, count, allowance[cell], count * allowance[cell]])
    allowance_total = sum(row[3] for row in allowance_rows)
    allowance_rows.append(["total", sum(row[1] for row in allowance_rows), "", allowance_total])
    table(lines, "Fixed SRAM allowance", ["cell", "count", "mW each", "mW"], allowance_rows, ["", "d", ".1f", ".1f"])

    # Clock tree, clock gates and SRAM pin drivers
    clock_rows = []
    for group in sorted(key for key in classes if key[0] == "clock tree"):
        clock_rows.append([f"tree from {group[1]}", group[2], *totals(classes[group])])
    for label, kind in (("clock gates", "clock gate"), ("SRAM pin drivers", "pin driver")):
        members = [inst for key in classes if key[0] == kind for inst in classes[key]]
        clock_rows.append([label, "", *totals(members)])
    clock_rows.append(["total", "", sum(row[2] for row in clock_rows), sum(row[3] for row in clock_rows),
                       sum(row[4] for row in clock_rows)])
    stages = {STAGE_NAMES[first_stage[plain(inst.getName())]] for key in classes if key[0] == "clock tree" for inst in classes[key]}
    table(lines, "Clock tree buffers by root and cell, clock gates, SRAM pin drivers",
          ["class", "cell", "count", "area um2", "mW"], clock_rows, ["", "", "d", ".0f", ".3f"])
    lines.append("clock tree buffers inserted by: " + ", ".join(sorted(stages)))

    # Flip-flops and logic by unit
    def unit_order(unit):
        match = re.match(r"(.*)\[(\d+)\]$", unit)
        return (match.group(1), int(match.group(2))) if match else (unit, -1)

    for label, kind in (("Flip-flops by unit", "flop"), ("Clock gates by unit", "clock gate")):
        rows = [[key[1], *totals(classes[key])] for key in sorted((key for key in classes if key[0] == kind),
                                                                 key=lambda key: unit_order(key[1]))]
        conditions = [row for row in rows if row[0].startswith("g_condition[")]
        if conditions:
            rows.append(["g_condition[*]", *(sum(row[i] for row in conditions) for i in (1, 2, 3))])
        rows.append(["total", *(sum(row[i] for row in rows if row[0] != "g_condition[*]") for i in (1, 2, 3))])
        table(lines, label, ["unit", "count", "area um2", "mW"], rows, ["", "d", ".0f", ".3f"])

    rows = [[unit, *totals(logic_units[unit])] for unit in sorted(logic_units, key=unit_order)]
    conditions = [row for row in rows if row[0].startswith("g_condition[")]
    if conditions:
        rows.append(["g_condition[*]", *(sum(row[i] for row in conditions) for i in (1, 2, 3))])
    rows.append(["total", *(sum(row[i] for row in rows if row[0] != "g_condition[*]") for i in (1, 2, 3))])
    table(lines, "Synthesis logic by the unit that owns most registers in its fanout cone",
          ["unit", "count", "area um2", "mW"], rows, ["", "d", ".0f", ".3f"])
    lines.append(f"{shared} of {len(logic)} cells reach registers of more than one unit")

    # Cells inserted after synthesis, off the clock tree
    inserted_rows = []
    stage_rows = []
    for stage in STAGES:
        groups = sorted(key for key in classes if key[0] == "inserted" and key[1] == stage)
        for group in groups:
            inserted_rows.append([STAGE_NAMES[stage], group[2], *totals(classes[group])])
        if groups:
            members = [inst for group in groups for inst in classes[group]]
            stage_rows.append([STAGE_NAMES[stage], *totals(members)])
    stage_rows.append(["total", *(sum(row[i] for row in stage_rows) for i in (1, 2, 3))])
    table(lines, "Cells inserted after synthesis off the clock tree, by stage",
          ["stage", "count", "area um2", "mW"], stage_rows, ["", "d", ".0f", ".3f"])
    table(lines, "Cells inserted after synthesis off the clock tree, by stage and cell",
          ["stage", "cell", "count", "area um2", "mW"], inserted_rows, ["", "", "d", ".0f", ".3f"])

    # Strong buffers and the nets they drive
    strong = collections.Counter()
    strong_power = collections.Counter()
    for inst in instances:
        cell = short(inst.getMaster().getName())
        if cell not in ("buf_6", "buf_8"):
            continue
        _, outputs = signal_terms(inst)
        net = outputs[0].getNet()
        sinks = sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) + len(net.getBTerms())
        wire = net.getWire()
        length = wire.getLength() / micron if wire is not None else 0.0
        fanout_class = "1" if sinks <= 1 else "2-4" if sinks <= 4 else "5-16" if sinks <= 16 else ">16"
        length_class = "<100" if length < 100 else "100-300" if length < 300 else "300-1000" if length < 1000 else ">=1000"
        name = plain(inst.getName())
        source = "synthesis" if first_stage[name] == "1_synth" else re.sub(r"[\d_]+$", "", name.split(".")[-1]) or "other"
        key = (cell, STAGE_NAMES[first_stage[name]], source, fanout_class, length_class)
        strong[key] += 1
        strong_power[key] += power_mw(inst)
    strong_rows = [[*key, count, strong_power[key]] for key, count in sorted(strong.items())]
    table(lines, "buf_6 and buf_8 by the net they drive (fanout, routed length in um)",
          ["cell", "stage", "name", "fanout", "length", "count", "mW"], strong_rows,
          ["", "", "", "", "", "d", ".3f"])
    for cell in ("buf_6", "buf_8"):
        lines.append(f"{cell}: {sum(count for key, count in strong.items() if key[0] == cell)} instances")

    # Summary and the check against the sign-off figures
    physical = [inst for key in classes if key[0] == "physical" for inst in classes[key]]
    macros = [inst for key in classes if key[0] == "macro" for inst in classes[key]]
    clock_tree = [inst for key in classes if key[0] == "clock tree" for inst in classes[key]]
    gates = [inst for key in classes if key[0] == "clock gate" for inst in classes[key]]
    drivers = [inst for key in classes if key[0] == "pin driver" for inst in classes[key]]
    flops = [inst for key in classes if key[0] == "flop" for inst in classes[key]]
    inserted = [inst for key in classes if key[0] == "inserted" for inst in classes[key]]
    groups = [
        ("SRAM macros (typical view)", macros),
        ("clock tree buffers", clock_tree),
        ("clock gates", gates),
        ("SRAM pin drivers", drivers),
        ("flip-flops", flops),
        ("synthesis logic", logic),
        ("inserted after synthesis", inserted),
        ("fill, decap and tap", physical),
    ]
    summary = []
    for label, members in groups:
        count, cell_area, total = totals(members)
        if label.startswith(("SRAM macros", "fill")):
            cell_area = 0.0
        summary.append([label, count, cell_area, *parts(members), total])
    summary.insert(1, ["SRAM allowance", 0, 0.0, 0.0, 0.0, 0.0, allowance_total])
    summary.append(["total", *(sum(row[i] for row in summary) for i in range(1, 7))])
    table(lines, "Summary (macro area is not cell area)",
          ["class", "count", "area um2", "internal mW", "switching mW", "leakage mW", "total mW"], summary,
          ["", "d", ".0f", ".3f", ".3f", ".3f", ".3f"])
    cell_rows = [row for row in summary[2:-1] if not row[0].startswith("fill")]
    cell_area = sum(row[2] for row in cell_rows)
    cell_count = sum(row[1] for row in cell_rows)
    lines.append("")
    lines.append(f"cell area {cell_area:,.1f} um2 in {cell_count} cells, sign-off cell_area_um2 "
                 f"{figures['cell_area_um2']:,.1f} in {figures['placed_cells']:.0f}")
    lines.append(f"macro area {totals(macros)[1]:,.1f} um2, sign-off macro_area_um2 {figures['macro_area_um2']:,.1f}")
    lines.append(f"power {summary[-1][6]:.3f} mW, sign-off power_mw {figures['power_mw']:.3f}")
    area_ok = abs(cell_area - figures["cell_area_um2"]) < 1.0
    power_ok = abs(summary[-1][6] - figures["power_mw"]) < 0.01
    lines.append(f"cell area {'matches' if area_ok else 'DIFFERS'}, power {'matches' if power_ok else 'DIFFERS'}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    progress(f"wrote {args.out}")
    if not (area_ok and power_ok):
        fail("the classes do not add up to the sign-off figures")


main()
