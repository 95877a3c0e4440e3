#!/usr/bin/env python3
"""Tests of the hand-off view check"""

import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
SCRIPT = ROOT / "scripts" / "check_views.py"
TOP = "trigger_engine"


def edit(pattern, replacement, count=1):
    """A fault that rewrites the first matches of a pattern, and fails to plant if none match."""
    def plant(text):
        changed, found = re.subn(pattern, replacement, text, count=count, flags=re.M | re.S)
        if not found:
            raise RuntimeError(f"fault not planted: {pattern}")
        return changed
    return plant


def swap_rows(first, second):
    def plant(text):
        lines = text.splitlines(keepends=True)
        a = next(i for i, line in enumerate(lines) if line.split()[:1] == [first])
        b = next(i for i, line in enumerate(lines) if line.split()[:1] == [second])
        lines[a], lines[b] = lines[b], lines[a]
        return "".join(lines)
    return plant


# Each fault: the view it damages, how, and the line that must report it
FAULTS = [
    ("obstruction in the notch", f"{TOP}.lef", edit(r"^(    LAYER met3 ;\n)", r"\1      RECT 2500.000 1200.000 2600.000 1300.000 ;\n"),
     "FAIL 349 routing obstructions"),
    ("OVERLAP hides the notch", f"{TOP}.lef", edit(r"POLYGON [^;]*;", "RECT 0.000 0.000 3764.480 1882.240 ;"),
     "FAIL OVERLAP shape equals the die outline"),
    ("met2 left open", f"{TOP}.lef", edit(r"^(    LAYER met2 ;\n)      RECT [^\n]*\n", r"\1"),
     "FAIL met2 obstructed over the outline"),
    ("pin direction flipped", f"{TOP}.lef", edit(r"(  PIN fifo_rd_en\n    DIRECTION )INPUT", r"\1OUTPUT"),
     "FAIL LEF: directions agree (1 differ: fifo_rd_en"),
    ("pin moved off its edge", f"{TOP}.lef", edit(r"(  PIN trig_out\[2\]\n.*?RECT \S+ )0\.000 ", r"\g<1>5.000 "),
     "FAIL every signal pin lies inside the outline on one of its edges"),
    ("supply strap lost", f"{TOP}.lef", edit(r"(  PIN VPWR\n.*?LAYER met5 ;\n)        RECT [^\n]*\n", r"\1"),
     "FAIL VPWR: USE POWER"),
    ("setup arc lost", f"{TOP}_func_ss_100C_1v60.lib",
     edit(r'(pin\("hdr_valid"\) \{.*?)timing\(\) \{\s*related_pin : "core_clk";\s*timing_type : setup_rising;'
          r'\s*rise_constraint\(scalar\) \{[^{}]*\}\s*fall_constraint\(scalar\) \{[^{}]*\}\s*\}', r"\1"),
     "FAIL Liberty func ss_100C_1v60: every budgeted port has its arcs against its clock (1 without: hdr_valid"),
    ("arc against the wrong clock", f"{TOP}_func_ss_100C_1v60.lib",
     edit(r'(pin\("trig_out\[0\]"\) \{.*?related_pin : )"core_clk"', r'\1"apb_clk"'),
     "FAIL Liberty func ss_100C_1v60: no budgeted port has an arc against another clock"),
    ("Liberty cut short", f"{TOP}_func_ss_100C_1v60.lib", lambda text: text[:len(text) // 2],
     "FAIL Liberty model func ss_100C_1v60 is readable"),
    ("scan input arc lost in the shift model", f"{TOP}_shift_ff_n40C_1v95.lib",
     edit(r'(pin\("scan_in\[3\]"\) \{.*?)timing\(\) \{\s*related_pin : "core_clk";\s*timing_type : hold_rising;'
          r'\s*rise_constraint\(scalar\) \{[^{}]*\}\s*fall_constraint\(scalar\) \{[^{}]*\}\s*\}', r"\1"),
     "FAIL Liberty shift ff_n40C_1v95: every budgeted port has its arcs against its clock (1 without: scan_in[3]"),
    ("fast model headed as the slow corner", f"{TOP}_func_ff_n40C_1v95.lib",
     edit(r"corner ff_n40C_1v95", "corner ss_100C_1v60"),
     "FAIL Liberty func ff_n40C_1v95: header names its corner, mode and the LEF's layout commit"),
    ("gate area of an input damaged", f"{TOP}.lef",
     edit(r"(  PIN fifo_rd_en\n(?:    [^\n]*\n)*?    ANTENNAGATEAREA )[0-9.]+", r"\g<1>0.0126"),
     "ANTENNAGATEAREA figures equal the layout's (1 differ: fifo_rd_en"),
    ("driver diffusion of an output lost", f"{TOP}.lef",
     edit(r"(  PIN trig_out\[1\]\n(?:    [^\n]*\n)*?)    ANTENNADIFFAREA [^\n]*\n", r"\1"),
     "FAIL every output gives ANTENNADIFFAREA (1 not: trig_out[1]"),
    ("metal area on the wrong layer", f"{TOP}.lef",
     edit(r"(  PIN hdr_valid\n(?:    [^\n]*\n)*?    ANTENNAPARTIALMETALAREA [0-9.]+ LAYER )met2", r"\1met4"),
     "ANTENNAPARTIALMETALAREA figures equal the layout's (2 differ: hdr_valid"),
    ("side area damaged", f"{TOP}.lef",
     edit(r"(  PIN apb_psel\n(?:    [^\n]*\n)*?    ANTENNAPARTIALMETALSIDEAREA )([0-9.]+)( LAYER met1)", r"\g<1>0.5000\3"),
     "ANTENNAPARTIALMETALSIDEAREA figures equal the layout's (1 differ: apb_psel met1"),
    ("netlist bus narrowed", f"{TOP}.v", edit(r"input \[31:0\] hdr_timestamp;", "input [30:0] hdr_timestamp;"),
     "FAIL netlist: every RTL port bit present (1 missing: hdr_timestamp[31]"),
    ("unread input left undeclared", "signoff configuration", edit(r'"apb_penable", ', ""),
     "FAIL Liberty func ss_100C_1v60: every budgeted port has its arcs against its clock (1 without: apb_penable"),
    ("header pins out of order", f"{TOP}_pins.txt", swap_rows("hdr_data[127]", "hdr_data[126]"),
     "FAIL 163 header ports in the front end's order"),
    ("SDC sources the sign-off procedures", f"{TOP}_func.sdc", lambda text: "source /opt/signoff/sdc.tcl\n" + text,
     "FAIL SDC func stands alone"),
    ("SDC names a pin that the netlist lacks", f"{TOP}_shift.sdc", edit(r"-reference_pin \[get_pins \{", "-reference_pin [get_pins {missing_"),
     "pins named, all on instances of the netlist (1 not: missing_"),
    ("fast-corner SPEF missing", f"{TOP}_ff_n40C_1v95.spef", None, "FAIL SPEF ff_n40C_1v95 is readable"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--header-order", type=Path, required=True)
    args = parser.parse_args()
    passed = 0
    failed = 0

    def verdict(ok, name, detail=""):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}", flush=True)
        if not ok and detail:
            print(detail)
        passed += ok
        failed += not ok

    def run_check(views, config=ROOT / "signoff" / f"{TOP}.toml"):
        command = [sys.executable, str(SCRIPT), "--views", str(views), "--design", str(args.design), "--kit", str(args.kit),
                   "--def", str(args.def_file), "--header-order", str(args.header_order), "--config", str(config)]
        return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)

    result = run_check(args.views)
    verdict(result.returncode == 0, "built views pass", result.stdout[-3000:] + result.stderr[-2000:])

    # Damage one view at a time in a folder that links the others
    for name, view, plant, expected in FAULTS:
        with tempfile.TemporaryDirectory(prefix="check_views_") as folder:
            views = Path(folder)
            for path in sorted(args.views.iterdir()):
                (views / path.name).symlink_to(path.resolve())
            config = ROOT / "signoff" / f"{TOP}.toml"
            try:
                if view == "signoff configuration":
                    damaged = views / config.name
                    damaged.write_text(plant(config.read_text()))
                    config = damaged
                else:
                    (views / view).unlink()
                    if plant is not None:
                        (views / view).write_text(plant((args.views / view).read_text()))
            except RuntimeError as error:
                verdict(False, f"{name}: {error}")
                continue
            print(f"test_check_views: {name} ({view})", flush=True)
            result = run_check(views, config)
            verdict(result.returncode == 1, f"{name}: rejected", result.stdout[-3000:] + result.stderr[-2000:])
            verdict(expected in result.stdout, f"{name}: reported as '{expected}'", result.stdout[-3000:])
            verdict(result.stdout.rstrip().splitlines()[-1:] != [] and
                    result.stdout.rstrip().splitlines()[-1].startswith("check_views: FAIL"),
                    f"{name}: last line gives the verdict")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
