#!/usr/bin/env python3
"""Approved cell list for sky130_fd_sc_hd"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
PREFIX = "sky130_fd_sc_hd__"

RULES = [
    ("five_or_more_inputs", "cells with five or more input pins, the clock included"),
    ("mux4", "four-input multiplexers"),
    ("latch", "latches other than the integrated clock gates dlclkp and sdlclkp"),
    ("set_and_reset", "flops with both a set and a reset"),
    ("falling_edge", "flops or gates clocked on the falling edge"),
    ("lpflow", "low-power flow cells"),
    ("drive_12_16", "drive strength 12 or 16 that is no buffer or inverter for the clock tree"),
]
CLOCK_GATES = {"dlclkp", "sdlclkp"}


# Liberty reading

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def parse_group(text):
    """Parse one Liberty group (for example a cell) into nested groups."""
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("/*") and t != "\\\n"]
    position = 0

    def group_at(index):
        kind = tokens[index]
        index += 2
        args = []
        while tokens[index] != ")":
            if tokens[index] != ",":
                args.append(unquote(tokens[index]))
            index += 1
        index += 1
        node = Group(kind, args)
        if tokens[index] != "{":
            return node, index + (tokens[index] == ";")
        index += 1
        while tokens[index] != "}":
            name = tokens[index]
            if tokens[index + 1] == ":":
                value = []
                index += 2
                while tokens[index] not in (";", "}"):
                    value.append(unquote(tokens[index]))
                    index += 1
                node.attrs[name] = " ".join(value)
                if tokens[index] == ";":
                    index += 1
            elif tokens[index + 1] == "(":
                child, index = group_at(index)
                node.groups.append(child)
            else:
                raise ValueError(f"unexpected Liberty token {name!r}")
        return node, index + 1

    node, position = group_at(position)
    return node


def cell_spans(text):
    """Yield (name, start, end) of each cell group of a library."""
    for match in re.finditer(r'^[ \t]*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M):
        depth = 0
        index = match.end() - 1
        for brace in re.finditer(r'"(?:[^"\\]|\\.)*"|[{}]', text[index:]):
            token = brace.group(0)
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
                if depth == 0:
                    end = index + brace.end()
                    yield match.group(1), match.start(), end
                    break


def describe(cell):
    """Facts about a cell that the rules and the instance check use."""
    pins = {}
    for pin in cell.find("pin"):
        for name in pin.args:
            pins[name] = {
                "direction": pin.attrs.get("direction", ""),
                "clock": pin.attrs.get("clock", "") == "true",
                "function": pin.attrs.get("function", ""),
            }
    flops = cell.find("ff")
    latches = cell.find("latch")
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
    functions = [pins[name]["function"].replace(" ", "") for name in outputs]
    kind = "logic"
    if cell.attrs.get("clock_gating_integrated_cell"):
        kind = "clock_gate"
    elif flops:
        kind = "flop"
    elif latches:
        kind = "latch"
    elif len(inputs) == 1 and len(outputs) == 1 and functions[0] in (inputs[0], f"({inputs[0]})"):
        kind = "buffer"
    elif len(inputs) == 1 and len(outputs) == 1 and functions[0] in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'"):
        kind = "inverter"
    elif not outputs and not inputs:
        kind = "physical"
    return {
        "area": float(cell.attrs.get("area", "0")),
        "footprint": cell.attrs.get("cell_footprint", ""),
        "kind": kind,
        "inputs": inputs,
        "outputs": outputs,
        "pins": pins,
        "clocked_on": [flop.attrs.get("clocked_on", "") for flop in flops],
        "enable": [latch.attrs.get("enable", "") for latch in latches],
        "clear": any("clear" in flop.attrs for flop in flops + latches),
        "preset": any("preset" in flop.attrs for flop in flops + latches),
        "gating": cell.attrs.get("clock_gating_integrated_cell", ""),
        "isolation": cell.attrs.get("is_isolation_cell", "") == "true" or cell.attrs.get("is_level_shifter", "") == "true",
        "pg_types": sorted({pg.attrs.get("pg_type", "") for pg in cell.find("pg_pin")}),
    }


def inverted(expression):
    expression = expression.replace(" ", "").strip("()")
    return expression.startswith("!") or expression.endswith("'")


def base_name(name):
    return re.sub(r"_\d+$", "", name.removeprefix(PREFIX))


def drive(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else 0


def judge(name, facts):
    """Return the rules that remove a cell, and whether it is for the clock tree only."""
    hits = []
    if len(facts["inputs"]) >= 5:
        hits.append("five_or_more_inputs")
    if facts["footprint"].endswith("mux4") or base_name(name) == "mux4":
        hits.append("mux4")
    gate_kept = facts["gating"].startswith("latch_posedge") and base_name(name) in CLOCK_GATES
    if facts["enable"] or (facts["gating"] and not gate_kept):
        hits.append("latch")
    if facts["clear"] and facts["preset"]:
        hits.append("set_and_reset")
    if any(inverted(clock) for clock in facts["clocked_on"]) or "negedge" in facts["gating"]:
        hits.append("falling_edge")
    if "lpflow_" in name or facts["isolation"] or set(facts["pg_types"]) - {"", "primary_power", "primary_ground", "nwell", "pwell"}:
        hits.append("lpflow")
    clock_tree = False
    if drive(name) in (12, 16) and not hits:
        if facts["kind"] in ("buffer", "inverter"):
            clock_tree = True
        else:
            hits.append("drive_12_16")
    return hits, clock_tree


def read_library(path):
    text = Path(path).read_text()
    cells = {}
    for name, start, end in cell_spans(text):
        cells[name] = (start, end, describe(parse_group(text[start:end].lstrip())))
    return text, cells


def physical_judge(name):
    """Rules for cells that have a layout but no Liberty view (fill, taps)."""
    if "lpflow_" in name:
        return ["lpflow"], False
    if drive(name) in (12, 16):
        return ["drive_12_16"], False
    return [], False


# Build

def write_liberty(text, cells, approved, clock_tree, path):
    parts = []
    cursor = 0
    for name, (start, end, _) in sorted(cells.items(), key=lambda item: item[1][0]):
        parts.append(text[cursor:start])
        cursor = end
        if name not in approved:
            continue
        body = text[start:end]
        if name in clock_tree:
            # Reserve clock-tree-only drive strengths for CTS
            brace = body.index("{") + 1
            body = body[:brace] + "\n        dont_use : true;" + body[brace:]
        parts.append(body)
    parts.append(text[cursor:])
    Path(path).write_text("".join(parts))


def write_lef(source, approved, path):
    text = Path(source).read_text()
    macros = list(re.finditer(r"^MACRO (\S+)\n.*?^END \1\s*\n", text, re.M | re.S))
    header = text[: macros[0].start()]
    kept = [match.group(0) for match in macros if match.group(1) in approved]

    # Take the gate area off the antenna diode's pin. The kit gives it the diode's own area, so the
    # router's checker counts every diode as a gate, and each one it inserts divides the ratio that it
    # was put in to fix.
    for index, body in enumerate(kept):
        if re.search(r"^  CLASS CORE ANTENNACELL ;", body, re.M):
            kept[index], count = re.subn(r"^\s*ANTENNAGATEAREA [\d.]+ ;\n", "", body, flags=re.M)
            name = body.split()[1]
            print(f"approved_cells: {name}: gate area taken off {count} diode pins")
            if count == 0:
                sys.exit(f"approved_cells: {name} has no gate area to take off")
    Path(path).write_text(header + "\n".join(kept) + "\nEND LIBRARY\n")
    return {match.group(1) for match in macros}


def build(out):
    out.mkdir(parents=True, exist_ok=True)
    decisions = {}
    libraries = {}
    for corner in CORNERS:
        source = KIT / "lib" / f"{PREFIX}{corner}.lib"
        print(f"approved_cells: reading {source}", flush=True)
        text, cells = read_library(source)
        libraries[corner] = (text, cells)
        for name, (_, _, facts) in cells.items():
            verdict = judge(name, facts)
            if decisions.setdefault(name, verdict) != verdict:
                sys.exit(f"approved_cells: {name} is judged differently at {corner}")
    names = set(decisions)
    for corner, (_, cells) in libraries.items():
        if set(cells) != names:
            sys.exit(f"approved_cells: the {corner} library holds another set of cells")

    # Cells with a layout but no timing view
    lef_source = KIT / "lef" / "sky130_fd_sc_hd.lef"
    lef_cells = set(re.findall(r"^MACRO (\S+)", lef_source.read_text(), re.M))
    for name in sorted(lef_cells - names):
        decisions[name] = physical_judge(name)
    missing = names - lef_cells
    if missing:
        sys.exit(f"approved_cells: no layout for {sorted(missing)}")

    approved = {name for name, (hits, _) in decisions.items() if not hits}
    clock_tree = {name for name, (hits, tree) in decisions.items() if tree}

    # Report the rules
    print(f"approved_cells: {len(decisions)} cells in the kit ({len(names)} with Liberty)")
    first = {rule: 0 for rule, _ in RULES}
    for name, (hits, _) in decisions.items():
        if hits:
            first[hits[0]] += 1
    for rule, text in RULES:
        count = sum(rule in hits for hits, _ in decisions.values())
        print(f"  removed {count:4d} ({first[rule]:3d} first) {rule}: {text}")
    print(f"  kept    {len(approved):4d}, of which {len(clock_tree)} for the clock tree only: "
          + " ".join(sorted(n.removeprefix(PREFIX) for n in clock_tree)))

    # Write the views
    for corner, (text, cells) in libraries.items():
        path = out / f"approved_{corner}.lib"
        write_liberty(text, cells, approved, clock_tree, path)
        print(f"approved_cells: wrote {path}")
    write_lef(lef_source, approved, out / "cells.lef")
    tech = (KIT / "techlef" / "sky130_fd_sc_hd__nom.tlef").read_text()
    (out / "tech.lef").write_text(tech)
    (out / "approved_cells.txt").write_text("".join(f"{n}\n" for n in sorted(approved)))
    (out / "clock_tree_cells.txt").write_text("".join(f"{n}\n" for n in sorted(clock_tree)))
    removed = {n: hits for n, (hits, _) in decisions.items() if hits}
    (out / "removed_cells.txt").write_text("".join(f"{n} {','.join(h)}\n" for n, h in sorted(removed.items())))
    facts = {name: cells[name][2] for name in approved if name in libraries["tt_025C_1v80"][1]
             for cells in [libraries["tt_025C_1v80"][1]]}
    for name in approved - set(facts):
        facts[name] = {"kind": "physical", "inputs": [], "outputs": [], "pins": {}, "area": 0.0}
    (out / "cells.json").write_text(json.dumps({"clock_tree": sorted(clock_tree), "cells": facts}, indent=1))
    print(f"approved_cells: wrote {out}/cells.lef, tech.lef, approved_cells.txt, clock_tree_cells.txt, cells.json")
    return 0


# Checks

def check_liberty(paths):
    """Fail when a Liberty file holds a cell that the rules remove."""
    failures = 0
    for path in paths:
        print(f"approved_cells: checking {path}", flush=True)
        _, cells = read_library(path)
        for name, (start, end, facts) in sorted(cells.items()):
            hits, clock_tree = judge(name, facts)
            for rule in hits:
                print(f"  FORBIDDEN {name}: {rule}")
                failures += 1
        text = Path(path).read_text()
        for name, (start, end, facts) in cells.items():
            hits, clock_tree = judge(name, facts)
            if clock_tree and not re.search(r"dont_use\s*:\s*true", text[start:end]):
                print(f"  FORBIDDEN {name}: drive_12_16 without dont_use")
                failures += 1
        print(f"  {len(cells)} cells")
    print(f"approved_cells: {failures} forbidden cells")
    return 1 if failures else 0


def read_def(path):
    """Return {instance: master} and {net: [(instance, pin)]} from a DEF."""
    text = Path(path).read_text()
    instances = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1) if section else "", re.M):
        instances[match.group(1).replace("\\", "")] = match.group(2)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        nets[match.group(1).replace("\\", "")] = [(i.replace("\\", ""), p) for i, p in connections]
    return instances, nets


def read_verilog(path):
    """Return {instance: master} and {net: [(instance, pin)]} from a flat structural netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    instances = {}
    nets = {}
    name = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
    statement = re.compile(rf"^\s*({name})\s+({name})\s*\((.*?)\)\s*;", re.M | re.S)
    for match in statement.finditer(text):
        master, instance, body = (g.strip() for g in match.groups())
        if master in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            continue
        instance = instance.lstrip("\\")
        instances[instance] = master.lstrip("\\")
        for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({name}(?:\[\d+\])?)?\s*\)", body):
            if net:
                nets.setdefault(net.strip().lstrip("\\"), []).append((instance, pin))
    for port in re.findall(r"^\s*input\s+(?:\[[^\]]+\]\s*)?(\w+)", text, re.M):
        nets.setdefault(port, []).append(("PIN", port))
    return instances, nets


def check_instances(path, kit, clocks, macros):
    """Fail on any instance outside the list, or a clock-tree-only cell off the clock network."""
    data = json.loads((kit / "cells.json").read_text())
    approved = set((kit / "approved_cells.txt").read_text().split()) | set(macros)
    clock_tree = set(data["clock_tree"])
    cells = data["cells"]
    print(f"approved_cells: checking instances of {path}", flush=True)
    instances, nets = read_def(path) if str(path).endswith(".def") else read_verilog(path)
    failures = 0
    masters = {}
    for instance, master in instances.items():
        masters[master] = masters.get(master, 0) + 1
        if master not in approved:
            failures += 1
            if failures <= 20:
                print(f"  UNAPPROVED {instance} ({master})")

    # Trace the clock network from the clock ports
    driven_by = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            facts = cells.get(instances.get(instance, ""), {})
            if pin in facts.get("outputs", []):
                driven_by[net] = (instance, pin)
    sinks = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            sinks.setdefault(instance, {})[pin] = net
    clock_nets = set()
    frontier = [net for net, pins in nets.items() if ("PIN", net) in pins and net in clocks]
    frontier += [net for net, pins in nets.items() if any(i == "PIN" and p in clocks for i, p in pins)]
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for instance, pin in nets.get(net, []):
            facts = cells.get(instances.get(instance, ""), {})
            passes = facts.get("kind") in ("buffer", "inverter") or (facts.get("kind") == "clock_gate" and pin == "CLK")
            if passes:
                for output in facts["outputs"]:
                    if output in sinks.get(instance, {}):
                        frontier.append(sinks[instance][output])
    off_tree = 0
    for instance, master in instances.items():
        if master in clock_tree:
            facts = cells[master]
            output_net = sinks.get(instance, {}).get(facts["outputs"][0])
            if output_net not in clock_nets:
                off_tree += 1
                if off_tree <= 20:
                    print(f"  OFF CLOCK TREE {instance} ({master}) drives {output_net}")
    tree_count = sum(count for master, count in masters.items() if master in clock_tree)
    print(f"  {len(instances)} instances of {len(masters)} masters, {len(clock_nets)} clock nets, "
          f"{tree_count} clock-tree-only cells")
    print(f"approved_cells: {failures} unapproved instances, {off_tree} clock-tree-only cells off the clock network")
    return 1 if failures or off_tree or not instances else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("build", help="write the approved views")
    command.add_argument("--out", type=Path, default=Path("build/kit"))
    command = commands.add_parser("check", help="fail if a Liberty file holds a forbidden cell")
    command.add_argument("liberty", nargs="+")
    command = commands.add_parser("instances", help="fail if a netlist or DEF holds an unapproved instance")
    command.add_argument("design", type=Path)
    command.add_argument("--kit", type=Path, default=Path("build/kit"))
    command.add_argument("--clocks", default="core_clk,apb_clk")
    command.add_argument("--macros", default="sky130_sram_2kbyte_1rw1r_32x512_8,sky130_sram_1kbyte_1rw1r_32x256_8")
    args = parser.parse_args()
    if args.command == "build":
        return build(args.out)
    if args.command == "check":
        return check_liberty(args.liberty)
    return check_instances(args.design, args.kit, set(args.clocks.split(",")), args.macros.split(","))


if __name__ == "__main__":
    sys.exit(main())
