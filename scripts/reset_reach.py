#!/usr/bin/env python3
"""Reset reach into storage without a reset"""

import argparse
import re
import sys
from pathlib import Path

FLOP_CELL = re.compile(r"sky130_fd_sc_hd__s?dfxtp_\d+$")
GATE_CELL = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
SRAM_CELL = re.compile(r"sky130_sram_\w+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
SRAM_OUTPUT = re.compile(r"dout\d")
SRAM_STORE_PINS = re.compile(r"(csb0|web0|wmask0|addr0|din0)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
LIBERTY_CELL = re.compile(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
LIBERTY_FUNCTION = re.compile(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]*)\"")
UNKNOWN = 2


def fail(message):
    print(f"reset_reach: {message}")
    print("FAIL reset reach")
    return 1


def bits(text):
    """Split a connection into its nets, concatenations included."""
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text] if text else []


def liberty_functions(path):
    """Return the Python expression of each combinational output of each cell."""
    text = path.read_text()
    parts = LIBERTY_CELL.split(text)
    functions = {}
    for name, cell_text in zip(parts[1::2], parts[2::2]):
        for pin, function in LIBERTY_FUNCTION.findall(cell_text):
            if "IQ" in function:
                continue
            expression = function.replace("!", "~").replace("+", "|").replace("*", "&")
            functions.setdefault(name, {})[pin] = expression
    return functions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--reset", action="append", required=True, help="net of a reset synchronizer's output")
    args = parser.parse_args()

    # Read the cell functions and the flat netlist
    for path in (args.netlist, args.liberty):
        if not path.is_file():
            return fail(f"missing {path}")
    functions = liberty_functions(args.liberty)
    text = args.netlist.read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    drivers = {}
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "assign", "module", "endmodule"):
            continue
        pins = {pin: bits(net) for pin, net in CONNECTION.findall(connections)}
        cells[name] = (cell, pins)
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or SRAM_OUTPUT.fullmatch(pin):
                for index, net in enumerate(nets):
                    drivers[net] = (name, pin, index)
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        drivers.setdefault(target, ("assign", source, 0))
    print(f"reset_reach: {len(cells)} instances in {args.netlist}, {len(functions)} cell functions", flush=True)
    for net in args.reset:
        if net not in drivers:
            return fail(f"reset net {net} has no driver in the netlist")

    def is_logic(name):
        return name in cells and cells[name][0] in functions and not GATE_CELL.match(cells[name][0])

    # Resets that reach a net through logic alone
    reached = {}

    def reach(net):
        if net in reached:
            return reached[net]
        reached[net] = set()
        found = set()
        if net in args.reset:
            found.add(net)
        else:
            name, pin, _ = drivers.get(net, (None, None, 0))
            if name == "assign":
                found |= reach(pin)
            elif is_logic(name):
                for input_pin, nets in cells[name][1].items():
                    if input_pin not in OUTPUT_PINS:
                        for input_net in nets:
                            found |= reach(input_net)
        reached[net] = found
        return found

    # Value of a net with one reset asserted and every flop, macro and port unknown
    def value(net, reset, memo):
        if net in memo:
            return memo[net]
        memo[net] = UNKNOWN
        if net == reset:
            result = 1
        elif net in ("1'b0", "1'h0"):
            result = 0
        elif net in ("1'b1", "1'h1"):
            result = 1
        else:
            name, pin, _ = drivers.get(net, (None, None, 0))
            if name == "assign":
                result = value(pin, reset, memo)
            elif is_logic(name):
                cell, pins = cells[name]
                inputs = {input_pin: value(nets[0], reset, memo) for input_pin, nets in pins.items()
                          if input_pin not in OUTPUT_PINS and len(nets) == 1}
                result = evaluate(functions[cell][pin], inputs)
            else:
                result = UNKNOWN
        memo[net] = result
        return result

    # Evaluate a function over every completion of its unknown inputs
    def evaluate(expression, inputs):
        unknown = [pin for pin, bit in inputs.items() if bit == UNKNOWN]
        results = set()
        for choice in range(1 << len(unknown)):
            values = dict(inputs)
            for position, pin in enumerate(unknown):
                values[pin] = (choice >> position) & 1
            results.add(eval(expression, {}, values) & 1)
        return results.pop() if len(results) == 1 else UNKNOWN

    # The gate that clocks a flop, through the clock buffers
    def clock_gate_of(net):
        for _ in range(64):
            name, _, _ = drivers.get(net, (None, None, 0))
            if name is None or name == "assign":
                return None
            cell, pins = cells[name]
            if GATE_CELL.match(cell):
                return name
            inputs = [nets for pin, nets in pins.items() if pin not in OUTPUT_PINS]
            if len(inputs) != 1 or len(inputs[0]) != 1:
                return None
            net = inputs[0][0]
        return None

    # Judge every flop and macro input that a reset reaches. A flop whose D input is a constant
    # while the reset is asserted has a synchronous reset, and its value after the reset is known.
    findings = []
    counts = {"flops": 0, "reset": 0, "plain": 0, "macros": 0}
    memos = {reset: {} for reset in args.reset}
    for name, (cell, pins) in sorted(cells.items()):
        if SRAM_CELL.match(cell):
            counts["macros"] += 1
            for pin, nets in pins.items():
                if SRAM_STORE_PINS.fullmatch(pin):
                    for index, net in enumerate(nets):
                        for reset in sorted(reach(net)):
                            findings.append(f"macro {name} {pin}[{index}] ({net}) is reached by {reset}")
            continue
        if not FLOP_CELL.match(cell):
            continue
        counts["flops"] += 1
        data = pins["D"][0]
        gate = clock_gate_of(pins["CLK"][0])
        resets = set(reach(data))
        if gate is not None:
            resets |= reach(cells[gate][1]["GATE"][0])
        if not resets:
            counts["plain"] += 1
            continue
        for reset in sorted(resets):
            if value(data, reset, memos[reset]) == UNKNOWN:
                where = "D" if reset in reach(data) else f"clock gate {gate} enable"
                findings.append(f"flop {name} {where} is reached by {reset}, which does not reset it")
            else:
                counts["reset"] += 1

    print(f"reset_reach: {counts['flops']} flops, {counts['reset']} reset by a reset that reaches them, "
          f"{counts['plain']} not reached, {counts['macros']} macros", flush=True)
    if counts["flops"] == 0 or counts["macros"] == 0 or counts["reset"] == 0:
        return fail("no flop, reset flop or macro found, so the netlist was not read")
    for finding in findings:
        print(f"reset_reach: {finding}")
    if findings:
        print(f"reset_reach: {len(findings)} storage inputs are reached by a reset that does not reset them")
        print("FAIL reset reach")
        return 1
    print("PASS reset reach")
    return 0


if __name__ == "__main__":
    sys.exit(main())
