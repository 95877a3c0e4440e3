"""Kit simulation models for Icarus"""

import os
import re
import subprocess
import sys
import time
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
CELL_MODELS = [
    KIT / "sky130_fd_sc_hd" / "verilog" / "primitives.v",
    KIT / "sky130_fd_sc_hd" / "verilog" / "sky130_fd_sc_hd.v",
]
SRAM_MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# Functional cell models, with one unit of delay on every flop and latch output so that a flop's new
# value never races the next flop's sampling edge
CELL_DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]

MEMORY_DECLARATION = "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];"


def sram_models(out):
    """Write run-time copies of the SRAM models that Icarus can compile, and return their paths.

    The kit models read mem in a $display before they declare it, which Icarus rejects, so the
    declaration is moved ahead of the first process. Their per-access messages are turned off.
    """
    out.mkdir(parents=True, exist_ok=True)
    paths = []
    for macro in SRAM_MACROS:
        source = KIT / "sky130_sram_macros" / "verilog" / f"{macro}.v"
        text = source.read_text()
        if text.count(MEMORY_DECLARATION) != 1 or "  reg  csb0_reg;\n" not in text:
            sys.exit(f"sim_models: {source} does not look as expected")
        text = text.replace(MEMORY_DECLARATION + "\n", "")
        text = text.replace("  reg  csb0_reg;\n", f"  {MEMORY_DECLARATION}\n  reg  csb0_reg;\n", 1)
        text, count = re.subn(r"parameter VERBOSE = 1\b", "parameter VERBOSE = 0", text)
        if count != 1:
            sys.exit(f"sim_models: {source}: no VERBOSE parameter")
        path = out / f"{macro}.v"
        path.write_text(f"// Run-time copy of {source}, written by scripts/sim_models.py\n" + text)
        paths.append(path)
    return paths


def check_kit():
    """Stop when a cell model is missing."""
    for path in CELL_MODELS:
        if not path.is_file():
            sys.exit(f"sim_models: missing {path}")


def run(command, log_path, prefix, keep=lambda line: True):
    """Run a tool, log everything it prints and echo the lines that keep() accepts.

    Returns the exit code, the output lines and the run time in seconds.
    """
    started = time.time()
    lines = []
    with open(log_path, "w") as log:
        log.write(" ".join(str(part) for part in command) + "\n")
        process = subprocess.Popen([str(part) for part in command], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace")
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if keep(line):
                print(f"{prefix}{line.rstrip()}", flush=True)
        code = process.wait()
    return code, lines, time.time() - started
